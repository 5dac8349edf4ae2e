# Floorplan
source flow/common.tcl

read_views slow
read_verilog $build/synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc is_scan_candidate {inst} {
  expr {[string match DFFHQNx1_* [[$inst getMaster] getName]] && ![string match u_reset_sync* [$inst getName]]}
}

# Add up the cell and macro area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  if {[is_scan_candidate $inst]} {
    incr flops
  }
}

# Size the die from the cell area, with scan flops in place of plain ones; the height solves (1.5 h - 2 m)(h - 2 m) = core area
set scan_growth [expr {$flops * ([area_of [$db findMaster $::env(SCAN_FLOP)_L]] - [area_of [$db findMaster $::env(SYNTH_FLOP)]])}]
set used_area [expr {$cell_area + $scan_growth + $macro_area}]
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_needed [expr {$used_area / $target}]
set margin $::env(CORE_MARGIN)
set height_needed [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_needed)) / 3.0}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set utilization [expr {100.0 * $used_area / $core_area}]
puts "Die derivation"
puts [format "  standard cells %.0f um2, %d flops to scan add %.0f um2" $cell_area $flops $scan_growth]
puts [format "  macros %.0f um2, in all %.0f um2" $macro_area $used_area]
puts [format "  core at %s%% utilization %.0f um2, die at 1.5:1 with %s um margin %.1f x %.1f um, rounded up %.0f x %.0f um" \
  $::env(TARGET_UTILIZATION) $core_needed $margin [expr {1.5 * $height_needed}] $height_needed \
  [expr {3 * ceil($height_needed / 2)}] [expr {2 * ceil($height_needed / 2)}]]
puts [format "  set die %s x %s um, core %.0f um2, utilization %.1f%%" $die_width $die_height $core_area $utilization]
if {abs($utilization - $::env(TARGET_UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  error "utilization [format %.1f $utilization]% is off the target of $::env(TARGET_UTILIZATION)%: set DIE_WIDTH and DIE_HEIGHT from the derivation"
}

# Die, core and tracks
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]

# Swap plain flops for scan flops, except the reset synchronizer's
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![is_scan_candidate $inst]} continue
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $::env(SCAN_FLOP)_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Find the memories by master and name
set band {}
set template {}
set edge {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [regexp {u_front_end(\d).*buffer(\d)_bank(\d)} $name -> list buffer bank]} {
    dict set band $list,$buffer,$bank $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_sad.*template_buffer(\d)} $name -> buffer]} {
    dict set template $buffer $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_template.*u_(above|left)} $name -> part]} {
    dict set edge $part $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $band] != 8 || [dict size $template] != 2 || [dict size $edge] != 2} {
  error "expected 8 band, 2 template and 2 edge memories, found [dict size $band], [dict size $template] and [dict size $edge]"
}

# Snap a macro's corner to the placement sites and the M4 tracks that its pins sit on
set row [lindex [$block getRows] 0]
set row_x [[$row getBBox] xMin]
set site_width [[$row getSite] getWidth]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_y [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_y}]

proc snap {value origin pitch low high} {
  set snapped [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
  while {$snapped < $low} {
    incr snapped $pitch
  }
  while {$snapped > $high} {
    incr snapped -$pitch
  }
  return $snapped
}

# Height of the centre of a master's first M4 signal pin above its origin
proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "[$master getName] has no signal pin on M4"
}

# The memories' pins sit 12 nm off a multiple of the track pitch, so the snap puts their centres, not the
# macro's corner, on the M4 tracks. Off-track pins left the lowest read data pins without an access point.
proc place_memory {inst x y orient} {
  set master [$inst getMaster]
  set core [$::block getCoreArea]
  set pin_origin [expr {$::m4_y - [pin_centre $master]}]
  set x_dbu [snap [expr {round($x * $::dbu)}] $::row_x $::site_width [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y_dbu [snap [expr {round($y * $::dbu)}] $pin_origin $::m4_pitch [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  place_macro -macro_name [$inst getName] -location [list [microns $x_dbu] [microns $y_dbu]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set ram [[dict get $template 0] getMaster]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set regfile [[dict get $edge above] getMaster]
set regfile_width [microns [$regfile getWidth]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $ram_width + $channel}]
set channels {}

# Band clusters in the north corners, buffer 0 above buffer 1, banks facing across a pin channel. A gap between
# the two buffers keeps the wire of buffer 0's lowest pin clear of buffer 1's obstruction.
foreach list {0 1} {
  set left [expr {$list == 0 ? $core_left : $core_right - $pair_width}]
  set bottom [expr {$core_top + $::env(BAND_MEMORY_GAP)}]
  foreach buffer {0 1} {
    set bottom [expr {$bottom - $ram_height - $::env(BAND_MEMORY_GAP)}]
    place_memory [dict get $band $list,$buffer,0] $left $bottom MY
    set bottom [microns [[[dict get $band $list,$buffer,0] getBBox] yMin]]
    place_memory [dict get $band $list,$buffer,1] [expr {$left + $ram_width + $channel}] $bottom R0
  }
  lappend channels [list [dict get $band $list,1,0] [dict get $band $list,0,1]]
}

# Template memories facing across their own channel, south centre
set left [expr {($core_left + $core_right - $pair_width) / 2}]
place_memory [dict get $template 0] $left $core_bottom MY
place_memory [dict get $template 1] [expr {$left + $ram_width + $channel}] $core_bottom R0
lappend channels [list [dict get $template 0] [dict get $template 1]]

# Edge memories back to back in the south-west, pins facing the west pins and the centre
set left [expr {$core_left + $::env(EDGE_MEMORY_OFFSET)}]
place_memory [dict get $edge left] $left $core_bottom R0
place_memory [dict get $edge above] [expr {$left + $regfile_width}] $core_bottom MY

# Keep the placer out of the pin channels, leaving room for buffers
foreach pair $channels {
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
  $blockage setSoft
}

# Taps, with rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pin layers
set west_layers {M4 M6}
set north_layers {M5 M7}

proc place_pins_along {names side start end layers} {
  set count [llength $names]
  set step [expr {($end - $start) / ($count - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [expr {$start + $index * $step}]
    if {$side eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list 0.5 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $::die_height] -pin_size [list $width 0.5] -force_to_die_boundary
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West pins south of the list 0 cluster, north to south: command, result, clock and test, edge stream, scan chains
set west [concat cmd_valid cmd_ready [bus cmd_data 64] \
  res_valid res_ready [bus res_data 64] \
  clk rst_n scan_mode scan_en \
  rec_valid rec_ready rec_last [bus rec_data 64]]
for {set i 15} {$i >= 0} {incr i -1} {
  lappend west "scan_in\[$i\]" "scan_out\[$i\]"
}
set cluster_bottom [microns [[[dict get $band 0,1,0] getBBox] yMin]]
place_pins_along $west west [expr {$cluster_bottom - $::env(MACRO_HALO)}] [expr {$core_bottom + $::env(MACRO_HALO)}] $west_layers

# Reference pins over the writer, between the clusters
set north [concat ref_valid ref_ready ref_last]
for {set i 0} {$i < 256} {incr i} {
  lappend north "ref_data\[$i\]"
}
set strip_left [microns [[[dict get $band 0,0,1] getBBox] xMax]]
set strip_right [microns [[[dict get $band 1,0,0] getBBox] xMin]]
place_pins_along $north north [expr {$strip_left + $::env(MACRO_HALO)}] [expr {$strip_right - $::env(MACRO_HALO)}] $north_layers

# Every port must have a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Utilization with taps and scan flops
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
puts [format "Utilization at the floorplan: %.1f%% (%.0f um2 of %.0f um2)" [expr {100.0 * $placed_area / $core_area}] $placed_area $core_area]

finish_stage floorplan
