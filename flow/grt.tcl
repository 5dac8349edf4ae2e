# Global route
source flow/common.tcl
source flow/repair.tcl

load_stage_both cts
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_parasitics

# Repair hold on placement parasitics first, since on global route parasitics each buffer reroutes its nets.
# Clock wires are estimated on M5, where the tree's trunks run. The platform's estimate, which is for M2, put
# the gated branches' registers up to 70 ps later at FF than global route does, and hold repair then chased
# thousands of endpoints that routing would have met.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_hold $::env(HOLD_MARGIN_PS) 20
detailed_placement

# Leave room on the lower layers, where pin access and the M2 rails' vias crowd the tracks
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Scale the kit's layer parasitics for the global route estimate. With the kit's values, global route read the
# worst endpoints 71 ps (grt-4) and 33 ps (grt-7) better than extraction after detailed routing, mostly on long
# fan-out nets whose routed wire carried a third more capacitance; these factors bring both within 14 ps.
set scaled 0
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $::env(GRT_WIRE_RES_SCALE)}] \
      -capacitance [expr {$capacitance * $::env(GRT_WIRE_CAP_SCALE)}]
    incr scaled
  }
}
close $file
if {$scaled != 6} {
  error "found $scaled of the six signal layers' parasitics in setRC.tcl"
}

# Route, with pin access computed first. Leftover overflow is reported and judged from the run's figures,
# because the detailed router can often clear a few gcells that the global router cannot.
pin_access
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $build/grt_congestion.rpt \
  -verbose -allow_congestion
estimate_parasitics -global_routing
report_stage grt_before_repair
report_clock_gates

# Repair on global-route parasitics, legalize and reroute the nets that moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_timing.rpt

# Repair setup again on the rerouted nets, taking every endpoint that still fails. In grt-9 the first pass alone
# ended at -44.7 ps and the stage at -55.0 ps after the reroute and hold repair.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns $::env(GRT_REPAIR_TNS_PERCENT) -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_timing2.rpt

# Repair the hold that routing and setup repair left, on route parasitics. The margin is smaller here, because
# a hold buffer that the repair puts ahead of a flop's whole fanout also delays its setup paths.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_hold $::env(GRT_HOLD_MARGIN_PS) 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/grt_congestion_hold.rpt
global_connect

estimate_parasitics -global_routing
report_stage grt
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/grt.png
finish_stage grt
