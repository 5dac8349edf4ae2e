# Worst setup and hold slack at the memories' inputs of a final layout, in one mode at one corner.
# FLOW: folder with final.v; SPEF: parasitics of that corner; CORNER: SS or FF; MODE: func or capture. In shift
# OpenSTA finds no path into the memories' inputs, so that mode is not timed here.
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
