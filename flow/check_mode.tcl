# Constraint check of one mode
source flow/common.tcl

set mode $::env(MODE)
load_stage $::env(STAGE) slow
read_constraints $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves its registers untimed.
# Hold the scan flops' SE pins instead of the port, and time the port into the clock gates.
set scan_enable [get_ports scan_en]
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
  unset_case_analysis $scan_enable
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(SCAN_FLOP_PATTERN)"] -filter "lib_pin_name == SE"]
  set_input_delay 0 -clock clk $scan_enable
  puts "Mode $mode: scan_en held at the scan flops, not at the clock gates"
}

# Every endpoint constrained, every input and output budgeted
tee -variable problems {check_setup -verbose}
if {[regexp {\S} $problems]} {
  error "check_setup found problems in mode $mode"
}
puts "Mode $mode: constraints match the design and constrain every endpoint"
