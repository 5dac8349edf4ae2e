# Clock tree measurement
source flow/common.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)
set mode $::env(MODE)
set session "clock tree $corner $mode"

proc stop {message} {
  puts "$::session: $message"
  exit 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Pick the corner's libraries, where the kit's TT files differ from the SS ones only in their corner tag
switch $corner {
  SS { set libraries $::env(SLOW_LIBS) }
  TT { set libraries [string map {_SS_ _TT_} $::env(SLOW_LIBS)] }
  FF { set libraries $::env(FAST_LIBS) }
  default { stop "unknown corner $corner" }
}

# Read the views of this corner only, since latencies mix corners when several are loaded
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $libraries $::env(MACRO_LIBS)] {
  if {![file exists $library]} {
    stop "$library not found"
  }
  read_liberty $library
}

# Open the database
if {![file exists $database]} {
  stop "$database not found"
}
puts "$session: reading $database"
read_db $database
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no net on port clk"
}
set root_net [$clock_port getNet]
puts "result database $database"

# Extract a routed database, estimate a globally routed one from its guides, or estimate an unplaced tree from
# placement as the clock tree stage does. The SPEF is written by the first session and read by the others.
if {[$root_net getWire] ne "NULL"} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    puts "$session: extracting parasitics into $spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  puts "$session: reading parasitics from $spef"
  read_spef $spef
  puts "result parasitics extracted $spef"
} elseif {[llength [$root_net getGuides]]} {
  puts "$session: global routing guides, so parasitics are estimated from them"
  set_parasitics
  estimate_parasitics -global_routing
  puts "result parasitics estimated global_routing"
} else {
  puts "$session: no routing, so parasitics are estimated from placement"
  set_parasitics
  if {[llength $::env(CLOCK_WIRE_LAYERS)] == 1} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYERS)
  } else {
    set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
  }
  estimate_parasitics -placement
  puts "result parasitics estimated placement_[join $::env(CLOCK_WIRE_LAYERS) _]"
}

# Read the mode's constraints against the built tree, so that port budgets count from the registers' mean
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Find a clock path slew limit in the constraints as STA holds them
set constraints_copy $::env(BUILD_DIR)/${corner}_${mode}.sdc
write_sdc $constraints_copy
set file [open $constraints_copy]
set slew_limits {}
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s+((?:-\w+\s+)*)([-+0-9.eE]+)\s} $line -> options value]} continue
  if {"-clock_path" ni $options} continue
  set value [format %.1f $value]
  foreach transition {rise fall} {
    if {"-rise" in $options || "-fall" in $options} {
      if {"-$transition" ni $options} continue
    }
    if {![dict exists $slew_limits $transition] || $value < [dict get $slew_limits $transition]} {
      dict set slew_limits $transition $value
    }
  }
}
close $file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated registers without
# a clock in shift. Hold the scan flops' SE pins instead of the port, so that the clock passes the gates.
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(SCAN_FLOP_PATTERN)"] -filter "lib_pin_name == SE"]
  puts "$session: scan_en held at the scan flops, not at the clock gates"
}

# Walk the tree from the port through buffers, inverters and clock gates.
# Any tree cell other than a buffer or an inverter counts as a gate, and its registers form a gated domain.
# A tree cell whose output is left open is a load that the tree builder added for balance.
set tree_pins [dict create clk [sta::find_pin clk]]
set registers {}
set macros {}
set gates {}
set gate_pins {}
set buffers 0
set loads 0
set others {}
set visited {}
set pending [list [list [get_nets [$root_net getName]] ungated]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net domain
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [get_full_name $net]]} continue
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    dict set tree_pins $name $pin
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set macros $name $pin
      continue
    }
    if {[get_property $pin is_register_clock]} {
      dict set registers $name [list $pin $domain]
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock"]]} {
      lappend others $name
      continue
    }

    # Pass through a buffer, an inverter or a gate
    set next $domain
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr buffers
    } else {
      set next [get_full_name $cell]
      lappend gates $next
      dict set gate_pins $name $pin
    }
    set outputs 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne "" && $output_net ne "NULL"} {
        lappend pending [list $output_net $next]
        incr outputs
      }
    }
    if {$outputs == 0} {
      incr loads
    }
  }
}
puts "$session: [dict size $registers] registers, [dict size $macros] macro clock pins, [llength $gates] clock gates, $buffers buffers and inverters ($loads of them loads) on the tree"
puts "result count registers [dict size $registers] macros [dict size $macros] gates [llength $gates] buffers $buffers pins [dict size $tree_pins]"
foreach name $others {
  puts "$session: the clock reaches $name, which is neither a register clock pin nor a tree cell"
}
if {[dict size $registers] == 0} {
  stop "no register clock pins on the tree of port clk"
}
if {$buffers == 0} {
  stop "no buffer on the tree of port clk, so the database has no built tree"
}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $registers $name] && ![dict exists $macros $name]} {
    puts "$session: register clock pin $name is not on the tree of port clk"
  }
}

# Read the latest rising clock edge at every register
puts "$session: timing with propagated clocks"
set arrivals {}
set domains {}
set unclocked {}
dict for {name entry} $registers {
  lassign $entry pin domain
  set arrival [get_property $pin arrival_max_rise]
  if {![finite $arrival]} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list $arrival $name]
  dict lappend domains $domain $arrival
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] registers on the tree get no clock edge, such as [lindex $unclocked 0]"
}

# Report insertion delay and skew of the registers
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
puts [format "%s: insertion delay min %.1f ps at %s, mean %.1f ps, max %.1f ps at %s" $session $earliest $earliest_pin $mean $latest $latest_pin]
puts [format "result insertion %.1f %.1f %.1f %s %s" $earliest $mean $latest $earliest_pin $latest_pin]
puts [format "%s: register skew %.1f ps" $session [expr {$latest - $earliest}]]
puts [format "result skew %.1f" [expr {$latest - $earliest}]]

# Report the skew inside each domain
foreach domain [lsort [dict keys $domains]] {
  set values [dict get $domains $domain]
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  puts [format "%s: domain %s, %d registers, skew %.1f ps, mean %+.1f ps from all registers' mean" $session $domain \
    [llength $values] $skew $offset]
  puts [format "result domain %s %d %.1f %.1f" $domain [llength $values] $skew $offset]
}

# Report each macro clock pin and its lead on the registers' mean
foreach name [lsort [dict keys $macros]] {
  set arrival [get_property [dict get $macros $name] arrival_max_rise]
  if {![finite $arrival]} {
    stop "macro clock pin $name gets no clock edge"
  }
  puts [format "%s: macro %s at %.1f ps, %.1f ps ahead of the registers' mean" $session $name $arrival [expr {$mean - $arrival}]]
  puts [format "result macro %s %.1f %.1f" $name $arrival [expr {$mean - $arrival}]]
}

# Read the slew at every pin of the tree
set slews {}
set over 0
dict for {name pin} $tree_pins {
  set worst 0.0
  set broken 0
  foreach transition {rise fall} {
    set slew [get_property $pin slew_max_$transition]
    set worst [expr {max($worst, $slew)}]
    if {[dict exists $slew_limits $transition] && $slew > [dict get $slew_limits $transition]} {
      set broken 1
      puts [format "%s: slew %.1f ps (%s) at %s is over the limit of %s ps" $session $slew $transition $name [dict get $slew_limits $transition]]
    }
  }
  incr over $broken
  lappend slews [list $worst $name]
}

# Report the worst slews against the limit
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  lassign $entry slew name
  puts [format "%s: slew %.1f ps at %s" $session $slew $name]
  puts [format "result slew %.1f %s" $slew $name]
}
if {[dict size $slew_limits]} {
  set limit [tcl::mathfunc::min {*}[dict values $slew_limits]]
  puts "$session: clock path slew limit $slew_limits ps in the constraints, $over pins over it"
  puts "result slew_limit $limit $over"
} else {
  puts "$session: no clock path slew limit is set in the constraints"
  puts "result slew_limit none 0"
}
# Check the slew at every clock pin, of registers, clock gates and macros, against the specification's limit
set clock_slews {}
set clock_over 0
set limit $::env(CLOCK_SLEW_LIMIT_PS)
foreach pins [list $registers $gate_pins $macros] {
  dict for {name entry} $pins {
    set pin [lindex $entry 0]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![finite $slew]} {
      stop "clock pin $name has no slew"
    }
    lappend clock_slews [list $slew $name]
    if {$slew > $limit} {
      incr clock_over
    }
  }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
lassign [lindex $clock_slews 0] worst worst_pin
set total 0.0
foreach entry $clock_slews {
  set total [expr {$total + [lindex $entry 0]}]
}
puts [format "%s: clock pin slew worst %.1f ps at %s, mean %.1f ps, %d of %d pins over %s ps" $session $worst $worst_pin \
  [expr {$total / [llength $clock_slews]}] $clock_over [llength $clock_slews] $limit]
puts [format "result clock_slew %.1f %.1f %d %d %s" $worst [expr {$total / [llength $clock_slews]}] $clock_over \
  [llength $clock_slews] $worst_pin]
foreach entry [lrange $clock_slews 0 9] {
  lassign $entry slew name
  puts [format "result pin_slew %.1f %s" $slew $name]
}
puts "result done"
