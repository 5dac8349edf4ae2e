# Worst setup and hold slack at the memories' inputs of a final layout, in one mode at one corner.
# FLOW: folder with final.v; SPEF: parasitics of that corner; CORNER: SS or FF; MODE: func, capture or shift.
# CHECK_DERATE=1.0 times the memories' checks without the constraints' 10% derate, to show what it takes.
set corner $::env(CORNER)
set libs [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLOW)/final.v
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

set label [expr {[info exists ::env(CHECK_DERATE)] ? "check derate $::env(CHECK_DERATE)" : "constraints"}]
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and every register that drives a memory
# input is behind a gate. In shift, hold the scan flops' SE pins at 1 instead of the port, as the flow's mode
# check does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ $::env(SCAN_FLOP_PATTERN)"] -filter "lib_pin_name == SE"]
  set_input_delay 0 -clock clk [get_ports scan_en]
}
if {[info exists ::env(CHECK_DERATE)]} {
  foreach memory {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_check $::env(CHECK_DERATE) [get_lib_cells */$memory]
    set_timing_derate -late -cell_check $::env(CHECK_DERATE) [get_lib_cells */$memory]
  }
}
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories] != 12} {
  error "found [llength $memories] memories, not 12"
}
set inputs [get_pins -of_objects $memories -filter "direction == input"]
foreach check {max min} {
  set paths [find_timing_paths -to $inputs -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    error "no $check path to the memories' inputs in $mode"
  }
  set path [lindex $paths 0]
  puts [format "memory inputs: %s %-7s %-5s slack %6.1f ps at %s (%s)" $corner $mode \
    [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] $label]
}
