# Power grid
source flow/common.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the bumps
set bumps {}
set file [open $::env(BUMP_FILE)]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(VDD|VSS),([\d.]+),([\d.]+),([\d.]+)$} $line -> net x y pad]} continue
  lappend bumps [list $net $x $y $pad]
}
close $file
puts "Bumps: [llength $bumps]"

# Rails and straps up to M7
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(STRAP_M7_WIDTH) -spacing [expr {$::env(STRAP_M7_PITCH) / 2 - $::env(STRAP_M7_WIDTH)}] \
  -pitch $::env(STRAP_M7_PITCH) -offset 1.0

# M8 rows and M9 columns across the die, both rails interleaved on each, with a VDD strap under every VDD bump
# and a VSS strap under every VSS bump. The deck limits one strap to 2 um, and pdngen drops a strap that lies
# close to another of its own net, so the rails alternate.
foreach {layer width pitch origin} [list M8 $::env(STRAP_M8_WIDTH) $::env(STRAP_M8_PITCH) $core_y \
                                         M9 $::env(STRAP_M9_WIDTH) $::env(STRAP_M9_PITCH) $core_x] {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing [expr {$pitch / 2.0 - $width}] \
    -starts_with POWER -extend_to_boundary -offset [expr {fmod($::env(BUMP_VDD_OFFSET) - $origin, $pitch)}]
}

# Via stacks; the cut pitches keep V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(CUT_PITCH_M8_M9)

# Memories, with M5 straps of their own across the M4 supply pins. The halo is 1 um shorter above and below the
# memory, so that the core M5 straps still reach the first row of cells there and its rail keeps its via stacks.
set halo $::env(MACRO_HALO)
set memory_pitch $::env(STRAP_M5_MEMORY_PITCH)
foreach {grid cells} {memories fakeram7_64x256 register_files fakeregfile_128x64} {
  define_pdn_grid -name $grid -macro -cells $cells -voltage_domains CORE \
    -halo [list $halo [expr {$halo - 1.0}] $halo [expr {$halo - 1.0}]]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing [expr {$memory_pitch / 2.0 - 0.12}] -pitch $memory_pitch \
    -offset [expr {$memory_pitch / 4.0}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# A register file draws more current than a RAM from a quarter of its width, and the core M7 straps of one rail
# are 10.8 um apart, so its current ran sideways on thin M6. Register files get M6 and M7 pairs of their own.
set register_pitch $::env(STRAP_REGISTER_FILE_PITCH)
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing [expr {$register_pitch / 2.0 - 0.288}] \
  -pitch $register_pitch -offset [expr {$register_pitch / 4.0}]
add_pdn_stripe -grid register_files -layer M7 -width $::env(STRAP_M7_WIDTH) \
  -spacing [expr {$register_pitch / 2.0 - $::env(STRAP_M7_WIDTH)}] -pitch $register_pitch -offset [expr {$register_pitch / 4.0}]
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch $::env(CUT_PITCH_M6_M7)
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# Remove the pins that pdngen leaves where the straps meet the die edge, since the supply enters at the bumps
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Sign-off feed points on every M9 strap of the bump's rail under its pad, 0.8 um inside the strap and the pad
set feed [open $build/feed_points.toml w]
puts $feed "\[power.sources\]"
set m9 [$tech findLayer M9]
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y pad
    if {$bump_net ne $net} continue
    set columns {}
    foreach strap [lsort -unique $straps] {
      lassign $strap left right
      set left [expr {max($left, $x - $pad / 2.0) + 0.8}]
      set right [expr {min($right, $x + $pad / 2.0) - 0.8}]
      if {$left <= $right} {
        lappend columns [expr {($left + $right) / 2.0}]
      }
    }
    if {![llength $columns]} {
      error "no $net strap on M9 under the bump at ($x, $y)"
    }
    foreach column $columns {
      for {set step -4} {$step <= 4} {incr step} {
        lappend points [format {["M9", %.3f, %.3f]} $column [expr {$y + $step * ($pad / 2.0 - 0.8) / 4.0}]]
      }
    }
    puts [format "Feed %s at (%s, %s): M9 at x %s, y %.3f to %.3f um" $net $x $y \
      [join [lmap column $columns {format %.3f $column}] ", "] [expr {$y - $pad / 2.0 + 0.8}] [expr {$y + $pad / 2.0 - 0.8}]]
  }
  puts $feed "$net = \[[join $points {, }]\]"
}
close $feed

finish_stage pdn
