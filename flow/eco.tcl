# Timing repair on the routed database
source flow/common.tcl
source flow/repair.tcl

load_stage_both drt
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_parasitics
set block [ord::get_db_block]

# Read extracted parasitics at both corners, from the kit's one set of extraction rules
define_process_corner -ext_model_index 0 X
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
}
# Write the stage's database, then extract and report it. Extraction drops the router's patches (the small
# metal pieces that meet minimum area and end-of-line rules), so the database is written first.
proc finish_eco {} {
  write_db $::build/eco.odb
  read_extraction eco
  report_stage eco
  write_verilog $::build/eco.v
  set status [read [open /proc/self/status]]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  set line [format "eco: %.0f s, peak memory %.2f GB, %d threads, repair %s" \
    [expr {([clock milliseconds] - $::stage_start) / 1000.0}] [expr {$peak_kb / 1048576.0}] $::env(THREADS) \
    $::env(ECO_REPAIR)]
  puts $line
  set runtimes [open $::build/runtimes.txt a]
  puts $runtimes $line
  close $runtimes
}

# Without repair the routed database goes on as it is
if {!$::env(ECO_REPAIR)} {
  finish_eco
  exit
}

# Repair reads parasitics extracted from the routed database, which drops its patches; whether the reroute
# below puts them back on the nets that it does not touch has not been checked on a routed database.
read_extraction eco_before
report_stage eco_before_repair
if {$::env(ECO_REPAIR)} {
  # Note each cell's master and place, to find the nets that repair touches
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair with the routed parasitics, moving only new and resized cells
  global_route -start_incremental
  repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5 -max_utilization 75
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net on a new, resized or moved cell, then route them again
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  puts "ECO: wires of $touched nets rerouted"
  global_route -end_incremental
  global_connect
  if {[llength [$block getInsts]] != [dict size $before] || $touched} {
    set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
    detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer $::env(MAX_SIGNAL_LAYER) \
      -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $build/eco_violations.rpt -verbose 1
  }
}

finish_eco
