# Scan capture mode

# Core clock at speed
create_clock -name clk -period 842 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode, so rst_n drives the reset directly
set_case_analysis 1 [get_ports scan_mode]

# Capturing, not shifting
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n high while it captures
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] interfaces.sdc]

# Scan ports
# The flops ignore SI while scan_en is low, so the value of scan_in does not matter in this mode
set_case_analysis 0 [get_ports scan_in*]

# Give scan_out a nominal reference for the exception below
set_output_delay 0 -clock clk [get_ports scan_out*]

# scan_out is observed only while shifting
set_false_path -to [get_ports scan_out*]
