# Layout check of a stage
source flow/common.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Macros must be fixed, inside the core, on the manufacturing grid, with their M4 pins on track, and apart
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridY] m4_first m4_second
set m4_pitch [expr {$m4_second - $m4_first}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {([[$iterm getBBox] yCenter] - $m4_first) % $m4_pitch} {
      error "macro $name has its pins off the M4 tracks"
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin must be on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Every cell on the grid's rails
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Standard cells legal and clear of the macros
check_placement -verbose
puts "Stage $stage: macros legal, supplies connected, placement legal"
