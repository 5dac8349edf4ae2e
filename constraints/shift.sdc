# Scan shift mode

# Shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode, so rst_n drives the reset directly
set_case_analysis 1 [get_ports scan_mode]

# Shift enable held high
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while it shifts
set_case_analysis 1 [get_ports rst_n]

# The flops take SI while scan_en is high, so the data inputs do not matter in this mode
set_case_analysis 0 [get_ports {cmd_valid cmd_data* ref_valid ref_data* ref_last rec_valid rec_data* rec_last res_ready}]

source [file join [file dirname [info script]] environment.sdc]

# Count port delays from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max 1000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Data outputs, with a nominal reference for the exception below
set data_out [get_ports {cmd_ready ref_ready rec_ready res_valid res_data*}]
set_output_delay 0 -clock clk $data_out

# The data outputs are observed only in the functional and capture modes
set_false_path -to $data_out
