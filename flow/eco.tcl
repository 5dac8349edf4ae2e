# Timing repair on the routed database
source flow/common.tcl
source flow/repair.tcl

# The stage runs in up to four sessions (ECO_STEP): extract, repair, route and report. The nine scenes alone
# took 4.5 GB on drt-3's database, so the router gets a session of its own. Each round (ECO_ROUND) after the
# first repairs the database that the round before routed, timed on its own extracted wires.
set step $::env(ECO_STEP)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
set routed [expr {$round == 1 ? "drt" : "eco"}]
set modes {func shift capture}
set corners {SS TT FF}
set block ""

# Write a step's run time and peak memory
proc finish_step {} {
  set status [read [open /proc/self/status]]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  set line [format "eco %s %d: %.0f s, peak memory %.2f GB, %d threads, repair %s" $::step \
    $::round [expr {([clock milliseconds] - $::stage_start) / 1000.0}] [expr {$peak_kb / 1048576.0}] $::env(THREADS) \
    $::env(ECO_REPAIR)]
  puts $line
  set runtimes [open $::build/runtimes.txt a]
  puts $runtimes $line
  close $runtimes
}

# Open a routed database with a set of libraries
proc open_routed {database libs} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database
  set ::block [ord::get_db_block]

  # Give the vias the kit's resistance for extraction. The wire settings themselves must wait for the
  # scenes, because the estimator sizes its tables to the scenes that exist when it first sees a layer.
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $settings] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      est::set_dbvia_wire_r [[ord::get_db_tech] findLayer $via] [sta::resistance_ui_sta $resistance]
    }
  }
  close $settings
  define_process_corner -ext_model_index 0 X
}

# Extract the routed wires. The kit has one set of extraction rules, so the scenes share one set of
# parasitics. Extraction rewrites every net's wire as long chained paths without the router's patches, and
# the router reads such paths back wrongly (eco-3), so a session that extracts never writes a database.
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/$name.spef
}

# Open a routed database with a scene for each mode and corner, timed on its extracted wires. With extract
# 0 the parasitics come from the extract step's file.
proc load_scenes {database spef extract} {
  set libs [dict create \
    SS [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] \
    TT [concat $::env(ECO_TYPICAL_LIBS) $::env(MACRO_LIBS)] \
    FF [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]]
  open_routed $database [lsort -unique [concat {*}[dict values $libs]]]
  set_repair_cells
  if {$extract} {
    extract_routed $spef
  }
  read_spef -name routed $::build/$spef.spef

  # Define each mode's scenes, then read its constraints while it is the current mode. The port delays are
  # measured from the registers' clock arrivals, so the scenes must exist first. Stop on a name that
  # matches nothing.
  set ::clock_tree_built 1
  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner] -spef routed
    }
    if {[sta::cmd_mode_name] ne $mode} {
      error "defining the scenes of $mode left [sta::cmd_mode_name] as the current mode"
    }
    # The port budget helper refuses a second input delay with a reference pin on a port, which OpenSTA
    # can't replace within one mode. Each mode has constraints of its own, so its record starts empty.
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    tee -variable messages [list source constraints/$mode.sdc]
    set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
    if {[llength $unmatched]} {
      error "constraints/$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
    }

    # Hold the clock gates' test enables at 0 in the shift mode. With the enable held at 1 OpenSTA passes
    # no clock edge through the gate and leaves its registers untimed, which sign-off does not.
    if {$mode eq "shift"} {
      foreach inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
      }
    }
  }
  set_parasitics
}

# Setup at SS, hold in every scene, and design rules
proc report_eco {stage} {
  set summary $::build/${stage}_summary.txt
  set out [open $summary w]
  foreach mode $::modes {
    set scene [sta::find_scene ${mode}_SS]
    puts $out [format "setup %-8s SS  WNS %8.1f ps  TNS %10.0f ps" $mode \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  foreach mode $::modes {
    foreach corner $::corners {
      set scene [sta::find_scene ${mode}_$corner]
      puts $out [format "hold  %-8s %s  WNS %8.1f ps  TNS %10.0f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
  }
  puts $out "endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  puts $out "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  close $out
  set in [open $summary]
  puts -nonewline [read $in]
  close $in
  report_checks -path_delay max -scenes {func_SS capture_SS} -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::build/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::build/${stage}_hold.rpt
}

# Drop the wires of a list of nets
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Note each cell's master and place, and each net's pins, to find what repair touches
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# The kit's threshold-voltage flavours of a cell share one layout, pins included, so a swap between them
# leaves the cell's wires valid
proc footprint {master} {
  regsub "_([join $::env(VT_TAGS) |])\$" $master "" base
  return $base
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Name the larger cells of the same function and flavour that repair may use, smallest first
proc larger_equivalents {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  regexp {_([^_]+)$} $master -> flavour
  set sizes {}
  foreach equivalent [sta::find_equiv_cells $cell] {
    set name [get_name $equivalent]
    if {![string match *_$flavour $name] || $name eq $master} continue
    set excluded 0
    foreach pattern [concat $::env(FLOW_DONT_USE) $::env(HOLD_BUFFER_PATTERN)] {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    set area [get_property $equivalent area]
    if {!$excluded && $area > [get_property $cell area]} {
      dict set sizes $name $area
    }
  }
  lsort -real -stride 2 -index 1 $sizes
}

# Name a stronger cell for a driver: the next larger size of its flavour or, at the largest size, the same
# cell in the next faster flavour
proc stronger_cell {master} {
  set larger [lindex [larger_equivalents $master] 0]
  if {$larger ne ""} {
    return $larger
  }
  regexp {^(.*)_([^_]+)$} $master -> base flavour
  set faster [lindex {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}]]
  if {$faster ne "" && [llength [get_lib_cells -quiet */${base}_$faster]]} {
    return ${base}_$faster
  }
  return ""
}

# Size up the drivers of the pins still over their slew limit, a step at a time. repair_design has no
# estimate of the routed wires in this session, and it left 26 pins over 320 ps at SS (signoff-4). A larger
# cell of the same function drives the same wire, so the extracted parasitics still hold.
proc size_up_slew_drivers {} {
  set resized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    tee -variable report {report_check_types -max_slew -violators -max_count 100000 -no_line_splits}
    set drivers {}
    foreach line [split $report \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set stronger [stronger_cell [get_property $inst ref_name]]
      if {$stronger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
        incr changed
      }
    }
    puts "slew sizing pass $pass: [dict size $drivers] drivers over the limit, $changed sized up"
    if {!$changed} break
    incr resized $changed
  }
  puts "slew sizing: $resized cells sized up, [sta::max_slew_violation_count] slew violations left"
}

if {$step eq "extract"} {
  open_routed $build/$routed.odb [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  extract_routed ${tag}_before
  finish_step
}

if {$step eq "repair"} {
  load_scenes $build/$routed.odb ${tag}_before 0
  report_eco ${tag}_before_repair

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
  }

  # Repair design rules, then setup, then hold with setup kept. The unchanged nets keep their extracted
  # wires. Setting the parasitics source to the detailed routes by hand made repair_design stop on a net whose
  # incremental global route did not reach its pins (RSZ-0074), so the source is left to repair_timing.
  global_route -start_incremental

  # Keep the hold buffers out of design rule and setup repair. A net that repair creates has no parasitics
  # until it is routed, so the repair takes the weakest buffer for it, and in eco-4 a hold buffer inserted on a
  # long net by repair_design came out at 179 ps once routed.
  set_dont_use [get_lib_cells */$::env(HOLD_BUFFER_PATTERN)]
  repair_design -max_utilization $::env(ECO_MAX_UTILIZATION)
  size_up_slew_drivers
  if {$::env(ECO_SETUP_PASSES) > 0} {
    repair_timing -setup -repair_tns $::env(ECO_SETUP_TNS_PERCENT) -max_utilization $::env(ECO_MAX_UTILIZATION) \
      -max_passes $::env(ECO_SETUP_PASSES)
  }
  unset_dont_use [get_lib_cells */$::env(HOLD_BUFFER_PATTERN)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(ECO_MAX_UTILIZATION)
  report_eco ${tag}_repaired

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Count the cells that repair added, resized, swapped to another flavour, moved or removed
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } else {
      lassign [dict get $cells_before $name] master location orient
      set new_master [[$inst getMaster] getName]
      set in_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
      if {$master ne $new_master && $in_place && [footprint $master] eq [footprint $new_master]} {
        incr swapped
        continue
      } elseif {$master ne $new_master} {
        incr resized
      } elseif {!$in_place} {
        incr moved
      } else {
        continue
      }
    }
    dict set changed $name 1
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

  # Drop the wires of every net whose pins or cells changed, and route them again globally
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$hit} break
      set hit [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$hit} {
      lappend touched $net
    }
  }
  set dropped [destroy_wires $touched]
  set changes [open $build/${tag}_changes.txt w]
  puts $changes "cells added $added, resized $resized, flavour swapped $swapped, moved $moved, removed $removed"
  puts $changes "nets touched [llength $touched], wires dropped $dropped"
  close $changes
  puts "ECO: cells added $added, resized $resized, flavour swapped $swapped, moved $moved, removed $removed;\
    [llength $touched] nets touched, $dropped wires dropped"
  global_route -end_incremental
  global_connect
  write_db $build/${tag}_repaired.odb
  finish_step
}

if {$step eq "route"} {
  load_stage ${tag}_repaired slow
  set block [ord::get_db_block]

  # Route the touched nets. The router can stop on a pin without an access point (DRT-1231) on a net that
  # repair did not touch, so the wires of those nets are dropped as well and the route is run again.
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
  for {set attempt 1} {1} {incr attempt} {
    set log $build/${tag}_route_$attempt.log
    if {![catch {
      tee -file $log [list detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer $::env(MAX_SIGNAL_LAYER) \
        -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::build/${::tag}_violations.rpt -verbose 1]
    } message]} break
    set in [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $in]]
    close $in
    if {![llength $pins] || $attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
      error "detailed route of the ECO failed in attempt $attempt: $message"
    }
    set blocked {}
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed route of the ECO stopped on $pin, which has no net"
      }
      lappend blocked [$iterm getNet]
    }
    set blocked [lsort -unique $blocked]
    puts "ECO: route attempt $attempt stopped on [llength $blocked] nets without pin access, dropping their wires"
    destroy_wires $blocked
  }
  set markers 0
  if {[file exists $build/${tag}_violations.rpt]} {
    set in [open $build/${tag}_violations.rpt]
    set markers [regexp -all {violation type:} [read $in]]
    close $in
  }
  set changes [open $build/${tag}_changes.txt a]
  puts $changes "DRC markers after the reroute $markers, route attempts $attempt"
  close $changes
  puts "ECO: $markers DRC markers after the reroute"
  write_db $build/eco.odb
  finish_step
}

if {$step eq "report"} {
  # Without repair the routed database goes on as it is
  if {$::env(ECO_REPAIR)} {
    load_scenes $build/eco.odb eco 1
  } else {
    file copy -force $build/drt.odb $build/eco.odb
    load_scenes $build/eco.odb eco 1
  }
  report_eco eco
  write_verilog $build/eco.v
  finish_step
}
