# Timing repair after the clock tree
source flow/common.tcl
source flow/repair.tcl

# Repair setup with the slow corner alone, which runs many times faster than with both corners loaded
load_stage tree slow
set_repair_cells
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS_PERCENT) -max_utilization 75
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 0
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/cts_setup.rpt
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/cts.png
finish_stage cts
