# Detailed route
source flow/common.tcl

load_stage grt slow
set_thread_count $::env(THREADS)

# Route on M2 to M7, with vias into pins from M2 up only
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer $::env(MAX_SIGNAL_LAYER) \
  -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $build/drt_violations.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so the check reports what it finds and nothing is repaired
check_antennas -report_file $build/drt_antennas.rpt

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/drt.png
finish_stage drt
