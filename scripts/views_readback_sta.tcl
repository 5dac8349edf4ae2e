# View read-back in OpenSTA

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set out $::env(READBACK_DIR)
set mode $::env(MODE)
set tag $::env(TAG)
set tolerance $::env(TOLERANCE_PS)
set libs [expr {$tag eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set label "$mode $tag"
set failures 0

proc say {message} {
  puts "readback $::label: $message"
  flush stdout
}

# Compare a slack with the sign-off's
proc compare {what measured reference} {
  set difference [expr {$measured - $reference}]
  set verdict [expr {abs($difference) <= $::tolerance ? "ok" : "MISMATCH"}]
  say [format "%s %.2f ps, sign-off %.2f ps, difference %+.2f ps (%s, tolerance %s ps)" \
    $what $measured $reference $difference $verdict $::tolerance]
  if {$verdict ne "ok"} {
    incr ::failures
  }
}

# Library, netlist, parasitics and constraints
# The kit's simple-gate libraries put timing groups on some output pins, which OpenSTA warns of and ignores
suppress_msg 1212
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
say "linked $views/$design.v"
read_spef $views/${design}_$tag.spef
say "read $views/${design}_$tag.spef"
read_sdc $views/${design}_${mode}_$tag.sdc
say "read $views/${design}_${mode}_$tag.sdc"

# Every net with a driver and a load must have parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*?)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated listed partial]} {
  error "no unannotated driver count in: [string range $annotation 0 500]"
}
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 0}]
  if {$loads > 0} {
    lappend loaded $name
  }
}
say "$unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partly annotated"
if {[llength $loaded] || $partial > 0} {
  say "MISMATCH: drivers with loads and no parasitics, first: [lrange $loaded 0 4]"
  incr failures
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated registers untimed in
# shift. Hold the scan flops' SE pins instead of the port, so that the clock passes the gates.
if {[sta::pin_case_logic_value [sta::find_pin scan_en]] eq "1"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  say "scan_en held at the scan flops' SE pins, not at the clock gates"
}

# Worst slack against the sign-off's
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
compare "setup" $setup $::env(SIGNOFF_SETUP_PS)
compare "hold" $hold $::env(SIGNOFF_HOLD_PS)

# Worst slack at each interface's inputs and outputs
proc port_slack {direction ports side {digits 1}} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.${digits}f [get_property [lindex $paths 0] slack]]
}
set table [open $out/ports_${mode}_$tag.tsv w]
puts $table "interface\tdirection\tsetup_ps\thold_ps"
foreach prefix {cmd_ ref_ rec_ res_ scan_ rst_n} {
  foreach direction {input output} {
    set ports [get_ports -quiet "$prefix*" -filter "direction == $direction"]
    if {![llength $ports]} continue
    set line [list $prefix $direction [port_slack $direction $ports max] [port_slack $direction $ports min]]
    puts $table [join $line "\t"]
    say "ports $prefix $direction: setup [lindex $line 2] ps, hold [lindex $line 3] ps"
  }
}
close $table

# Slack at every port, and the clock's earliest and latest register, for the timing model at a top
if {$mode in {func shift}} {
  set table [open $out/model_ports_${mode}_$tag.tsv w]
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk"} continue
    puts $table [join [list $name $direction [port_slack $direction $port max 4] [port_slack $direction $port min 4]] "\t"]
    incr count
  }
  if {$mode eq "func"} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {get_property $pin arrival_min_rise}]]
    puts $table [join [list clk clock [format %.4f $latest] [format %.4f $earliest]] "\t"]
    say [format "clock at %d registers from the source: %.2f ps latest, %.2f ps earliest" [llength $registers] $latest $earliest]
  }
  close $table
  say "wrote the slack at $count ports to $out/model_ports_${mode}_$tag.tsv"
}

say [expr {$failures ? "$failures mismatches" : "matches the sign-off"}]
exit [expr {$failures > 0}]
