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
read_extraction eco_before
report_stage eco_before_repair

# Repair only when the settings ask for it; otherwise the routed database goes on as it is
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

read_extraction eco
report_stage eco
finish_stage eco
