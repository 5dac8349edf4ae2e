# Scan shift mode

# Shift clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode, so rst_n drives the reset directly
set_case_analysis 1 [get_ports scan_mode]

# Shifting
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while it shifts
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# Scan chains
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max 1000 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
