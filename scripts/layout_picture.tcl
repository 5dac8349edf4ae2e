# Layout geometry for the README picture
read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set out [open $::env(GEOMETRY) w]

proc microns {rect} {
  global scale
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $scale}] [expr {[$rect yMin] / $scale}] \
            [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}]]
}

# Write the die
puts $out "die [microns [$block getDieArea]]"

# Find each logic cell's unit from the first level of its name
set units {u_front_end0 u_front_end1 u_sad u_sequencer u_writer u_template u_command u_result}
set cells {}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    puts $out "macro $name [microns [$inst getBBox]]"
  } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr skipped
  } else {
    lappend cells $inst
    set prefix [lindex [split $name ./] 0]
    if {$prefix in $units} {
      set unit([$inst getId]) $prefix
    } elseif {![regexp {^_[0-9]+_$} $name]} {
      set unit([$inst getId]) other
    }
  }
}

# Give each cell that ABC named the unit of the nearest named cell, through nets of at most 32 pins
# Buffers from repair and the trees keep no unit, so they stop the search.
set front {}
foreach inst $cells {
  if {[info exists unit([$inst getId])] && $unit([$inst getId]) ne "other"} {
    lappend front $inst
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set label $unit([$inst getId])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![info exists unit([$neighbour getId])]} {
          set unit([$neighbour getId]) $label
          lappend next $neighbour
        }
      }
    }
  }
  set front $next
}

# Write the logic cells
foreach inst $cells {
  set label other
  if {[info exists unit([$inst getId])]} {
    set label $unit([$inst getId])
  }
  incr count($label)
  puts $out "cell $label [microns [$inst getBBox]]"
}

# Write the cells to mark, such as an ECO's, after the others so that they are drawn on top
if {[info exists ::env(MARK_CELLS)]} {
  set list [open $::env(MARK_CELLS)]
  set marked 0
  foreach name [split [string trim [read $list]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cell $name of $::env(MARK_CELLS) is not in the database"
    }
    puts $out "mark [microns [$inst getBBox]]"
    incr marked
  }
  close $list
  puts "layout_picture: $marked cells marked from $::env(MARK_CELLS)"
}
foreach label [lsort [array names count]] {
  puts "layout_picture: $count($label) cells in $label"
}

# Write signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [microns [$bpin getBBox]]"
  }
}

close $out
puts "layout_picture: wrote $::env(GEOMETRY), skipped $skipped filler, tap and decap cells"
