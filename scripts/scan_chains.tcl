# Scan chain tracer

lassign $argv netlist include broken
set chains 16
set errors 0

proc fail {message} {
  puts "  error: $message"
  incr ::errors
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Read the netlist as statements
set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# Index the drivers of every net
set output_pins {Y Q QN GCLK H L CON SN}
set scan_flops {}
set index -1
foreach statement $statements {
  incr index
  set statement [string trim $statement]
  if {[regexp {^input\s+\[(\d+):(\d+)\]\s*(\S+)$} $statement -> high low name]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend drivers($name\[$bit\]) [list port $name\[$bit\]]
    }
  } elseif {[regexp {^input\s+(\S.*)$} $statement -> name]} {
    set name [net_name $name]
    lappend drivers($name) [list port $name]
  } elseif {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> left right]} {
    lappend drivers([net_name $left]) [list assign [net_name $right]]
  } elseif {[regexp {^(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst body]} {
    set inst [net_name $inst]
    set cell_master($inst) $master
    set cell_statement($inst) $index
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)} $body] {
      set net [net_name $net]
      dict set cell_pins($inst) $pin $net
      if {$pin in $output_pins} {
        lappend drivers($net) [list cell $inst $pin]
      }
    }
    if {[string match SDFH* $master]} {
      lappend scan_flops $inst
    }
  }
}

# Walk back from a driver to the chain's start through buffers, inverters and scan flops.
# Where a net has several drivers, the problem is recorded and the walk goes on along the driver that reaches the
# chain's scan input, so that the chain's length is still known.
proc walk {chain driver visited} {
  set length 0
  set inverters 0
  set flops {}
  set problems {}
  while 1 {
    lassign $driver kind inst pin
    if {$kind eq "port"} {
      if {$inst ne "scan_in\[$chain\]"} {
        lappend problems "starts at input port $inst"
      }
      break
    }

    # Step to the net behind this driver
    if {$kind eq "assign"} {
      set net $inst
    } else {
      set master $::cell_master($inst)
      if {[string match SDFH* $master] && $pin eq "QN"} {
        if {[dict exists $visited $inst]} {
          lappend problems "loops back to flop $inst"
          break
        }
        dict set visited $inst 1
        incr length
        lappend flops $inst
        set net [dict get $::cell_pins($inst) SI]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set net [dict get $::cell_pins($inst) A]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        incr inverters
        set net [dict get $::cell_pins($inst) A]
      } else {
        lappend problems "reaches $master $inst"
        break
      }
    }

    # Pick the driver of that net
    if {![info exists ::drivers($net)]} {
      lappend problems "net $net has no driver"
      break
    }
    if {[llength $::drivers($net)] == 1} {
      set driver [lindex $::drivers($net) 0]
      continue
    }
    set names {}
    foreach other $::drivers($net) {
      lassign $other other_kind other_name
      lappend names [dict get {cell "" assign "assign from " port "port "} $other_kind]$other_name
    }
    lappend problems "net $net has [llength $names] drivers ([join $names {, }])"
    set best {}
    foreach other $::drivers($net) {
      set result [walk $chain $other $visited]
      if {$best eq "" || [llength [lindex $result 3]] < [llength [lindex $best 3]]} {
        set best $result
      }
    }
    lassign $best more_length more_inverters more_flops more_problems
    incr length $more_length
    incr inverters $more_inverters
    lappend flops {*}$more_flops
    lappend problems {*}$more_problems
    break
  }
  return [list $length $inverters $flops $problems]
}

# Trace every chain from its output port
set total_inverters 0
set lengths {}
set inversions {}
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port "scan_out\[$chain\]"
  if {![info exists drivers($port)]} {
    fail "chain $chain: port $port has no driver"
    set result {0 0 {} {}}
  } else {
    set result [walk $chain [list assign $port] {}]
  }
  lassign $result length inverters flops problems
  foreach problem $problems {
    fail "chain $chain: $problem"
  }
  set shared {}
  foreach inst $flops {
    if {[info exists on_chain($inst)]} {
      lappend shared $inst
    }
    set on_chain($inst) $chain
  }
  if {[llength $shared] > 0} {
    fail "chain $chain: [llength $shared] flops also on an earlier chain, first [lindex $shared 0]"
  }
  lappend lengths $length
  lappend inversions [expr {($length + $inverters) % 2}]
  lappend order [lreverse $flops]
  incr total_inverters $inverters
}

# Check that every scan flop sits on a chain
set loose {}
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} {
    lappend loose $inst
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] scan flops on no chain, first [lindex $loose 0]"
}
puts "scan chains: [array size on_chain] of [llength $scan_flops] scan flops on $chains chains,\
  $total_inverters inverters between them, $errors errors"

# Write the chain table for the testbench
set file [open $include w]
puts $file "// Generated by scripts/scan_chains.tcl from $netlist"
puts $file "localparam int LONGEST = [tcl::mathfunc::max 0 {*}$lengths];"
puts $file "localparam bit \[$chains*32-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $file "localparam bit \[$chains-1:0\] INVERTS = $chains'b[join [lreverse $inversions] {}];"
close $file

# Reconnect the middle flop of chain 5 to the matching link of chain 6 when asked for a broken copy.
# The flops ahead of it on chain 5 then drive nothing, and chain 5 carries chain 6's data from there on.
if {$broken ne ""} {
  set position [expr {[llength [lindex $order 5]] / 2}]
  set victim [lindex $order 5 $position]
  set donor [lindex $order 6 $position]
  if {$victim eq "" || $donor eq ""} {
    fail "chains 5 and 6 are not traced, so no broken copy is written"
    exit 1
  }
  set wrong_net [dict get $cell_pins($donor) SI]
  if {![regexp {^\w+$} $wrong_net]} {
    set wrong_net "\\$wrong_net "
  }
  set statement [lindex $statements $cell_statement($victim)]
  regexp -indices {\.SI\(\s*(\\\S+|[^\s()]+)\s*\)} $statement link
  lset statements $cell_statement($victim) [string replace $statement {*}$link ".SI($wrong_net)"]
  set file [open $broken w]
  puts -nonewline $file [join $statements ";"]
  close $file
  puts "scan chains: wrote $broken with the SI of $victim on [string trim $wrong_net]"
}

exit [expr {$errors > 0}]
