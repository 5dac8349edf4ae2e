# Standard-cell power of one bench run
source flow/common.tcl

# Load the database at the slow corner
puts "idle power: database $::env(DATABASE) at SS"
read_views slow
read_db $::env(DATABASE)
read_constraints func

# Read parasitics, or estimate them
if {$::env(SPEF) ne ""} {
  puts "idle power: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "idle power: parasitics estimated from placement"
  set_parasitics
  estimate_parasitics -placement
}

# Split the standard cells from the macros, taps and fillers
set cells {}
set macros 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
  } else {
    lappend cells [sta::find_instance [$inst getName]]
  }
}
puts "idle power: [llength $cells] standard cells; $macros macros, $physical taps and fillers left out"

# Annotate the activity of one bench run
set run $::env(RUN)
puts "idle power: $run activity from $::env(ACTIVITY)"
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
tee -quiet -variable annotation {report_activity_annotation -report_unannotated}

# Count the annotated pins, and list the others, since the summary's own count of them can wrap around
regexp -line {^saif\s+(\d+)$} $annotation -> annotated
set listed [string range $annotation [string first "Unannotated pins:" $annotation] end]
set unannotated [regexp -all -line {^ \S+$} $listed]
if {![info exists annotated]} {
  set annotated 0
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  error "no pins counted"
}
set coverage [expr {100.0 * $annotated / $pins}]
puts [format "pins with %s activity: %d of %d (%.1f%%)" $run $annotated $pins $coverage]
if {$coverage < 95.0} {
  error "the $run activity annotates too few pins"
}

# Sum the standard-cell power
set sums {0.0 0.0 0.0 0.0}
set scene [sta::cmd_scene]
foreach cell $cells {
  set sums [lmap sum $sums part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
}
lassign [lmap sum $sums {expr {$sum * 1e3}}] internal switching leakage total
puts [format "power of %s: %.4f mW (internal %.3f, switching %.3f, leakage %.3f)" $run $total $internal $switching \
        $leakage]
