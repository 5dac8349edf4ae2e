# Procedures of the stages after placement

# Read the kit's and the macros' views at the slow and the fast corner, for repair at both
proc read_views_both {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Open a stage's database with both corners' views
proc load_stage_both {stage} {
  read_views_both
  read_db $::build/$stage.odb
  set_repair_cells
}

# Keep repair to cells with good pin access, but let it use the hold buffers
proc set_repair_cells {} {
  foreach pattern $::env(FLOW_DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
  unset_dont_use [get_lib_cells */$::env(HOLD_BUFFER_PATTERN)]
}

# Time the scan paths in the functional mode too, so that shift paths get hold repair. The enable itself
# switches only between tester cycles, and no mode of the sign-off constraints times it. The scan inputs get
# the shift mode's hold budget, and a setup budget of nothing at the functional period.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set scan_in [get_ports scan_in*]
  unset_case_analysis $scan_in
  set_input_delay {*}[at_mean_arrival clk] 0 $scan_in
}

# Hold buffers in the design
proc hold_buffer_count {} {
  llength [get_cells -quiet -filter "ref_name =~ $::env(HOLD_BUFFER_PATTERN)"]
}

# repair_timing -hold clears its buffer count whenever it takes a buffer back for setup or slew, then reads a
# pass as making no progress and stops, so its log undercounts and a run can end early. Repeat it while it
# still adds buffers, and count them in the design.
proc repair_hold {margin buffer_percent} {
  set start [hold_buffer_count]
  for {set round 1} {$round <= 5} {incr round} {
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -max_utilization 75
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "Hold repair round %d: %d hold buffers added, worst hold slack %.1f ps" $round \
      [expr {[hold_buffer_count] - $before}] $worst]
    if {[hold_buffer_count] == $before || $worst >= $margin} break
  }
  puts "Hold repair: [expr {[hold_buffer_count] - $start}] hold buffers added, [hold_buffer_count] in the design"
}

# Slack, design rules and worst paths of a stage at both corners
proc report_stage {stage} {
  set summary $::build/${stage}_summary.txt
  tee -file $summary {report_worst_slack -max -digits 1}
  tee -append -file $summary {report_tns -max -digits 0}
  tee -append -file $summary {report_worst_slack -min -digits 1}
  tee -append -file $summary {report_tns -min -digits 0}
  tee -append -file $summary [list puts "slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::build/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::build/${stage}_hold.rpt
}
