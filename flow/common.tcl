# Flow procedures

set build $::env(BUILD_DIR)
set stage_start [clock milliseconds]
set_thread_count $::env(THREADS)

# Read the kit's and the macros' views at one corner
proc read_views {corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Open a stage's database with the views at one corner
proc load_stage {stage corner} {
  read_views $corner
  read_db $::build/$stage.odb
}

# Read a mode's constraints, and stop on a name that matches nothing
proc read_constraints {mode} {
  tee -variable messages [list read_sdc constraints/$mode.sdc]
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $messages]
  if {[llength $unmatched]} {
    error "constraints/$mode.sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

# Set wire parasitics for estimates
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
}

# Save the stage and report its run time and peak memory
proc finish_stage {stage} {
  write_db $::build/$stage.odb
  write_verilog $::build/$stage.v
  set status [read [open /proc/self/status]]
  regexp {VmHWM:\s+(\d+)} $status -> peak_kb
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set line [format "%s: %.0f s, peak memory %.2f GB, %d threads" $stage $seconds [expr {$peak_kb / 1048576.0}] $::env(THREADS)]
  puts $line
  set runtimes [open $::build/runtimes.txt a]
  puts $runtimes $line
  close $runtimes
}
