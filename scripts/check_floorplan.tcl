# Floorplan and scan check
set build $::env(BUILD_DIR)
set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set passed 0
set failed 0

proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  and [expr {[llength $problems] - 10}] more"
    }
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc open_block {file} {
  puts "Reading $file"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file}]} {
    error "cannot read $file"
  }
  return [[$db getChip] getBlock]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc used_area {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
  }
  return $used
}

# Utilization at the floorplan
set block [open_block $build/floorplan.odb]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set utilization [expr {100.0 * [used_area $block] / $core_area}]
set problems {}
if {abs($utilization - $::env(TARGET_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  lappend problems [format "%.1f%% against the target of %s%% within %s points" $utilization $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
}
verdict [format "utilization at the floorplan %.1f%%" $utilization] $problems

# Placed design
set block [open_block $placed_file]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "Placed utilization %.1f%%" [expr {100.0 * [used_area $block] / $core_area}]]

# Memories by master and name
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}

# Orientation and corner of each memory
set problems {}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set flush [expr {round(0.3 * $dbu)}]
set cluster_bottom {}
set strip {}
foreach inst $memories {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp {u_front_end(\d).*buffer(\d)_bank(\d)} $name -> list buffer bank]} {
    set expected [expr {$bank == 0 ? "MY" : "R0"}]
    if {$buffer == 0 && [$core yMax] - [$box yMax] > $flush} {
      lappend problems "$name is not flush with the north core edge"
    }
    if {$list == 0 && $bank == 0 && [$box xMin] - [$core xMin] > $flush} {
      lappend problems "$name is not flush with the west core edge"
    }
    if {$list == 1 && $bank == 1 && [$core xMax] - [$box xMax] > $flush} {
      lappend problems "$name is not flush with the east core edge"
    }
    if {$list == 0 && $bank == 0 && $buffer == 1} {
      set cluster_bottom [$box yMin]
    }
    if {$buffer == 0} {
      dict set strip $list,$bank $box
    }
  } elseif {[regexp {u_sad.*template_buffer(\d)} $name -> buffer]} {
    set expected [expr {$buffer == 0 ? "MY" : "R0"}]
  } elseif {[regexp {u_template.*u_left} $name]} {
    set expected R0
  } elseif {[regexp {u_template.*u_above} $name]} {
    set expected MY
  } else {
    lappend problems "$name is not a memory of the floorplan"
    continue
  }
  if {$orient ne $expected} {
    lappend problems "$name is $orient, expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not fixed"
  }
}
if {[llength $memories] != 12} {
  lappend problems "[llength $memories] memories, expected 12"
}
verdict "memory orientation and corners" $problems

# Keep-out around each memory
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach memory $memories {
    set keepout [$memory getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      lappend problems "[$inst getName] lies within $::env(MACRO_HALO) um of [$memory getName]"
    }
  }
}
verdict "keep-out of $::env(MACRO_HALO) um around the memories" $problems

# Pin sides and layers
set problems {}
set strip_left [[dict get $strip 0,1] xMax]
set strip_right [[dict get $strip 1,0] xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string match ref_* $name]} {
        if {[$box yMax] != [$die yMax] || [$box xMin] < $strip_left || [$box xMax] > $strip_right || $layer ni {M5 M7}} {
          lappend problems "$name is not on M5 or M7 on the north edge between the clusters"
        }
      } elseif {[$box xMin] != [$die xMin] || [$box yMax] > $cluster_bottom || $layer ni {M4 M6}} {
        lappend problems "$name is not on M4 or M6 on the west edge south of the list 0 cluster"
      }
    }
  }
}
verdict "pin sides and layers" $problems

# Scan chains, traced through buffers from each scan_in to its scan_out; repair may have resized scan flops
set problems {}
set on_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

proc next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match $::env(SCAN_FLOP_PATTERN) $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [format {scan_in\[%d\]} $chain]]
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      lappend problems "chain $chain branches or ends after $length flops"
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      if {$target ni [list "scan_out\[$chain\]" [format {scan_out\[%d\]} $chain]]} {
        lappend problems "chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      lappend problems "[$target getName] is on two chains"
      break
    }
    dict set on_chain [$target getName] $chain
    incr length
    set net [[$target findITerm QN] getNet]
  }
  puts "Scan chain $chain: $length flops"
}
if {[dict size $on_chain] != $scan_flops} {
  lappend problems "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match u_reset_sync* [$inst getName]]} {
    lappend problems "[$inst getName] is a flop without scan"
  }
}
verdict "$::env(SCAN_CHAINS) scan chains hold all $scan_flops scan flops" $problems

# Signal routing up to M7, supply alone above
set problems {}
if {$::env(MAX_SIGNAL_LAYER) ne "M7"} {
  lappend problems "the flow routes signals up to $::env(MAX_SIGNAL_LAYER)"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  lappend problems "the database's top routing layer is level [$block getMaxRoutingLayer], not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has wiring on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict "signal routing on M1 to M7" $problems

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
