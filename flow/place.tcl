# Placement
source flow/common.tcl

load_stage pdn slow
read_constraints func
set_parasitics
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal layers, kept in the database for later stages
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_SIGNAL_LAYER)] getRoutingLevel]

# Global placement with the pins fixed
global_placement -skip_io -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Clock domain of a flop: the net that its clock pin leads back to through buffers, a clock gate's output or clk
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# Group the scan flops by clock domain, domains from south to north
set domains {}
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP)_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_domain $inst] [list $inst $x $y]
  }
}
set order {}
dict for {domain members} $domains {
  set total 0
  foreach member $members {
    incr total [lindex $member 2]
  }
  lappend order [list $domain [expr {$total / [llength $members]}]]
}
set count 0
dict for {domain members} $domains {
  incr count [llength $members]
}
set chains $::env(SCAN_CHAINS)
set length [expr {($count + $chains - 1) / $chains}]

# Order each domain in rows of half a chain from south to north, alternately east and west, and cut the whole
# order into chains. A chain then changes clock gate only where one domain ends and the next begins, since a
# shift path between two gated branches meets their skew as hold.
set row [expr {max(1, $length / 2)}]
set flops {}
foreach entry [lsort -integer -index 1 [lsort -index 0 $order]] {
  set members [lsort -integer -index 2 [dict get $domains [lindex $entry 0]]]
  set direction -increasing
  for {set start 0} {$start < [llength $members]} {incr start $row} {
    lappend flops {*}[lsort -integer $direction -index 1 [lrange $members $start [expr {$start + $row - 1}]]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
}
puts "Scan flops: $count in [dict size $domains] clock domains"

# A port bit, whether the netlist declares a bus or one escaped name a bit
proc port_bterm {name index} {
  set bterm [$::block findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [format {%s\[%d\]} $name $index]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name\[$index\]"
  }
  return $bterm
}

proc port_net {bterm} {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain in that order from its scan input
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set net [port_net [port_bterm scan_in $chain]]
  set crossings 0
  set previous ""
  foreach flop $members {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
    set domain [clock_domain $inst]
    if {$previous ne "" && $domain ne $previous} {
      incr crossings
    }
    set previous $domain
  }

  # Buffer the chain's end onto its output port, which the RTL tied low
  set bterm [port_bterm scan_out $chain]
  set tie_net [$bterm getNet]
  $bterm disconnect

  # Remove the tie buffer, whose net keeps the port's name and would drive the port again in the Verilog netlist
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net

  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $members end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] flops, $crossings changes of clock domain"
}

# Drop tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}
global_connect

# Electrical repair and legalization
estimate_parasitics -placement

# Buffer every port. buffer_ports passes over inputs held by case analysis, and scan_in switches while shifting.
set test_inputs [get_ports {scan_in* scan_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 $test_inputs
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -max_utilization 70
}

proc slvt_cells {} {
  get_cells -filter "ref_name =~ *_ASAP7_75t_SL"
}

# Hold the SLVT share to its limit, trading SLVT cells with slack for their LVT twins
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
set limit [expr {$::env(SLVT_MAX_PCT) * $cells / 100}]
if {[llength [slvt_cells]] > $limit} {
  set candidates {}
  foreach inst [slvt_cells] {
    set slack [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] slack_max]
    if {$slack ne "" && $slack > $::env(SLVT_RECOVER_SLACK_PS)} {
      lappend candidates [list $slack $inst]
    }
  }
  set excess [expr {[llength [slvt_cells]] - $limit}]
  set swapped 0
  foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
    set inst [lindex $candidate 1]
    regsub {_SL$} [get_property $inst ref_name] {_L} twin
    replace_cell $inst [get_lib_cells */$twin]
    incr swapped
  }
  puts "SLVT recovery: $swapped cells to LVT, [llength [slvt_cells]] SLVT of $cells"
}

# Legalize
detailed_placement
optimize_mirroring
global_connect

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/place_hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]

# Cells by threshold voltage
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]

set summary [open $build/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.0f ps at SS (period %s ps)" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] $::env(SYNTH_PERIOD_PS)]
puts $summary [format "hold WNS %.1f ps at SS, ideal clocks" [sta::time_sta_ui $hold_wns]]
puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f%%" $cells $cell_area [expr {100.0 * $placed_area / $core_area}]]
puts $summary [format "LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary
puts [read [open $build/place_summary.txt]]

# Picture of the placement
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png

finish_stage place
