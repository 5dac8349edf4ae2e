# Worst routed setup paths by start point
source flow/common.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/eco.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/eco.spef"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/worst_paths.rpt"}]
set starts 20
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "worst paths: $file does not exist"
  }
}

# Time the routed database at SS with its extracted wires
read_views slow
read_db $database
set ::clock_tree_built 1
read_constraints $mode
read_spef $spef
puts "worst paths: $database with $spef, $mode mode at SS"

# Take the worst path to every failing endpoint, or to the worst endpoints when few fail
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
if {[llength $ends] < $starts} {
  set ends [find_timing_paths -path_delay max -group_path_count $starts -endpoint_path_count 1]
}
if {![llength $ends]} {
  error "worst paths: no setup path found"
}

# Group the paths by start point. The path's pins run from the endpoint back through the launching clock,
# and its levels are the cells between the start point and the endpoint.
set groups {}
foreach end $ends {
  set first [get_property $end startpoint]
  set start_pin [get_full_name $first]
  set levels 0
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start_pin} break
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr levels
    }
  }
  set start $start_pin
  if {![$first is_top_level_port]} {
    set start [get_full_name [$first instance]]
    if {[get_property $first is_register_clock]} {
      incr levels -1
    }
  }
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $groups $start]} {
    dict set groups $start [list 0 $slack $levels [get_full_name [$end pin]]]
  }
  lassign [dict get $groups $start] count worst worst_levels worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_levels $levels
    set worst_end [get_full_name [$end pin]]
  }
  dict set groups $start [list [expr {$count + 1}] $worst $worst_levels $worst_end]
}

# List the start points with the worst slack first
set rows {}
dict for {start values} $groups {
  lappend rows [list $start {*}$values]
}
set rows [lsort -real -index 2 $rows]
set out [open $report w]
set line [format "%d setup endpoints from %d start points, %s mode at SS, from %s" [llength $ends] [dict size $groups] \
  $mode [file tail $database]]
puts $out $line
puts $out [format "%-48s %9s %10s %6s  %s" "Start point" Endpoints "Slack (ps)" Levels "Worst endpoint"]
foreach row [lrange $rows 0 [expr {$starts - 1}]] {
  lassign $row start count worst levels end
  puts $out [format "%-48s %9d %10.1f %6d  %s" $start $count $worst $levels $end]
}
close $out
puts -nonewline [read [set in [open $report]]]
close $in
