# Synthesis
yosys -import
package require json

set start [clock milliseconds]
set top $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]

# Cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Elaborate the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach macro $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# Map the unpacked arrays to flops before generic synthesis. Its memory passes would otherwise repack
# them, and a flop would then carry the name of another bit of its register.
yosys proc
memory_collect
memory_map

# Keep the RTL's copies of high-fanout selects, registers named *_copy, which generic synthesis would merge
setattr -set keep 1 w:*_copy {%ci1:+$dff[Q]} c:* %i

# Generic synthesis, flattened
synth -top $top -flatten -noabc
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Refuse latches, which only the clock gate cell may hold
select -assert-none t:*DLATCH* t:*SR_*

# Map flops to the plain flop with a scan twin
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use_args
opt

# Map logic for delay over three threshold voltages
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script [file dirname [info script]]/abc_delay.script -D $::env(SYNTH_PERIOD_PS) \
  {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr
opt_clean -purge

# Tie constants and buffer feed-throughs
setundef -zero
hilomap -singleton -hicell {*}$::env(SYNTH_TIE_HIGH) -locell {*}$::env(SYNTH_TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

# Check the mapping
check -assert -mapped
select -assert-none t:*DFFHQx4*
tee -q -o $build/synth_stat.txt stat {*}$liberty_args

# Count cells by class and threshold voltage
set counts {}
set total 0
foreach line [split [read [open $build/synth_stat.txt]] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL))$} $line -> count cell vt]} continue
  switch -glob $cell {
    DFF* - SDF* { set class flop }
    ICG* { set class clock_gate }
    BUF* - INV* - HB* { set class buffer }
    TIE* { set class tie }
    default { set class logic }
  }
  dict incr counts $class,$vt $count
  dict incr counts all,$vt $count
  incr total $count
}
set report [open $build/synth_cells.txt w]
puts $report [format "%-12s %8s %8s %8s %8s" class LVT RVT SLVT total]
foreach class {flop clock_gate buffer tie logic all} {
  set row {}
  set sum 0
  foreach vt {L R SL} {
    set count [expr {[dict exists $counts $class,$vt] ? [dict get $counts $class,$vt] : 0}]
    lappend row $count
    incr sum $count
  }
  puts $report [format "%-12s %8d %8d %8d %8d" $class {*}$row $sum]
}
set slvt_pct [expr {100.0 * [dict get $counts all,SL] / $total}]
puts $report [format "SLVT share %.1f%% of %d cells (limit %s%%)" $slvt_pct $total $::env(SLVT_MAX_PCT)]
close $report
log [read [open $build/synth_cells.txt]]

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Run time and peak memory; ABC runs single-threaded in a process of its own
regexp {VmHWM:\s+(\d+)} [read [open /proc/self/status]] -> peak_kb
set line [format "synth: %.0f s, peak memory %.2f GB without ABC, 1 thread" [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
log $line
set runtimes [open $build/runtimes.txt a]
puts $runtimes $line
close $runtimes
