# SLVT share of the standard cells
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "build/flow/final.odb"}]
set limit_pct 35
set counts [dict create L 0 R 0 SL 0]
set excluded [dict create macro 0 tap 0 filler 0 decap 0]
set unknown {}

proc fail {message} {
  puts "slvt share: $message"
  puts "SLVT FAIL"
  exit 1
}

# Sort one cell by its master's name
proc count_cell {master} {
  if {[regexp {^TAPCELL} $master]} {
    dict incr ::excluded tap
  } elseif {[regexp {^FILLER} $master]} {
    dict incr ::excluded filler
  } elseif {[regexp {^DECAP} $master]} {
    dict incr ::excluded decap
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr ::counts $vt
  } else {
    lappend ::unknown $master
  }
}

if {![file exists $design_file]} {
  fail "$design_file not found"
}
puts "slvt share: counting cells in $design_file"

# Read the instances of a database, or the cell lines of a netlist
if {[string match *.odb $design_file]} {
  if {[catch {read_db $design_file} message]} {
    fail "cannot read $design_file: $message"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr excluded macro
    } else {
      count_cell [$master getName]
    }
  }
} else {
  set json [open [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]]
  regexp {"macros":\s*\[([^\]]*)\]} [read $json] -> macro_list
  close $json
  set macro_names [regexp -all -inline {[^\s",]+} $macro_list]
  set netlist [open $design_file]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(} $line -> master]} {
      continue
    }
    if {$master eq "module"} {
      continue
    }
    if {$master in $macro_names} {
      dict incr excluded macro
    } else {
      count_cell $master
    }
  }
  close $netlist
}

# Judge the share
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known Vt flavour, such as [lindex $unknown 0]"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  fail "no standard cells found"
}
dict for {kind count} $excluded {
  puts [format "slvt share: %-6s %6d left out" $kind $count]
}
foreach vt {L R SL} {
  set count [dict get $counts $vt]
  puts [format "slvt share: %-6s %6d cells, %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt share: %.1f%% of %d standard cells are SLVT, limit %d%%" $share $total $limit_pct]
if {$share <= $limit_pct} {
  puts "SLVT PASS"
} else {
  puts "SLVT FAIL"
  exit 1
}
