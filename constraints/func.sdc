# Functional mode

# Core clock, 1.188 GHz
create_clock -name clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode off, so the synchronizer drives the reset
set_case_analysis 0 [get_ports scan_mode]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# Reset pin, with a nominal arrival for the bound below
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous to clk and only enters the two-flop synchronizer, so its delay is bounded to one period
set_max_delay 842 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the asynchronous rst_n, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The flops ignore SI while scan_en is low, so the value of scan_in does not matter in this mode
set_case_analysis 0 [get_ports scan_in*]

# Give scan_out a nominal reference for the exception below
set_output_delay 0 -clock clk [get_ports scan_out*]

# scan_out is observed only while shifting
set_false_path -to [get_ports scan_out*]
