# The ECO's margin repair on names with bus brackets. The timer names a cell res_data[0]_reg where the
# database keeps res_data\[0\]_reg, so a lookup of the timer's name by the database's rule finds nothing.
#
# On the placed database with placement parasitics, at the slow corner:
#   1. margin_drivers at a 50% margin returns cells that all resolve in the
#      database, bracketed names among them;
#   2. repair_to_margin, given bracketed register names and one plain cell as its drivers, moves each to the
#      next faster flavour, as the timer and the database both show;
#   3. a port net (plain brackets in the database), an inner net and a cell (escaped brackets) are found by
#      their names with the escapes kept and dropped, as the DEF files of the restore and route steps give them.
# Run by make eco1-margin-test. With ECO1_TCL set, the test sources that copy of the ECO script instead (to
# see it fail on a broken one).
set failures 0
proc fail {message} {
  puts "MARGIN TEST FAIL: $message"
  incr ::failures
}

file mkdir $::env(BUILD_DIR)
set script [expr {[info exists ::env(ECO1_TCL)] ? $::env(ECO1_TCL) : "flow/eco1.tcl"}]
set ::env(ECO_STEP) none
source $script
open_routed $::env(PLACE_DB) [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set_parasitics
estimate_parasitics -placement

# 1. Every driver that the margin search names is found in the database
set drivers [margin_drivers 50 50]
set bracketed 0
foreach name $drivers {
  if {[catch {inst_named $name} inst]} {
    fail "margin driver $name: $inst"
    continue
  }
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [[sta::sta_to_db_inst $cell] getName] ne [$inst getName]} {
    fail "margin driver $name is [$inst getName] in the database, not the timer's cell"
  }
  if {[string first {[} $name] >= 0} {
    incr bracketed
  }
}
puts "margin drivers at 50%: [llength $drivers], $bracketed with bus brackets"
if {[llength $drivers] == 0 || $bracketed == 0} {
  fail "the margin search named no bracketed driver, so the test shows nothing"
}

# 2. The repair itself on bracketed names: the search is replaced by a fixed list for the first pass
set registers {}
foreach cell [get_cells {res_data[*]_reg}] {
  if {![string match *_SL [get_property $cell ref_name]] && [llength $registers] < 4} {
    lappend registers [get_full_name $cell]
  }
}
set plain {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string first {[} $name] < 0 && [regexp {^(INV|BUF|NAND2|NOR2)x\d+_ASAP7_75t_R$} $master]} {
    set plain $name
    break
  }
}
set chosen [concat $registers [list $plain]]
if {[llength $registers] != 4 || $plain eq ""} {
  fail "could not choose four res_data registers and one plain cell ($chosen)"
}
set before {}
foreach name $chosen {
  dict set before $name [get_property [get_cells $name] ref_name]
}
set calls 0
proc margin_drivers {slew_margin cap_margin} {
  incr ::calls
  expr {$::calls == 1 ? $::chosen : {}}
}
set build [file normalize $::env(BUILD_DIR)]
set step margin-test
if {[catch {repair_to_margin 0 0} message]} {
  fail "repair_to_margin stopped: $message"
}
foreach name $chosen {
  set old [dict get $before $name]
  regexp {^(.*)_([^_]+)$} $old -> base flavour
  set faster [lindex {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}]]
  set expected [expr {$faster eq "" ? $old : "${base}_$faster"}]
  set timer [get_property [get_cells $name] ref_name]
  set database [[[inst_named $name] getMaster] getName]
  if {$timer ne $expected || $database ne $expected} {
    fail "$name was $old, expected $expected, timer has $timer, database has $database"
  } else {
    puts "repaired $name: $old -> $expected"
  }
}

# 3. Names as the restore and route steps read them from DEF files (escapes dropped, or kept): a port net,
# whose database name has plain brackets, and an inner net and a cell, whose database names escape them
set port_net ""
foreach bterm [$::block getBTerms] {
  if {[string first {[} [$bterm getName]] >= 0 && [$bterm getNet] ne "NULL"} {
    set port_net [$bterm getNet]
    break
  }
}
set inner_net ""
foreach net [$::block getNets] {
  if {[string first "\\\[" [$net getName]] >= 0} {
    set inner_net $net
    break
  }
}
set cell [inst_named [lindex $registers 0]]
if {$port_net eq "" || $inner_net eq ""} {
  fail "no port net or inner net with brackets in the placed database"
} else {
  foreach {kind object} [list net $port_net net $inner_net inst $cell] {
    set name [$object getName]
    foreach form [list $name [string map {\\ {}} $name]] {
      if {[catch {${kind}_named $form} found] || $found ne $object} {
        fail "${kind}_named $form does not give $kind $name"
      } else {
        puts "found $kind $name as $form"
      }
    }
  }
}

if {$failures} {
  puts "MARGIN TEST FAIL: $failures failures"
  exit 1
}
puts "MARGIN TEST PASS"
