# Standalone constraints

# The project's constraints count port budgets from the registers' mean clock arrival, through a procedure of the
# sign-off installation. This writes each mode's constraints with those budgets as plain numbers for one corner.
# Source it in a session that holds the routed design and its parasitics, after the functional mode's constraints
# were read with ::clock_tree_built set, so that the reference register is the one that the sign-off timing uses.

# Find the reference register and its clock arrival at this corner
proc reference_arrival {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "at_mean_arrival gave no reference register for $clock: is the clock tree built and propagated?"
  }
  set pin [lindex $words [expr {$index + 1}]]
  return [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Read a constraint file with the files that it sources from its own folder
proc constraint_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set included [file join [file dirname $path] $name]
      set inner [constraint_lines $included]
      lappend result "" "[lindex $inner 0] (from $included)" {*}[lrange $inner 1 end] ""
    } else {
      lappend result $line
    }
  }
  return $result
}

# Find the edge that the constraints' driver gives at a clock port, in ps
proc clock_pin_edge {port side} {
  set pin [get_ports $port]
  return [list $port [get_property $pin slew_${side}_rise] [get_property $pin slew_${side}_fall]]
}

# Write one mode's constraints with the budgets resolved at this corner.
# With model set, the driving cells and input transitions are left out, because the timing model would count the
# clock's driver into every arc and the top times its own drivers. A clock edge, if given, is then kept at the
# clock port as a bare transition, so that the tree below it runs on the driver's edge as in the block's timing.
proc write_standalone_sdc {mode tag reference database output {model 0} {clock_edge {}}} {
  set source constraints/$mode.sdc
  lassign $reference register late early
  set lines {}
  set resolved 0
  set dropped 0
  foreach line [constraint_lines $source] {

    # Drop the sign-off procedure and the reference that it gives
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      lappend lines [format "# %s reaches the reference register %s at %.2f ps late and %.2f ps early at %s." \
        $clock $register $late $early $tag]
      lappend lines "# Each budget below is counted from there: an input's or output's late arrival from the late one,"
      lappend lines "# its early arrival from the early one."
      continue
    }

    # Budgets against the mean arrival
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-\d.]+)\s+(.*)$} $line \
          -> indent command variable side budget targets]} {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend lines [format "%s%s -clock %s %s %.2f %s" $indent $command $clock $side $delay $targets]
      incr resolved
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|^\s*source\s} $line]} {
      error "$source: no rule to resolve the line '$line'"
    }

    # Leave drivers and input slews out of the model's constraints
    if {$model && [regexp {^\s*(set_driving_cell|set_input_transition)\s} $line]} {
      regexp {\-lib_cell\s+(\S+)} $line -> driver
      incr dropped
      continue
    }

    lappend lines $line

    # Time the built tree
    if {[regexp {^\s*create_clock\s.*-name\s+(\w+)} $line -> name]} {
      lappend lines "set_propagated_clock \[get_clocks $name\]"
    }
  }
  if {$model && ![info exists driver]} {
    error "$source: no set_driving_cell line to leave out of the model's constraints"
  }

  # Give the model's clock port the driver's edge, without its delay
  if {$model && [llength $clock_edge]} {
    lassign $clock_edge port rise fall
    set clock_line [lsearch -regexp $lines {^set_propagated_clock}]
    if {$clock_line < 0} {
      error "$source: no clock for the model's clock edge"
    }
    set lines [linsert $lines [expr {$clock_line + 1}] \
      [format "# %s keeps the edge of %s at %s but not its delay, which the top adds" $port $driver $tag] \
      [format "set_input_transition -rise %.2f \[get_ports %s\]" $rise $port] \
      [format "set_input_transition -fall %.2f \[get_ports %s\]" $fall $port]]
  }

  # Title and origin
  set purpose [expr {!$model ? "standalone constraints" : [llength $clock_edge] ?
    "timing model constraints, without driving cells, with the driver's edge at the clock" :
    "timing model constraints, without driving cells or input transitions"}]
  set file [open $output w]
  puts $file "# Agartala-TMR $mode mode, $tag corner, $purpose"
  puts $file "# Generated by scripts/standalone_sdc.tcl from $source and the clock tree of $database; do not edit"
  puts $file "# Times in ps, capacitance in fF"
  set text [join [lrange $lines 1 end] "\n"]
  regsub -all {\n{3,}} $text "\n\n" text
  puts $file $text
  close $file
  set note ""
  if {$model} {
    append note ", $dropped driving cell and input transition lines left out"
  }
  if {$model && [llength $clock_edge]} {
    append note [format ", %s edge at %s %.2f ps rising and %.2f ps falling" $driver $port $rise $fall]
  }
  puts [format "standalone sdc: wrote %s (%d budgets resolved%s)" $output $resolved $note]
}
