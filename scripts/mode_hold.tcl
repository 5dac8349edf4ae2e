# Hold slack of one mode at one corner
source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
puts "Mode $mode at $corner, $stage database"

# Read the kit's views at SS, TT or FF, one corner a session
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [dict get [list SS $::env(SLOW_LIBS) TT [string map {_SS_ _TT_} $::env(SLOW_LIBS)] FF $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/$stage.odb

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so hold the scan flops' SE pins instead
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(SCAN_FLOP_PATTERN)"] -filter "lib_pin_name == SE"]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Parasitics of the stage
set_parasitics
set_wire_rc -clock -layer M5
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Slack and the worst endpoints
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set ends [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set total 0.0
set worst {}
foreach end $ends {
  set total [expr {$total + [$end slack]}]
  if {[llength $worst] < 10} {
    lappend worst [format "  %.1f ps  %s to %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}
puts [format "RESULT %s %s hold WNS %.1f ps, %d endpoints below 0, TNS %.1f ps; setup WNS %.1f ps" $mode $corner \
  $hold_wns [llength $ends] [sta::time_sta_ui $total] $setup_wns]
puts [join $worst \n]
