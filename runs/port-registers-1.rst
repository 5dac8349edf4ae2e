port-registers-1: the registers on port paths
=============================================

The sign-off's clocks check limits the port skew over the registers on port paths. On signoff-5's database it
counts 467 of them in the functional mode, 466 in capture and 32 in shift, at each of SS, TT and FF. grt-11 and
the README's open items set these against a structural fan-in and fan-out count of 482 and left the difference
untraced. This run names the registers behind each count on signoff-5's final database (``final.odb``), with the
constraints of this checkout (cbc469e).

The command writes its port registers with the timing facts of each mode at SS (``timing/<mode>/SS/audit.tsv``
of its report, lines ``port_register``, one per register clock pin). The functional and capture lists differ in
one register, ``u_reset_sync.synchronized_reg``, which capture leaves out.

Probe
-----

One OpenROAD session for each mode reads the flow's SS views and the database without parasitics, since only
reachability matters, and counts registers three ways. The walk follows the database's nets from every port but
``clk`` through logic cells, forward from inputs and backward from outputs, and stops at the first register,
clock gate or macro, with no constants. The timer's ``get_fanout -endpoints_only`` from every input and
``get_fanin -startpoints_only`` to every output honour the mode's case analysis but no path exception. The third
is the sign-off's own list. Every register that the walk or the timer reaches and the list leaves out is sorted
into a class by the ports that reach it and the pins where they arrive. The probe is run from the repository
with the Makefile's environment, as ``scripts/clock_tree.sh`` runs its sessions, with ``MODE`` set to the mode,
``DATABASE`` to signoff-5's ``final.odb`` and ``SIGNOFF_FACTS`` to the mode's facts in signoff-5's report::

   openroad -no_init -no_splash -exit -threads 2 build/probe2/port_registers.tcl

The probe::

   # Port register probe
   source flow/common.tcl
   set mode $::env(MODE)

   # Load the signed-off database at SS, without parasitics
   read_views slow
   read_db $::env(DATABASE)
   set block [ord::get_db_block]

   proc kind {master} {
     if {[$master isBlock]} { return macro }
     if {[regexp {^ICG} [$master getName]]} { return gate }
     if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} { return register }
     return logic
   }

   proc signal_iterms {inst direction} {
     lmap iterm [$inst getITerms] {
       if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} continue
       set iterm
     }
   }

   # Walk from a port through logic cells to the first register, gate, macro or port
   proc walk {bterm forward} {
     lassign [expr {$forward ? {INPUT OUTPUT} : {OUTPUT INPUT}}] near far
     set found {}
     set waiting [list [$bterm getNet]]
     set seen {}
     while {[llength $waiting]} {
       set waiting [lassign $waiting net]
       if {$net eq "NULL" || [dict exists $seen $net]} continue
       dict set seen $net 1
       foreach iterm [$net getITerms] {
         if {[$iterm getIoType] ne $near} continue
         set inst [$iterm getInst]
         set what [kind [$inst getMaster]]
         if {$what eq "logic"} {
           foreach next [signal_iterms $inst $far] { lappend waiting [$next getNet] }
         } else {
           lappend found [list $what [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]]
         }
       }
       foreach other [$net getBTerms] {
         if {[$other getIoType] eq $far} { lappend found [list port [$other getName] -] }
       }
     }
     return $found
   }

   # Reach registers structurally from every port but the clock
   set registers {}
   foreach inst [$block getInsts] {
     if {[kind [$inst getMaster]] eq "register"} { dict set registers [string map {\\ {}} [$inst getName]] 1 }
   }
   set structural {}
   foreach bterm [$block getBTerms] {
     set port [$bterm getName]
     if {$port eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
     foreach hit [walk $bterm [expr {[$bterm getIoType] eq "INPUT"}]] {
       lassign $hit what name pin
       if {$what eq "port"} { puts "probe: walk reaches port $name from $port" }
       dict lappend structural $name "$port $pin"
       dict incr stops "[$bterm getIoType] $what"
     }
   }
   puts "probe: [dict size $registers] registers, structural stops $stops"

   # Read the mode's constraints with the tree built, as the flow does after the tree stage
   set ::clock_tree_built 1
   read_constraints $mode

   # Reach registers with the timer, which honours the mode's constants
   set timed {}
   foreach port [get_ports *] {
     set name [get_full_name $port]
     set direction [get_property $port direction]
     if {$name eq "clk"} continue
     if {$direction eq "input"} {
       set pins [get_fanout -from $port -flat -endpoints_only]
     } else {
       set pins [get_fanin -to $port -flat -startpoints_only]
     }
     foreach pin $pins {
       if {[$pin is_top_level_port]} { puts "probe: $mode timer reaches port [get_full_name $pin] from $name"; continue }
       dict lappend timed [get_full_name [$pin instance]] "$name [get_property $pin lib_pin_name]"
     }
   }

   # Read the sign-off's port registers of this mode
   set signed {}
   set facts [open $::env(SIGNOFF_FACTS)]
   while {[gets $facts line] >= 0} {
     lassign [split $line \t] key name
     if {$key eq "port_register"} { dict set signed [file dirname $name] 1 }
   }
   close $facts
   if {![dict size $signed]} { error "no port registers in $::env(SIGNOFF_FACTS)" }

   # Sort each register into a class by the ports that reach it
   proc ports_of {reach} { lsort -unique [lmap entry $reach { regsub {\[\d+\]} [lindex $entry 0] {[*]} }] }
   proc functional {ports} { expr {[lsearch -regexp $ports {^(cmd|ref|rec|res)_}] >= 0} }
   set counts {}
   foreach {label set} [list timer $timed structure $structural] {
     set total 0
     set reached_functional 0
     set reached_data 0
     dict for {name reach} $set {
       if {![dict exists $registers $name]} continue
       incr total
       set ports [ports_of $reach]
       if {[functional $ports]} { incr reached_functional }
       if {[llength [lsearch -all -inline -not -regexp $ports {^(scan_en|scan_mode|rst_n)$}]]} { incr reached_data }
       if {[dict exists $signed $name]} continue
       set class "$label [join $ports +] [join [lsort -unique [lmap entry $reach { lindex $entry 1 }]] +]"
       dict incr counts $class
       dict lappend members $class $name
     }
     puts "probe: $mode $label reaches $total registers, $reached_data from every port but scan_en, scan_mode and rst_n, $reached_functional from the functional ports"
   }
   set missing [lmap name [dict keys $signed] { if {[dict exists $timed $name]} continue; set name }]
   puts "probe: $mode sign-off lists [dict size $signed] port registers, [llength $missing] of them not reached by the timer"
   dict for {class count} $counts {
     set names [lsort [dict get $members $class]]
     puts [format "probe: %-64s %5d  %s" $class $count [lindex $names 0]]
     if {$count <= 16} { foreach name $names { puts "probe:   $name" } }
   }

   # Report the paths behind each class
   proc pin {name} { get_pins [string map {[ \\[ ] \\]} $name] }
   report_checks -path_delay max -from [get_ports rst_n] -to [pin u_reset_sync.sample_reg/D] -fields input_pins
   report_checks -path_delay max -from [pin u_reset_sync.synchronized_reg/CLK] -to [get_ports cmd_ready]
   report_checks -path_delay max -to [get_ports {scan_out[10]}]
   report_checks -path_delay max -from [get_ports {scan_in[10]}]
   foreach name {u_sad.history[0][49]_reg/SI u_sad.history[0][49]_reg/SE u_reset_sync.sample_reg/D _091091_/A2 _091091_/B _091091_/Y} {
     puts "probe: $name at [sta::pin_sim_logic_value [pin $name]]"
   }

Each session took about 50 s at 2 threads with a peak of 1.9 GB (``build/probe2/func.log``, ``capture.log`` and
``shift.log``). Given the mode's ``effective.sdc`` in place of its facts, the probe stops with ``no port
registers in``, so an empty list is never read as a count of zero.

Result
------

The functional session::

   probe: 9120 registers, structural stops {INPUT register} 10771 {OUTPUT register} 91 {OUTPUT port} 8 {INPUT port} 8 {INPUT gate} 8
   probe: func timer reaches 482 registers, 481 from every port but scan_en, scan_mode and rst_n, 467 from the functional ports
   probe: func structure reaches 9120 registers, 496 from every port but scan_en, scan_mode and rst_n, 467 from the functional ports
   probe: func sign-off lists 467 port registers, 0 of them not reached by the timer
   probe: timer rst_n D                                                        1  u_reset_sync.sample_reg
   probe: timer scan_out[*] CLK                                               14  pair_first[157]_reg

and the capture session::

   probe: capture timer reaches 480 registers, 480 from every port but scan_en, scan_mode and rst_n, 466 from the functional ports
   probe: capture sign-off lists 466 port registers, 0 of them not reached by the timer
   probe: timer scan_out[*] CLK                                               14  pair_first[157]_reg
   probe: structure cmd_ready+rec_ready+ref_ready+res_valid QN                 1  u_reset_sync.synchronized_reg

The functional ports are those with the prefixes ``cmd_``, ``ref_``, ``rec_`` and ``res_``.

========================================================================  ======  =======
Registers counted on signoff-5's database                                 func    capture
========================================================================  ======  =======
sign-off's list                                                           467     466
timer fan-out and fan-in, every port but ``clk``                          482     480
walk, functional ports                                                    467     467
walk, functional ports and ``scan_in``                                    482     482
walk, every port but ``clk``, ``scan_en``, ``scan_mode`` and ``rst_n``    496     496
walk, every port but ``clk``                                              9,120   9,120
========================================================================  ======  =======

grt-11 does not say how its 482 was counted, and two counts here give it in the functional mode. The timer's
fan-out and fan-in is the sign-off's 467 with 14 chain-last flops and the synchronizer's first flop. The walk
from the functional ports and ``scan_in`` is 467 with 15 chain-first flops. The first fits grt-11's own figures
(a timer count of 468 and 14 registers "on no port path") if grt-10's netlist had the same classes.

Every register that the sign-off lists is reached by the timer, and in the functional mode the list is exactly
the set that the walk reaches from the functional ports. The rest fall into these classes:

=======================================  =====  =======  =================================  ==================================================
Class                                    func   capture  Example                            Why it is off the port paths
=======================================  =====  =======  =================================  ==================================================
Chain's last flop, to ``scan_out`` only  14     14       ``u_sad.history[0][254]_reg``      ``set_false_path -to scan_out*`` in both modes;
                                                         (``scan_out[10]``)                 timed in shift
Synchronizer's first flop                1      1        ``u_reset_sync.sample_reg``        func: D from ``rst_n``, which ``set_max_delay
                                                                                            -ignore_clock_latency`` bounds; capture:
                                                                                            ``rst_n`` held at 1 (walk only)
Synchronizer's second flop               0      1        ``u_reset_sync.synchronized_reg``  capture: ``scan_mode`` and ``rst_n`` at 1 hold the
                                                                                            reset select, and so the ready outputs and
                                                                                            ``res_valid``, at 1
Chain's first flop, at SI only (walk)    15     15       ``u_sad.history[0][49]_reg``       ``scan_in*`` and ``scan_en`` at 0 in both modes;
                                                         (``scan_in[10]``)                  timed in shift
Scan enable or reset select only (walk)  8,623  8,623    ``band_write_address[0]_reg``      SE from ``scan_en`` at 0; D from ``rst_n`` and
                                                                                            ``scan_mode`` through the reset select, where
                                                                                            ``scan_mode`` at 0 selects the synchronizer and
                                                                                            at 1 ``rst_n`` is held
Through a macro                          0      0        none                               no walk stops at a macro pin
Output through a clock gate              0      0        none                               the 8 ICGs are reached only at SE
=======================================  =====  =======  =================================  ==================================================

One chain's first flop (``u_template.stream_data[7]_reg``) and two chains' last flops
(``u_template.stream_data[58]_reg``, ``u_writer.stream_data[118]_reg``) are on functional port paths as well,
so 15 and 14 of the 16 appear above. Two chain flops of the sequencer also take the reset at D and are counted
with the chains.

The sessions' path reports show each cause. In func, ``rst_n`` to ``u_reset_sync.sample_reg/D`` is a path of
the ``path delay`` group with ``842.00 max_delay`` as its required time, and the sign-off's list takes clocked
checks only. ``u_reset_sync.synchronized_reg/CLK`` reaches ``cmd_ready`` through the reset select
``_091091_`` (AO21x2) and the ready AND, and in capture no path is found, since the select's inputs are held::

   func:     probe: _091091_/A2 at 1   probe: _091091_/B at 0   probe: _091091_/Y at X
   capture:  probe: _091091_/A2 at 0   probe: _091091_/B at 1   probe: _091091_/Y at 1

``report_checks -to scan_out[10]`` and ``-from scan_in[10]`` find no path in either mode, and the first flop's
SI and SE are both at 0. The walk also finds ``rst_n`` and ``scan_mode`` reaching the ready outputs and
``res_valid`` through logic alone (``walk reaches port cmd_ready from rst_n``), but the timer reaches no port
from another port in any of the three modes, since the reset select holds that leg constant.

The shift session confirms where the chain ends are timed. The sign-off lists 32 registers there, all reached
by the timer, and none of the left-out classes names ``scan_in`` or ``scan_out``, so the list is the 16 first
and 16 last flops of the chains. The timer's other 71 registers in shift drive the functional outputs, which
that mode false-paths. The shift port skew passed at 39.6 ps against 250 ps in signoff-5.

Conclusion
----------

Every register that the sign-off leaves out of the functional and capture lists is correctly out. The chain ends
are timed in shift, the synchronizer's first flop sees ``rst_n`` only under a delay bound that ignores clock
latency, and the synchronizer's second flop drives the ports only while the synchronizer supplies the reset, so
none of them belongs in the port skew of those modes and no constraint or sign-off change follows.

Not checked: TT and FF were not probed (the report gives the same counts there), nor the hold side, grt-10's
netlist or the way grt-11 counted its 482. The walk treats every cell that is not a register, ICG or macro as
logic, and takes the registers by name (DFF, SDF, DHL, DLL), which covers the 9,120 registers of this netlist.
