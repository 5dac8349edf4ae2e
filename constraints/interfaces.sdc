# Interface budgets

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reference stream
set reference_in [get_ports {ref_valid ref_data* ref_last}]
set_input_delay {*}$outside -max 300 $reference_in
set_input_delay {*}$outside -min 0 $reference_in
set_output_delay {*}$outside -max 300 [get_ports ref_ready]
set_output_delay {*}$outside -min 0 [get_ports ref_ready]

# Reconstructed-edge stream
set edge_in [get_ports {rec_valid rec_data* rec_last}]
set_input_delay {*}$outside -max 420 $edge_in
set_input_delay {*}$outside -min 0 $edge_in
set_output_delay {*}$outside -max 420 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# Command port
set command_in [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -max 380 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 380 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Result port
set result_out [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -max 400 $result_out
set_output_delay {*}$outside -min 0 $result_out
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
