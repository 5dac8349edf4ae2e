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
# Latest arrival of a rising clock edge at a pin, in ps, at one corner
proc clock_arrival {pin_name {corner slow}} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] end]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* $corner *" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Nets of the tree ahead of the clock gates, with their drivers
proc ungated_tree {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Mean clock arrival at a set of register clock pins, at one corner
proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Clock gates with the register clock pins below each
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set gates $inst [tree_sinks [[$inst findITerm GCLK] getNet]]
    }
  }
  return $gates
}

# Move each clock gate along its delay chain to where its registers come nearest the mean arrival of all
# registers at both SS and FF, which the port budgets count from. The caller estimates the moved nets again.
proc balance_clock_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set gates [clock_gates]
  set all_sinks [tree_sinks [[$block findBTerm clk] getNet]]
  dict for {gate sinks} $gates {
    lappend all_sinks {*}$sinks
  }
  set mean_slow [mean_arrival $all_sinks slow]
  set mean_fast [mean_arrival $all_sinks fast]
  puts [format "Clock tree: registers' mean arrival %.1f ps at SS, %.1f ps at FF" $mean_slow $mean_fast]
  set moved 0
  dict for {gate sinks} $gates {
    set clock_pin [$gate findITerm CLK]
    set tap [$clock_pin getNet]
    set driver [net_driver $tap]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set offset_slow [expr {[mean_arrival $sinks slow] - [clock_arrival $driver_name slow]}]
    set offset_fast [expr {[mean_arrival $sinks fast] - [clock_arrival $driver_name fast]}]
    lassign [$gate getLocation] x y
    set best $tap
    set best_error ""
    foreach net [ungated_tree [[$block findBTerm clk] getNet]] {
      set candidate [net_driver $net]
      if {$candidate eq "NULL"} continue
      lassign [[$candidate getInst] getLocation] cx cy
      if {abs($cx - $x) + abs($cy - $y) > $::env(CTS_GATE_TAP_DISTANCE) * $dbu} continue
      set name "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
      set error [expr {max(abs([clock_arrival $name slow] + $offset_slow - $mean_slow), \
        abs([clock_arrival $name fast] + $offset_fast - $mean_fast))}]
      if {$best_error eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $tap} {
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    }
  }
  puts "Clock tree: $moved clock gates moved"
  return $moved
}

proc report_clock_gates {} {
  sta::worst_slack_cmd max
  dict for {gate sinks} [clock_gates] {
    puts [format "Clock tree: %s on %s, registers at %.1f ps at SS, %.1f ps at FF" [$gate getName] \
      [[[$gate findITerm CLK] getNet] getName] [mean_arrival $sinks slow] [mean_arrival $sinks fast]]
  }
}
