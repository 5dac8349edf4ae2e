# ECO 1: twelve-bit block tag on the routed database of release 1.0
#
# The stage runs in sessions of its own (ECO_STEP): edit, route and report. Edit adds the tag's new registers
# and logic to 1.0's routed database, repairs design rules to a margin and the timing of the touched paths,
# and drops the wires of every net whose pins changed. Route routes those nets alone. Report extracts the
# result and times it in every scene.

# Borrow the routed-database procedures of 1.0's ECO stage; with no step of its own the file runs nothing
set eco1_step $::env(ECO_STEP)
set ::env(ECO_STEP) none
source flow/eco.tcl
set step $eco1_step
set ::env(ECO_STEP) $step
set modes {func shift capture}
set corners {SS TT FF}
set start_dir $::env(ECO1_START_DIR)

# Write a step's run time and peak memory
proc finish_eco1_step {} {
  set status [read [open /proc/self/status]]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  set line [format "eco1 %s: %.0f s, peak memory %.2f GB, %d threads" $::step \
    [expr {([clock milliseconds] - $::stage_start) / 1000.0}] [expr {$peak_kb / 1048576.0}] $::env(THREADS)]
  puts $line
  set runtimes [open $::build/runtimes.txt a]
  puts $runtimes $line
  close $runtimes
}

# Instances, nets and pins by name. The database keeps the brackets in the names of cells and inner nets
# escaped (res_data\[0\]_reg) but not in those of port nets (cmd_data[0]); the timer and a DEF file's names
# with their escapes dropped give every bracket plain. A name is looked up as given, then with its brackets
# escaped, then plain.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}
proc name_forms {name} {
  list $name [db_name $name] [string map {\\[ [ \\] ]} $name]
}
proc inst_named {name} {
  foreach form [name_forms $name] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the database"
}
proc net_named {name} {
  foreach form [name_forms $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the database"
}
proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_flop {inst} {
  regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]
}
proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# A net's combinational driver, or NULL at a register, macro, port or tie
proc logic_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match TIE* $master] || [string match ICG* $master]} {
      return NULL
    }
    return $inst
  }
  return NULL
}

# Register bits that carry tag bits 7:0 today, and the bits that will carry 11:8. Each entry names a register
# field by its bit of tag bit 0 (header entries, the sequencer's result register, the result unit's tag) or
# by the port field beside it (the command beat and the result output).
proc tag_field {pattern low} {
  set pairs {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pairs [format $pattern [expr {$low + $bit}]] [format $pattern [expr {$low + 8 + $bit}]]
  }
  return $pairs
}

# Signals whose copy a cloned cone reads in place of the original: old tag bit (or the command field that
# holds it) on the left, the bit of tag 11:8 on the right
proc find_tag_registers {} {
  set fields {}
  for {set entry 0} {$entry < 4} {incr entry} {
    lappend fields [tag_field "u_command.headers\[$entry\]\[%d\]_reg" 26] new
  }
  lappend fields [tag_field "result\[%d\]_reg" 102] new
  lappend fields [tag_field "u_result.tag\[%d\]_reg" 0] new
  set pairs {}
  set new_registers {}
  foreach {field kind} $fields {
    foreach {old new} $field {
      inst_named $old
      lappend pairs $old $new
      lappend new_registers $new $old
    }
  }

  # Command beat bits 59:52 carry tag 7:0 and bits 51:48 tag 11:8; result bits 63:56 and 55:52 likewise
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pairs "u_command.beat_data\[[expr {52 + $bit}]\]_reg" "u_command.beat_data\[[expr {48 + $bit}]\]_reg"
    lappend pairs "res_data\[[expr {56 + $bit}]\]_reg" "res_data\[[expr {52 + $bit}]\]_reg"
  }
  list $pairs $new_registers
}

# Mark the nets of a register's input cone that depend on a substituted net, and collect the register
# outputs at the cone's edge
proc mark_cone {net substitutions} {
  set name [$net getName]
  if {[dict exists $::affected $name]} {
    return [dict get $::affected $name]
  }
  dict set ::affected $name 0
  set hit [dict exists $substitutions $name]
  set driver [logic_driver $net]
  if {$driver eq "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
        dict set ::cone_registers [[$iterm getInst] getName] $name
      }
    }
  } else {
    foreach iterm [input_iterms $driver] {
      if {[mark_cone [$iterm getNet] $substitutions]} {
        set hit 1
      }
    }
  }
  dict set ::affected $name $hit
  return $hit
}

# A cell of the same function whose inputs are already on these nets, to share instead of a copy
proc existing_twin {master nets} {
  set base [footprint [$master getName]]
  set first [lindex $nets 0]
  foreach iterm [[lindex $first 1] getITerms] {
    set inst [$iterm getInst]
    if {[footprint [[$inst getMaster] getName]] ne $base} continue
    set same 1
    foreach pair $nets {
      lassign $pair pin net
      if {[[$inst findITerm $pin] getNet] ne $net} {
        set same 0
        break
      }
    }
    if {$same} {
      return [[output_iterm $inst] getNet]
    }
  }
  return NULL
}

# Copy the cells of a cone that depend on a substituted net, and return the copy of the net
proc clone_net {net substitutions} {
  set name [$net getName]
  if {[dict exists $substitutions $name]} {
    return [dict get $substitutions $name]
  }
  if {![dict get $::affected $name]} {
    return $net
  }
  set driver [logic_driver $net]
  set inputs {}
  foreach iterm [input_iterms $driver] {
    lappend inputs [list [[$iterm getMTerm] getName] [clone_net [$iterm getNet] $substitutions]]
  }
  set key [list [$driver getName] $inputs]
  if {[dict exists $::clones $key]} {
    return [dict get $::clones $key]
  }
  set master [$driver getMaster]
  set twin [existing_twin $master $inputs]
  if {$twin ne "NULL"} {
    incr ::shared_cells
    dict set ::clones $key $twin
    return $twin
  }
  incr ::cell_count
  set inst [odb::dbInst_create $::block $master eco1_cell_$::cell_count]
  set output [odb::dbNet_create $::block eco1_net_$::cell_count]
  [output_iterm $inst] connect $output
  foreach pair $inputs {
    lassign $pair pin copy
    [$inst findITerm $pin] connect $copy
  }
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::placed_near [$inst getName] [$driver getName]
  dict set ::clones $key $output
  return $output
}

# Leaves of a clock tree under a root net: the nets that reach register clock pins
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        set leaf 1
      } elseif {[string match {BUF*} [[$inst getMaster] getName]]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The root of a register's clock tree: the clock gate's output, or the clock port's net
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
}

# Distance between an instance and a net's driver
proc driver_distance {inst net} {
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      return [expr {abs($x - $dx) + abs($y - $dy)}]
    }
  }
  return 1e12
}

# Follow a scan output through buffers to the next flop's scan input
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [scan_successor [[output_iterm $inst] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

# Note every cell's master and place and every net's pins, then compare after a step
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  list $cells $nets
}

# Count added, resized, swapped, moved and removed cells against a snapshot, and list the touched nets
proc changes_since {before} {
  lassign $before cells nets
  set counts [dict create added 0 resized 0 swapped 0 moved 0 removed 0]
  set changed {}
  set present {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict incr counts added
      dict set changed $name 1
      continue
    }
    lassign [dict get $cells $name] master location orient
    set new_master [[$inst getMaster] getName]
    set in_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {$master ne $new_master && $in_place && [footprint $master] eq [footprint $new_master]} {
      dict incr counts swapped
    } elseif {$master ne $new_master} {
      dict incr counts resized
      dict set changed $name 1
      if {!$in_place} {
        dict incr counts moved
        lappend ::moved_cells $name
      }
    } elseif {!$in_place} {
      dict incr counts moved
      dict set changed $name 1
      lappend ::moved_cells $name
    }
  }
  dict for {name state} $cells {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$hit} break
      set hit [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$hit} {
      lappend touched $net
    }
  }
  list $counts $touched
}

# Legalize the new and resized cells around the unchanged ones
proc legalize_changed {before} {
  set cells [lindex $before 0]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Move each new cell to the nearest free site, within the window, where no wire of a net that keeps its route
# lies over it or next to it (scripts/eco_sites.py). In eco1-2 and eco1-3 the cells stayed where the legalizer
# put them, under the wires of 50 such nets, and the router moved 32 of them to reach the new pins.
proc clear_sites {touched before} {
  set dir $::build/eco1_sites
  file mkdir $dir
  set list [open $dir/touched.txt w]
  foreach net $touched {
    puts $list [$net getName]
  }
  close $list
  set list [open $dir/new_cells.txt w]
  foreach inst [$::block getInsts] {
    if {![dict exists [lindex $before 0] [$inst getName]]} {
      puts $list [$inst getName]
    }
  }
  close $list
  write_def $dir/placed.def
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set halo [expr {round($::env(MACRO_HALO) * 1000)}]
  exec $python scripts/eco_sites.py $dir/placed.def $dir/new_cells.txt $dir/touched.txt $::env(ECO1_SITE_MARGIN) \
    $::env(ECO1_SITE_WINDOW) $halo $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) > $dir/sites.txt
  set in [open $dir/sites.txt]
  set moved 0
  foreach line [split [string trim [read $in]] \n] {
    if {[string match "#*" $line]} {
      note "sites: [string range $line 2 end]"
      continue
    }
    lassign $line name x y orient before after distance
    set inst [inst_named $name]
    if {$distance > 0} {
      $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
      $inst setLocation $x $y
      incr moved
    }
  }
  close $in
  check_placement
  note "sites: $moved new cells moved to clear sites, placement checked"
}

# Rows of placed cells, to find room for a larger cell in place
proc row_map {} {
  set rows {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}
proc fits_in_place {rows inst master} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [expr {$left + [$master getWidth]}]
  if {$right > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach cell [dict get $rows [$box yMin]] {
    lassign $cell xmin xmax name
    if {$name ne [$inst getName] && $xmin < $right && $xmax > $left} {
      return 0
    }
  }
  return 1
}

# The drivers of the pins within a margin of their slew or capacitance limit, by the timer's names (bus
# brackets unescaped, as get_cells takes them)
proc margin_drivers {slew_margin cap_margin} {
  set drivers {}
  foreach {check margin} [list -max_slew $slew_margin -max_capacitance $cap_margin] {
    tee -quiet -variable report [list report_check_types $check -max_count 20000 -no_line_splits]
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} continue
      if {$limit <= 0 || $value < $limit * (1.0 - $margin / 100.0)} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  dict keys $drivers
}

# Drive every pin within a margin of its slew or capacitance limit harder: a faster flavour of the driver,
# which keeps its footprint and wires, or a larger cell where the row has room for it in place
proc repair_to_margin {slew_margin cap_margin} {
  set rows [row_map]
  set swapped 0
  set sized 0
  set stuck {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set drivers [margin_drivers $slew_margin $cap_margin]
    set changed 0
    set names {}
    foreach name $drivers {
      if {[dict exists $stuck $name]} continue
      set inst [inst_named $name]
      set master [[$inst getMaster] getName]
      regexp {^(.*)_([^_]+)$} $master -> base flavour
      set faster [lindex {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}]]
      if {$faster ne "" && [llength [get_lib_cells -quiet */${base}_$faster]]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_$faster] 0]
        incr swapped
        incr changed
        lappend names $name
        continue
      }
      set larger [lindex [larger_equivalents $master] 0]
      if {$larger ne "" && [fits_in_place $rows $inst [[ord::get_db] findMaster $larger]]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
        set rows [row_map]
        incr sized
        incr changed
        lappend names $name
        continue
      }
      dict set stuck $name 1
    }
    note "margin pass $pass: [llength $drivers] drivers within ${slew_margin}% of a slew or ${cap_margin}% of a\
      capacitance limit, $changed changed ([join $names {, }])"
    if {!$changed} break
  }
  note "margin repair: $swapped drivers to a faster flavour, $sized sized up in place, [dict size $stuck] left\
    ([join [dict keys $stuck] {, }])"
}

# Print and keep a step's counts
proc note {line} {
  puts "eco1: $line"
  set out [open $::build/eco1_changes.txt a]
  puts $out "$::step: $line"
  close $out
}

if {$step eq "margin"} {
  file delete $build/eco1_changes.txt

  # Time 1.0's layout on its own extracted wires
  set eco1_build $build
  set build $start_dir
  load_scenes $start_dir/eco.odb eco 0
  set build $eco1_build
  set before [snapshot]

  # Give the pins near their slew and capacitance limits a margin, so that a rebuild that routes a little
  # differently stays within the limits. A cell sized up in place needs its nets routed again.
  repair_to_margin $::env(ECO1_SLEW_MARGIN_PCT) $::env(ECO1_CAP_MARGIN_PCT)
  lassign [changes_since $before] counts touched
  set list [open $build/eco1_margin_nets.txt w]
  foreach net $touched {
    puts $list [$net getName]
  }
  close $list
  note "margin: [llength $touched] nets to route again"
  write_db $build/eco1_margin.odb
  finish_eco1_step
}

if {$step eq "edit"} {
  open_routed $build/eco1_margin.odb [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  set before [snapshot]
  global_route -start_incremental

  # Find the tag registers, and the registers that will carry tag bits 11:8
  lassign [find_tag_registers] pairs new_registers
  note "[expr {[llength $new_registers] / 2}] new registers from [expr {[llength $pairs] / 2}] register pairs"

  # Create each new register beside its template, on the nearest leaf of the template's clock tree, with the
  # template's scan enable
  set qn_of {}
  foreach {new old} $new_registers {
    set template [inst_named $old]
    set register [odb::dbInst_create $block [$template getMaster] [db_name $new]]
    lassign [$template getLocation] x y
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    dict set placed_near [db_name $new] $old
    set qn [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9_]} $new _]_qn]
    [$register findITerm QN] connect $qn
    [$register findITerm SE] connect [pin_net $template SE]
    set leaves [clock_leaves [clock_root [pin_net $template CLK]]]
    set nearest [lindex $leaves 0]
    foreach leaf $leaves {
      if {[driver_distance $template $leaf] < [driver_distance $template $nearest]} {
        set nearest $leaf
      }
    }
    [$register findITerm CLK] connect $nearest
    note "register $new beside $old, clock [$nearest getName] of [llength $leaves] leaves under\
      [[clock_root $nearest] getName]"
  }

  # Substitute each tag register's output by its counterpart's
  set substitutions {}
  foreach {old new} $pairs {
    dict set substitutions [[pin_net [inst_named $old] QN] getName] [pin_net [inst_named $new] QN]
  }

  # Copy the template's input cone into each new register
  set affected {}
  set clones {}
  set cell_count 0
  set shared_cells 0
  foreach {new old} $new_registers {
    set cone_registers {}
    set d [pin_net [inst_named $old] D]
    mark_cone $d $substitutions
    [[inst_named $new] findITerm D] connect [clone_net $d $substitutions]
  }
  note "new registers' input cones: $cell_count cells added, $shared_cells shared with existing cells"

  # Load result bits 55:52 in beat 1 as bits 63:56 are loaded, from tag bits 11:8. The vector bits that the
  # template loads in beat 0 are replaced by the register's own, found as the registers of the same name
  # that only one of the two cones reads.
  set removed_cells {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set target [inst_named "res_data\[[expr {52 + $bit}]\]_reg"]
    set template [inst_named "res_data\[[expr {56 + $bit}]\]_reg"]
    set old_d [pin_net $target D]
    set affected {}
    set cone_registers {}
    mark_cone $old_d {}
    set target_registers $cone_registers
    set affected {}
    set cone_registers {}
    mark_cone [pin_net $template D] $substitutions
    set template_registers $cone_registers
    set data $substitutions
    dict for {name net_name} $template_registers {
      if {[dict exists $target_registers $name] || [dict exists $substitutions $net_name]} continue
      regsub {\\?\[\d+\\?\]_reg$} $name {} base
      set match {}
      dict for {other other_net} $target_registers {
        if {[dict exists $template_registers $other] || $other eq [$target getName]} continue
        if {[regsub {\\?\[\d+\\?\]_reg$} $other {}] eq $base} {
          lappend match $other
        }
      }
      if {[llength $match] != 1} {
        error "no single counterpart of $name in the cone of [$target getName]: $match"
      }
      dict set data $net_name [pin_net [inst_named [lindex $match 0]] QN]
      note "[$target getName] reads [lindex $match 0] where [$template getName] reads $name"
    }
    set affected {}
    mark_cone [pin_net $template D] $data
    set new_d [clone_net [pin_net $template D] $data]
    [$target findITerm D] disconnect
    [$target findITerm D] connect $new_d

    # Remove the old load logic once nothing reads it
    set queue [list $old_d]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} continue
      set driver [logic_driver $net]
      if {$driver eq "NULL"} continue
      foreach iterm [input_iterms $driver] {
        lappend queue [$iterm getNet]
      }
      lappend removed_cells [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  note "result bits 55:52: $cell_count cells added in all, [llength $removed_cells] cells of the old load\
    logic removed ([join $removed_cells {, }])"

  # Put each new register on the scan chain right after its template
  foreach {new old} $new_registers {
    set template [inst_named $old]
    set successor [scan_successor [pin_net $template QN]]
    if {$successor eq "NULL"} {
      error "$old has no scan successor"
    }
    set link [$successor getNet]
    $successor disconnect
    $successor connect [pin_net [inst_named $new] QN]
    [[inst_named $new] findITerm SI] connect $link
    note "scan: $new after $old, ahead of [[$successor getInst] getName]"
  }

  # Place the copies on their originals, then legalize the new cells alone
  global_connect
  legalize_changed $before
  lassign [changes_since $before] counts touched
  note "cells added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved],\
    removed [dict get $counts removed]; [llength $touched] nets touched"
  if {[dict get $counts moved]} {
    error "legalization moved cells of 1.0: $::moved_cells"
  }
  set in [open $build/eco1_margin_nets.txt]
  foreach name [split [string trim [read $in]] \n] {
    if {$name ne "" && [set net [net_named $name]] ni $touched} {
      lappend touched $net
    }
  }
  close $in
  if {$::env(ECO1_SITE_WINDOW) > 0} {
    clear_sites $touched $before
  }
  set dropped [destroy_wires $touched]
  global_route -end_incremental
  note "[llength $touched] nets touched, $dropped wires dropped and routed again globally"
  set list [open $build/eco1_touched.txt w]
  foreach net $touched {
    puts $list [$net getName]
  }
  close $list
  set list [open $build/eco1_new_cells.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists [lindex $before 0] [$inst getName]]} {
      puts $list [$inst getName]
    }
  }
  close $list
  write_db $build/eco1_edited.odb
  finish_eco1_step
}

# Write the guides that the edit step's global route left in the database for the listed nets
proc write_net_guides {nets path} {
  set out [open $path w]
  foreach net $nets {
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "[$net getName] has no global route guides"
    }
    puts $out "[$net getName]\n("
    foreach guide $guides {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
  }
  close $out
}

# Give a net the wires of a NETS entry's regular wiring as OpenROAD's DEF writer prints it: paths of points
# (with extensions) and vias, and patches. A net with a non-default rule (the clock tree's) has its paths in
# that rule but for those marked TAPER, which have the default width; no taper rule or mask.
proc encode_wiring {net wiring} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $wiring]
  set last {}
  for {set i 0} {$i < [llength $tokens]} {} {
    set token [lindex $tokens $i]
    if {$token eq "ROUTED" || $token eq "NEW"} {
      set layer [$tech findLayer [lindex $tokens [expr {$i + 1}]]]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer [lindex $tokens [expr {$i + 1}]]"
      }
      incr i 2
      if {[lindex $tokens $i] eq "TAPER"} {
        $encoder newPath $layer ROUTED
        incr i
      } elseif {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          error "[$net getName]: rule [$rule getName] has nothing on [$layer getName]"
        }
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
    } elseif {$token eq "("} {
      lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 3}]] x y extension
      if {$x eq "*"} {
        set x [lindex $last 0]
      }
      if {$y eq "*"} {
        set y [lindex $last 1]
      }
      if {$extension eq ")"} {
        $encoder addPoint $x $y
        incr i 4
      } else {
        $encoder addPoint $x $y $extension
        incr i 5
      }
      set last [list $x $y]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      incr i 7
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
      incr i
    } elseif {[set via [[ord::get_db_block] findVia $token]] ne "NULL"} {
      $encoder addVia $via
      incr i
    } else {
      error "[$net getName]: cannot read '$token' in its wiring"
    }
  }
  $encoder end
}

# The markers of a router report, each as its type, layer, box and sources
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set in [open $report]
  set text [read $in]
  close $in
  foreach {match type srcs box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    lappend markers [list $type $layer $box [lsort $srcs]]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "cannot read every marker of $report"
  }
  return $markers
}

# Held nets named in a list of markers
proc held_nets_in {markers listed} {
  set nets {}
  foreach marker $markers {
    foreach source [lindex $marker 3] {
      if {[regexp {^net:(\S+)$} $source -> name] && $name ni $listed && $name ni {VDD VSS}} {
        lappend nets $name
      }
    }
  }
  lsort -unique $nets
}

# The router's design rule check of a database inside each of a list of boxes, in a session of its own
proc check_markers {database boxes report} {
  set ::env(ECO1_CHECK_DB) $database
  set ::env(ECO1_CHECK_BOXES) $boxes
  set ::env(ECO1_CHECK_REPORT) $report
  file delete $report
  set log [file rootname $report].log
  set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco1_route.tcl > $log 2>@1}]
  unset ::env(ECO1_CHECK_DB) ::env(ECO1_CHECK_BOXES) ::env(ECO1_CHECK_REPORT)
  if {$failed || ![file exists $report]} {
    error "the design rule check of $database failed (log in $log)"
  }
  read_markers $report
}

# Box around the listed nets' guides and the new cells, 5 um wider on each side, in database units
proc route_box {nets cells} {
  set die [[ord::get_db_block] getDieArea]
  set box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  set grow {{box x1 y1 x2 y2} {
    list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]
  }}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set b [$guide getBox]
      set box [apply $grow $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  foreach inst $cells {
    set b [$inst getBBox]
    set box [apply $grow $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set margin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
    [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]
}

# Copy the wires of the listed nets from the route's DEF into the database, and check the copy against the
# route's and the edited database's DEF files
proc copy_routed {dir python} {
  global block
  set block [ord::get_db_block]
  note [exec $python scripts/hold_nets.py pick $dir/routed.def $dir/nets.txt $dir/picked.def]
  set in [open $dir/picked.def]
  set text [read $in]
  close $in
  set copied 0
  foreach entry [regexp -all -inline {\-\s+\S+[^;]*;} [lindex [regexp -inline {NETS \d+ ;\n(.*)END NETS} $text] 1]] {
    regexp {^\-\s+(\S+)} $entry -> name
    if {[catch {net_named [string map {\\ {}} $name]} net] || ![regexp {\+ ROUTED(.*);} $entry -> wiring]} {
      error "cannot copy the wires of $name"
    }
    encode_wiring $net "ROUTED$wiring"
    incr copied
  }
  write_def $dir/spliced.def
  note [exec $python scripts/hold_nets.py check $dir/edited.def $dir/routed.def $dir/spliced.def $dir/nets.txt]
  return $copied
}

# The stock route: the router on the whole database, with the nets that lost their wires to route. Its first two
# passes cover the whole die whatever the change (about 14 minutes each at 12 threads), and it reroutes the
# untouched neighbours that it needs to clear its markers (eco1-2: 113 nets). The router can stop on a pin
# without an access point (DRT-1231) on a net that the edit did not touch; those nets lose their wires too, and
# the route runs again.
proc route_stock {} {
  global build block
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
  for {set attempt 1} {1} {incr attempt} {
    set log $build/eco1_route_$attempt.log
    if {![catch {
      tee -file $log [list detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer $::env(MAX_SIGNAL_LAYER) \
        -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::build/eco1_violations.rpt -verbose 1]
    } message]} break
    set in [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $in]]
    close $in
    if {![llength $pins] || $attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
      error "detailed route of the ECO failed in attempt $attempt: $message"
    }
    set blocked {}
    foreach {match pin} $pins {
      lappend blocked [[$block findITerm $pin] getNet]
    }
    note "route attempt $attempt stopped on [llength [lsort -unique $blocked]] nets without pin access"
    destroy_wires [lsort -unique $blocked]
  }
  set markers 0
  if {[file exists $build/eco1_violations.rpt]} {
    set in [open $build/eco1_violations.rpt]
    set markers [regexp -all {violation type:} [read $in]]
    close $in
  }
  note "$markers DRC markers after the route, in $attempt attempts"
}

# The held route (eco1-3): the touched nets alone, with every other net held as fixed shapes
proc route_held {} {
  global build block start_dir
  # Route the touched nets with every other net held as fixed shapes, in a session of its own
  # (flow/eco1_route.tcl). The stock route of the whole database rerouted about a hundred untouched
  # neighbours, a third of them clock nets, to clear its markers (eco1-2), and its first two passes over the
  # die took 14 minutes each. Held clock nets keep their non-default rule's double spacing through routing
  # blockages (scripts/hold_nets.py). The router neither sees a held wire over a new cell's pins or
  # obstructions, both fixed, nor the corner spacing to a special wire (eco1-3), so each result is copied into
  # the database and checked there with every net regular, inside a box around the route, against the same
  # check of 1.0's routed database. A held net named in a marker of the route or of that check which 1.0 does
  # not have joins the list, and the route runs again, at most ECO1_ROUTE_ATTEMPTS times.
  set dir $build/eco1_route
  file mkdir $dir
  set ::env(ECO1_ROUTE_DIR) $dir
  set ::env(ECO1_ROUTE_END_ITERATION) $::env(ECO1_ROUTE_PASSES)
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set in [open $build/eco1_touched.txt]
  set listed [split [string trim [read $in]] \n]
  close $in
  set touched [llength $listed]
  set in [open $build/eco1_new_cells.txt]
  set new_cells [lmap name [split [string trim [read $in]] \n] {inst_named $name}]
  close $in
  set box [route_box [lmap name $listed {net_named $name}] $new_cells]
  set baseline [check_markers $start_dir/eco.odb [list $box] $dir/markers_start.rpt]
  note "route: design rule check inside ([join $box {, }]): [llength $baseline] markers in 1.0's routed database"
  for {set attempt 1} {1} {incr attempt} {
    set list [open $dir/nets.txt w]
    puts $list [join $listed \n]
    close $list
    write_net_guides [lmap name $listed {net_named $name}] $dir/guides.txt
    note [exec $python scripts/hold_nets.py hold $dir/edited.def $dir/nets.txt $dir/held.def]
    set log $build/eco1_route_$attempt.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/eco1_route.tcl > $log 2>@1}]} {
      error "the route session failed in attempt $attempt (log in $log)"
    }
    set route_markers [read_markers $dir/violations.rpt]
    set copied [copy_routed $dir $python]
    write_db $dir/attempt.odb
    set new_markers {}
    foreach marker [check_markers $dir/attempt.odb [list $box] $dir/markers_$attempt.rpt] {
      if {$marker ni $baseline} {
        lappend new_markers $marker
      }
    }
    set freed [held_nets_in [concat $route_markers $new_markers] $listed]
    set in [open $log]
    set peak 0
    foreach {match megabytes} [regexp -all -inline {peak = ([0-9.]+) \(MB\)} [read $in]] {
      set peak [expr {max($peak, $megabytes)}]
    }
    close $in
    note "route attempt $attempt: [llength $listed] nets, [llength $route_markers] markers left by the router,\
      [llength $new_markers] more than 1.0 in the check, [llength $freed] held nets in them\
      [expr {[llength $freed] ? "([join $freed {, }])" : ""}], router peak memory [format %.1f [expr {$peak / 1024.0}]] GB"
    if {![llength $freed] || $attempt == $::env(ECO1_ROUTE_ATTEMPTS)} break
    lappend listed {*}$freed
  }
  file delete $dir/attempt.odb
  note "route: $copied nets routed ($touched touched by the edit, [expr {$copied - $touched}] held nets freed),\
    [llength $route_markers] router markers and [llength $new_markers] check markers more than 1.0's left,\
    in $attempt attempts"
}

if {$step eq "route"} {
  load_stage eco1_edited slow
  set block [ord::get_db_block]
  file mkdir $build/eco1_route
  write_def $build/eco1_route/edited.def
  switch -- $::env(ECO1_ROUTE) {
    stock {route_stock}
    held {route_held}
    default {error "ECO1_ROUTE is $::env(ECO1_ROUTE), not stock or held"}
  }
  write_db $build/eco.odb
  finish_eco1_step
}

# Restore: the router moves untouched nets as well, the clock tree's nets with its non-default rule above all
# (36 of its 39 in signoff-11, 79 nets in all). Each net that the edit did not touch and whose entry the route
# changed gets its wires of the edited database (1.0's) back. Such a net can only clash with what changed
# around it: the touched nets' new wires, the moved nets that keep their routed wires, and the new cells. The
# router's design rule check runs in the tiles where the restored wires come near those (scripts/hold_nets.py
# near), on the result and, once for each set of tiles, on the routed database, and the spacing of the clock
# tree's non-default rule is checked on the whole result (scripts/ndr_spacing.py). Each restored net that a
# marker of the result names which the routed database does not have, or that a new pair closer than the
# rule names, takes its routed wires again, and the checks repeat, at most ECO1_RESTORE_ATTEMPTS times, after
# which every moved net keeps its routed wires. A comparison of the written DEF with both sources closes the
# step.
proc restore_moved {} {
  global build block
  set dir $build/eco1_restore
  file mkdir $dir
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  set edited $build/eco1_route/edited.def
  write_def $dir/routed.def
  note [exec $python scripts/hold_nets.py changed $edited $dir/routed.def $build/eco1_touched.txt $dir/moved.txt]
  set in [open $dir/moved.txt]
  set moved [split [string trim [read $in]] \n]
  close $in
  set in [open $build/eco1_touched.txt]
  set touched [split [string trim [read $in]] \n]
  close $in
  if {![llength $moved]} {
    note "restore: the route moved no untouched net"
    return
  }
  note [exec $python scripts/hold_nets.py pick $edited $dir/moved.txt $dir/before.def]
  note [exec $python scripts/hold_nets.py pick $dir/routed.def $dir/moved.txt $dir/after.def]
  foreach {source key} [list $dir/before.def before $dir/after.def after] {
    set in [open $source]
    set text [read $in]
    close $in
    foreach entry [regexp -all -inline {\-\s+\S+[^;]*;} [lindex [regexp -inline {NETS \d+ ;\n(.*)END NETS} $text] 1]] {
      regexp {^\-\s+(\S+)} $entry -> name
      if {![regexp {\+ ROUTED(.*);} $entry -> wiring]} {
        error "restore: no wires of $name in $source"
      }
      set wires($key,[string map {\\ {}} $name]) "ROUTED$wiring"
    }
  }
  set cells [open $dir/new_cells.txt w]
  set in [open $build/eco1_new_cells.txt]
  foreach name [split [string trim [read $in]] \n] {
    set box [[inst_named $name] getBBox]
    puts $cells "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $in
  close $cells
  set kept {}
  for {set attempt 1} {1} {incr attempt} {
    set restored {}
    foreach name $moved {
      if {$name ni $kept} {
        lappend restored $name
      }
    }
    foreach {path names} [list $dir/restored.txt $restored $dir/changed.txt [concat $touched $kept]] {
      set out [open $path w]
      puts $out [join $names \n]
      close $out
    }
    note [exec $python scripts/hold_nets.py pick $edited $dir/restored.txt $dir/restored_before.def]
    note [exec $python scripts/hold_nets.py pick $dir/routed.def $dir/changed.txt $dir/changed_after.def]
    note [exec $python scripts/hold_nets.py near $dir/restored_before.def $dir/changed_after.def \
      $dir/new_cells.txt $dir/tiles_$attempt.txt]
    set in [open $dir/tiles_$attempt.txt]
    set tiles [split [string trim [read $in]] \n]
    close $in
    foreach name $moved {
      encode_wiring [net_named $name] $wires([expr {$name in $kept ? "after" : "before"}],$name)
    }
    set named {}
    if {[llength $tiles]} {
      write_db $dir/attempt.odb
      if {![info exists routed_markers($tiles)]} {
        set routed_markers($tiles) [check_markers $build/eco.odb $tiles $dir/markers_routed_$attempt.rpt]
      }
      set baseline $routed_markers($tiles)
      set new_markers {}
      foreach marker [check_markers $dir/attempt.odb $tiles $dir/markers_$attempt.rpt] {
        if {$marker ni $baseline} {
          lappend new_markers $marker
        }
      }
      foreach marker $new_markers {
        set found 0
        foreach source [lindex $marker 3] {
          if {[regexp {^net:(\S+)$} $source -> name]} {
            set name [string map {\\ {}} $name]
            if {$name in $restored} {
              lappend named $name
              set found 1
            }
          }
        }
        if {!$found} {
          error "restore: a new marker names no restored net: $marker"
        }
      }
      set named [lsort -unique $named]
      note "restore attempt $attempt: [llength $restored] nets restored, check in [llength $tiles] tiles:\
        [llength $baseline] markers in the routed database, [llength $new_markers] new, [llength $named] restored\
        nets in them[expr {[llength $named] ? " ([join $named {, }])" : ""}]"
    } else {
      note "restore attempt $attempt: [llength $restored] nets restored, none comes near a changed shape"
    }
    # The router's check holds every net to the layers' own spacing; the clock tree's non-default rule asks for
    # twice that, and scripts/ndr_spacing.py holds the rule's nets to it against both sources
    write_def $dir/attempt.def
    catch {exec $python scripts/ndr_spacing.py $::env(TECH_LEF) $dir/attempt.def $edited $dir/routed.def} output
    file delete $dir/attempt.def
    if {![regexp {NDR SPACING (PASS|FAIL)} $output] || ![regexp -line {^ndr spacing: } $output]} {
      error "restore: the spacing check of the non-default rule did not run: $output"
    }
    set spaced {}
    foreach line [split $output \n] {
      if {[regexp {^(\S+) \(.*\) and (\S+) \(} $line -> owner other]} {
        set found 0
        foreach name [list $owner $other] {
          if {$name in $restored} {
            lappend spaced $name
            set found 1
          }
        }
        if {!$found} {
          error "restore: a new pair closer than the non-default rule names no restored net: $line"
        }
      }
    }
    set spaced [lsort -unique $spaced]
    regexp -line {^ndr spacing: (.*)$} $output -> counts
    note "restore attempt $attempt: non-default rule spacing, $counts, [llength $spaced] restored nets in the new\
      pairs[expr {[llength $spaced] ? " ([join $spaced {, }])" : ""}]"
    set named [lsort -unique [concat $named $spaced]]
    if {![llength $named]} break
    lappend kept {*}$named
    if {$attempt == $::env(ECO1_RESTORE_ATTEMPTS)} {
      set kept $moved
      foreach name $moved {
        encode_wiring [net_named $name] $wires(after,$name)
      }
      note "restore: markers after $attempt attempts, every moved net keeps its routed wires"
      break
    }
  }
  file delete $dir/attempt.odb
  set out [open $dir/routed_nets.txt w]
  puts $out [join [concat $touched $kept] \n]
  close $out
  write_def $dir/restored.def
  note [exec $python scripts/hold_nets.py check $edited $dir/routed.def $dir/restored.def $dir/routed_nets.txt]
  note "restore: [expr {[llength $moved] - [llength $kept]}] of [llength $moved] moved nets have 1.0's wires\
    again, [llength $kept] keep their routed wires"
}

if {$step eq "restore"} {
  read_db $build/eco.odb
  set block [ord::get_db_block]
  restore_moved
  write_db $build/eco.odb
  finish_eco1_step
}

if {$step eq "report"} {
  load_scenes $build/eco.odb eco 1
  report_eco eco
  write_verilog $build/eco.v
  finish_eco1_step
}

# Faster flavours on the paths that miss setup. A flavour keeps the cell's layout and pins, so the wires and
# their extracted parasitics stand, and nothing is routed again.
proc swap_failing_paths {} {
  set swapped {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} continue
        dict set cells [get_full_name $cell] 1
      }
    }
    set changed 0
    foreach name [dict keys $cells] {
      set master [get_property [get_cells $name] ref_name]
      regexp {^(.*)_([^_]+)$} $master -> base flavour
      set faster [lindex {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}]]
      if {$faster eq "" || ![llength [get_lib_cells -quiet */${base}_$faster]]} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_$faster] 0]
      dict set swapped $name ${base}_$faster
      incr changed
    }
    note "swap pass $pass: [llength $paths] endpoints failing setup, $changed cells to a faster flavour"
    if {![llength $paths] || !$changed} break
  }
  note "swap: [dict size $swapped] cells to a faster flavour ([join [dict keys $swapped] {, }])"
}

if {$step eq "swap"} {
  load_scenes $build/eco.odb eco 0
  swap_failing_paths
  report_eco eco
  write_db $build/eco.odb
  write_verilog $build/eco.v
  finish_eco1_step
}
