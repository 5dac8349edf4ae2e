idle-clock-1: does the idle power check count the ungated clock tree?
=====================================================================

The activity files that the idle power check writes from its gate-level simulations give the clock port and
every net of the ungated clock tree no toggles (signoff-5's ``idle.saif``)::

   (clk (T0 3540610) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))
   (clknet_0_clk (T0 3752794) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))      [workload.saif]
   (clk_sad (T0 2010275) (T1 1742519) (TZ 0) (TX 0) (TB 0) (TC 8278))  [workload.saif, below a gate]

The power report and the README had taken this to mean that the check leaves the ungated tree out of both the
idle and the workload figure (0.59 mW by the command's per-instance power, idle 7.4% rather than 5.8%). That
was reasoned from the activity file, not measured. Two probes measured it on signoff-5's database
(``final.odb``, the func constraints, views at SS), in OpenROAD at 2 threads, from a checkout whose ``build``
folder held signoff-5's build.

The first reads the power of the port buffer, the root buffer and the first delay buffer with no activity file,
with signoff-5's idle activity, and with every pin of those cells set to two transitions a cycle, without
parasitics::

   source flow/common.tcl
   read_views slow
   read_db build/flow/final.odb
   read_constraints func
   set scene [sta::cmd_scene]
   set block [ord::get_db_block]
   set insts {}
   foreach iterm [[$block findNet clk] getITerms] { lappend insts [[$iterm getInst] getName] }
   set n2 [[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm Y]
   foreach iterm [[$n2 getNet] getITerms] { lappend insts [[$iterm getInst] getName] }
   set insts [lrange $insts 0 8]
   proc show {tag} {
     global insts scene
     set s 0.0
     foreach i $insts { set p [sta::instance_power [sta::find_instance $i] $scene]; set s [expr {$s + [lindex $p 3]}] }
     puts [format "%s: %d insts total %.6f mW" $tag [llength $insts] [expr {$s*1e3}]]
   }
   puts $insts
   show none
   read_saif -scope power_trace/bench/dut/netlist build/power/idle.saif
   show saif
   foreach i $insts { foreach p [get_pins $i/*] { lappend pins $p } }
   set_power_activity -pins $pins -activity 2 -duty 0.5
   show set
   report_power -instances [get_cells $insts]

::

   clk_port_buffer clk_port_buffer clkbuf_0_clk delaybuf_11_clk
   none: 4 insts total 0.046057 mW
   Annotated 269332 pin activities.
   saif: 4 insts total 0.046057 mW
   set: 4 insts total 0.046057 mW

(The port buffer is listed twice since it has two pins on the clock net; the sum counts it twice in all three
lines.) The three figures agree: OpenSTA gives a pin in the clock network the clock's own activity and does not
use the activity file's zeros there.

The second walks the ungated network from the clock port through buffers and inverters, stopping at clock
gates, registers and macros, and sums the standard cells' power in the idle run with the extracted parasitics::

   source flow/common.tcl
   read_views slow
   read_db build/flow/final.odb
   read_constraints func
   read_spef build/flow/final.spef
   set scene [sta::cmd_scene]
   set block [ord::get_db_block]
   read_saif -scope power_trace/bench/dut/netlist build/power/idle.saif
   set nets [list [$block findNet clk]]; set walked {}; set insts {}
   while {[llength $nets]} {
     set nets [lassign $nets net]
     if {[dict exists $walked [$net getName]]} continue
     dict set walked [$net getName] 1
     foreach iterm [$net getITerms] {
       if {[$iterm isOutputSignal]} continue
       set inst [$iterm getInst]
       set cell [[sta::find_instance [$inst getName]] liberty_cell]
       if {![[$inst getMaster] isBlock]} {dict set insts [$inst getName] [$cell name]}
       if {[$cell is_buffer] || [$cell is_inverter]} {
         foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend nets [$o getNet] } }
       }
     }
   }
   set s {0 0 0 0}
   foreach i [dict keys $insts] { set s [lmap a $s b [sta::instance_power [sta::find_instance $i] $scene] {expr {$a+$b}}] }
   puts "ungated instances [dict size $insts]: [lmap a $s {format %.4f [expr {$a*1e3}]}] mW (int sw leak total)"
   set k [lsearch -inline [dict keys $insts] *band_ready*]
   foreach i [lrange [dict keys $insts] 0 400] { if {[string match ICG* [dict get $insts $i]] || [string match *DFF* [dict get $insts $i]] || [string match *SDF* [dict get $insts $i]]} { puts "$i [dict get $insts $i] [lmap a [sta::instance_power [sta::find_instance $i] $scene] {format %.5f [expr {$a*1e3}]}]" } }

::

   Annotated 269332 pin activities.
   ungated instances 69: 0.3123 0.2956 0.0021 0.6100 mW (int sw leak total)
   u_gate_sad.u_cell ICGx1_ASAP7_75t_R 0.00037 0.00000 0.00000 0.00038
   u_reset_sync.sample_reg DFFHQNx1_ASAP7_75t_L 0.00120 0.00000 0.00002 0.00122
   enable_front_end0_reg SDFHx1_ASAP7_75t_L 0.00125 0.00000 0.00002 0.00127
   (the other clock gates and enable registers alike)

The 69 cells of the ungated network draw 0.61 mW in the idle run, which is inside the check's idle figure of
1.95 mW; each ungated register's clock pin draws 1.2 uW, which it would not at zero activity. A change to the
check that set the ungated network's pins to two transitions a cycle after reading the activity was tried on
signoff-5's database and activity files: idle and workload power came out the same to 0.1 uW (1.9471 and
33.7711 mW, 5.8%), and the change was dropped.

Decision: the idle check counts the ungated tree; the open item is withdrawn, and the power report and README
say so. The check is unchanged.
