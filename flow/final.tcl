# Fill and final database
source flow/common.tcl

load_stage eco slow

# Fill the rows, and join the fillers to the rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database and the DEF before extraction, which drops the router's patches
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
finish_stage final
write_def $build/final.def

# Wire parasitics of the final layout, one set for every corner since the kit has one extraction rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
