# Clock tree
source flow/common.tcl
source flow/repair.tcl

load_stage_both place
read_constraints func
free_scan_enable
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is for M2; the tree's trunks run on M5 and above
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree builder's net, which would give them a tree of their own
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_pins] macro clock pins held out of the tree"

# Build the tree, with the clock gates as branch points
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Hang each register that the builder left on a branch net (one that drives tree buffers) under the nearest buffer
# of that net. On a branch net a register shares the long, heavily loaded wire that feeds the buffers, and its clock
# pin sees that wire's slow edge instead of a leaf net's.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc move_branch_registers {} {
  set moved 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[string match *BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $inst
      } elseif {[register_clock_pin $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] < 2} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $buffer
          set nearest_distance $distance
        }
      }
      set leaf [[$nearest getFirstOutput] getNet]
      $iterm disconnect
      $iterm connect $leaf
      puts [format "Clock tree: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
        [$net getName] [$leaf getName] [expr {$nearest_distance / double($::dbu)}]]
      incr moved
    }
  }
  return $moved
}

set branch_moves 0
while {[set round_moves [move_branch_registers]] > 0} {
  incr branch_moves $round_moves
}
puts "Clock tree: $branch_moves registers moved off branch nets"

# Drive the port's wire to the root from a strong buffer beside the pin. The port is on the west edge, about
# 100 um from the root, and its own driver gave the root buffer 150 ps of slew.
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)] clk_port_buffer]
set port_clock [odb::dbNet_create $block clk_port]
$port_clock setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $port_clock
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_clock
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$port_buffer setLocation [expr {[$port_box xMax] + 2 * $dbu}] [expr {[$port_box yCenter] - 1 * $dbu}]
$port_buffer setPlacementStatus PLACED
puts "Clock tree: port buffer $::env(CTS_PORT_BUFFER) drives [llength $port_loads] loads"

# Earliest, mean and latest clock arrival at the registers, in ps, at the slow corner
proc register_latency {} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} continue
    lappend latencies [clock_arrival [get_full_name $pin]]
  }
  return [list [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies]]
}

# Tap of the ungated tree for a group buffer at (x, y), whose arrival estimate is the tap's plus the offset
proc tap_for {target x y offset} {
  set best ""
  foreach net [ungated_tree [[$::block findBTerm clk] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *_clock [$net getName]]} continue
    lassign [[$driver getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
    if {$distance > $::env(CTS_MACRO_TAP_DISTANCE)} continue
    set arrival [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set error [expr {abs($arrival + $offset + $distance * $::env(CTS_WIRE_PS_PER_UM) - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $arrival $distance]
      set best_error $error
    }
  }
  return $best
}

proc group_latency {pins} {
  sta::worst_slack_cmd max
  set latencies {}
  foreach iterm $pins {
    lappend latencies [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# The builder balances the gated subtrees at one corner only, and their wires do not scale with the corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  balance_clock_gates
  estimate_parasitics -placement
}
report_clock_gates

# Group the macros by the unit that holds them
set groups {}
foreach pin $macro_pins {
  set iterm [lindex $pin 0]
  dict lappend groups [lindex [split [[$iterm getInst] getName] .] 0] $iterm
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mean clock arrival at the registers that drive a group's macros
proc fanin_latency {pins} {
  set inputs {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {clk wclk rclk}} {
        lappend inputs [get_pins "[$inst getName]/[[$input getMTerm] getName]"]
      }
    }
  }
  set latencies {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      set arrival [clock_arrival [get_full_name $clock_pin]]
      if {$arrival ne ""} {
        lappend latencies $arrival
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Drive each macro clock pin from its own buffer, and each group of them from a buffer at their centre,
# tapped where the ungated tree makes the macros lead the registers that write them
set group_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set pin_master [[ord::get_db] findMaster $::env(CTS_MACRO_PIN_BUFFER)]
set taps {}
set targets {}
dict for {group pins} $groups {
  set target [expr {[fanin_latency $pins] - $::env(CTS_MACRO_LEAD_PS)}]
  dict set targets $group $target
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr x [expr {[$box xCenter] / [llength $pins]}]
    incr y [expr {[$box yCenter] / [llength $pins]}]
  }
  set buffer [odb::dbInst_create $block $group_master ${group}_macro_clock_buffer]
  set net [odb::dbNet_create $block ${group}_macro_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - 6 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    regsub -all {\.} $name _ name
    set pin_buffer [odb::dbInst_create $block $pin_master ${name}_buffer]
    set pin_net [odb::dbNet_create $block ${name}_clock]
    $pin_net setSigType CLOCK
    [$pin_buffer findITerm A] connect $net
    [$pin_buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    set box [$iterm getBBox]
    $pin_buffer setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yCenter]
    $pin_buffer setPlacementStatus PLACED
  }
  lassign [tap_for $target $x $y $::env(CTS_MACRO_BUFFER_PS)] tap arrival distance
  [$buffer findITerm A] connect $tap
  dict set taps $group [list $buffer $tap $arrival $distance]
  puts [format "Clock tree: %s macros planned at %.1f ps" $group $target]
}

# Move each group to a better tap once its own delay is measured
estimate_parasitics -placement
dict for {group pins} $groups {
  lassign [dict get $taps $group] buffer tap arrival distance
  set offset [expr {[group_latency $pins] - $arrival - $distance * $::env(CTS_WIRE_PS_PER_UM)}]
  lassign [$buffer getLocation] x y
  lassign [tap_for [dict get $targets $group] $x $y $offset] tap arrival distance
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap
}
estimate_parasitics -placement
dict for {group pins} $groups {
  set buffer [lindex [dict get $taps $group] 0]
  puts [format "Clock tree: %s macros on %s, at %.1f ps" $group [[[$buffer findITerm A] getNet] getName] [group_latency $pins]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# Balance the gates again on the loaded chains. The macro group buffers hang up to 240 um of wire on the delay
# chain nets above the gates, which put the command, sequencer, result and writer registers 17 to 22 ps after
# the mean (grt-10's tree stage) and the writer's port registers up to 47 ps after it at global route.
for {set round 0} {$round < 2} {incr round} {
  balance_clock_gates
  estimate_parasitics -placement
}
report_clock_gates

# Build the scan enable's tree by hand, since repair strings its 10,000 loads into one long chain of buffers.
# Leaf buffers drive the loads in square bins, and branch buffers drive four by four bins of leaves.
proc bin_of {inst size} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / $size}] [expr {$y / $size}]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x [expr {$ix / [llength $iterms]}]
    incr y [expr {$iy / [llength $iterms]}]
  }
  return [list $x $y]
}

proc drive_groups {net groups master prefix} {
  set inputs {}
  set index 0
  dict for {key iterms} $groups {
    set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
    set group_net [odb::dbNet_create $::block ${prefix}_net_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[centre $iterms]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set enable_net [[$block findBTerm scan_en] getNet]
while {[llength [$enable_net getITerms]] == 1} {
  set enable_net [[[[lindex [$enable_net getITerms] 0] getInst] getFirstOutput] getNet]
}
set bin_size [expr {$::env(SCAN_ENABLE_BIN) * $dbu}]
set leaves {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend leaves [bin_of [$iterm getInst] $bin_size] $iterm
  }
}
set leaf_inputs [drive_groups $enable_net $leaves [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF)] scan_enable_leaf]
set branches {}
foreach iterm $leaf_inputs {
  dict lappend branches [bin_of [$iterm getInst] [expr {4 * $bin_size}]] $iterm
}
drive_groups $enable_net $branches [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH)] scan_enable_branch
puts "Scan enable: [dict size $leaves] leaf buffers, [dict size $branches] branch buffers"
detailed_placement

# Time against the built tree, with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_constraints func
free_scan_enable
estimate_parasitics -placement
lassign [register_latency] earliest mean latest
puts [format "Clock tree: registers at %.1f to %.1f ps, mean %.1f ps" $earliest $latest $mean]
report_stage tree

repair_design
detailed_placement
global_connect
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/tree.png
finish_stage tree
