# Slack of the tag's port paths
set corner $::env(CORNER)
set flow $::env(FLOW)
set views $::env(VIEWS)

# Read the final netlist and its parasitics at one corner, with the standalone functional constraints
set libs [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $flow/final.v
link_design $::env(DESIGN_NAME)
read_spef $flow/final.spef
read_sdc $views/$::env(DESIGN_NAME)_func_$corner.sdc

# Report the worst setup and hold slack of each tag field at the command and result ports
foreach {label direction bits} {
  "cmd_data 51:48" from {48 51}
  "cmd_data 59:52" from {52 59}
  "res_data 55:52" to {52 55}
  "res_data 63:56" to {56 63}
} {
  set port [lindex $label 0]
  set ports {}
  for {set bit [lindex $bits 0]} {$bit <= [lindex $bits 1]} {incr bit} {
    lappend ports $port\[$bit\]
  }
  foreach check {max min} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
      error "no $check path $direction $label"
    }
    puts [format "port paths: %s %s %-5s slack %6.1f ps" $corner $label [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property [lindex $paths 0] slack]]
  }
}
