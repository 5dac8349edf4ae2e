# ECO 1's detailed route of the listed nets, in a session of its own (run by flow/eco1.tcl's route step)
#
# The design comes from a DEF in which every other net is special (scripts/hold_nets.py hold), so the router
# routes the listed nets alone around fixed shapes, and its passes over the die find nothing else to do. Its
# guides are those that the edit step's incremental global route left in the database. A session that read
# the database itself would carry the held nets' regular wires as well, so it starts from the LEF files.
#
# With ECO1_CHECK_DB set, the session instead runs the router's design rule check on that database inside
# each box of ECO1_CHECK_BOXES (a list of x1 y1 x2 y2 in database units) and writes the markers of all of them
# to ECO1_CHECK_REPORT. Held against held shapes, the router neither
# reports nor mends a rule between two fixed shapes, nor the corner spacing to a special wire, so the route step
# checks each result with every net regular again.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(ECO1_CHECK_DB)]} {
  read_db $::env(ECO1_CHECK_DB)
  set_thread_count $::env(THREADS)
  set report [open $::env(ECO1_CHECK_REPORT).part w]
  set index 0
  foreach box $::env(ECO1_CHECK_BOXES) {
    set part $::env(ECO1_CHECK_REPORT).[incr index]
    file delete $part
    drt::check_drc -box $box -output_file $part
    if {[file exists $part]} {
      set in [open $part]
      puts -nonewline $report [read $in]
      close $in
      file delete $part
    }
  }
  close $report
  file rename -force $::env(ECO1_CHECK_REPORT).part $::env(ECO1_CHECK_REPORT)
  exit
}
set dir $::env(ECO1_ROUTE_DIR)
read_def $dir/held.def
read_guides $dir/guides.txt
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
file delete $dir/violations.rpt
detailed_route -via_in_pin_bottom_layer M2 -via_in_pin_top_layer $::env(MAX_SIGNAL_LAYER) \
  -droute_end_iter $::env(ECO1_ROUTE_END_ITERATION) -output_drc $dir/violations.rpt -verbose 1
write_def $dir/routed.def
