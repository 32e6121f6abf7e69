# ----------------------------------------------------------------------------
# pins.tcl : revision A's pins on a revision B outline
# ----------------------------------------------------------------------------

# Every signal pin takes the shapes of its namesake in revision A's
# database. Revision B's die is revision A's less a strip at the north
# edge, so a pin on that edge moves down by the strip's height and every
# other pin keeps its coordinates.
proc revb_copy_pins {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $path
  set source [[$source_db getChip] getBlock]

  set die [$block getDieArea]
  set old_die [$source getDieArea]
  if {[$die xMin] != [$old_die xMin] || [$die yMin] != [$old_die yMin] || [$die xMax] != [$old_die xMax]} {
    error [format "pins: the die spans x %.3f to %.3f um, revision A's %.3f to %.3f um" \
      [to_um [$die xMin]] [to_um [$die xMax]] [to_um [$old_die xMin]] [to_um [$old_die xMax]]]
  }
  set drop [expr {[$old_die yMax] - [$die yMax]}]

  set names {}
  foreach old_bterm [$source getBTerms] {
    if {[$old_bterm getSigType] ni {POWER GROUND}} {
      lappend names [$old_bterm getName]
    }
  }

  set moved 0
  foreach name $names {
    set old_bterm [$source findBTerm $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of revision A is no port here"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }

    foreach old_pin [$old_bterm getBPins] {
      set shift 0
      if {[[$old_pin getBBox] yMax] >= [$old_die yMax]} {
        set shift $drop
        incr moved
      } elseif {[[$old_pin getBBox] yMax] > [$die yMax]} {
        error "pins: $name lies above the new north edge"
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$old_pin getBoxes] {
        odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
      }
      $bpin setPlacementStatus [$old_pin getPlacementStatus]
    }
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $names} {
      error "pins: [$bterm getName] has no pin in revision A"
    }
  }
  odb::dbDatabase_destroy $source_db
  puts [format "pins: %d pins from %s, %d of them %.3f um lower on the north edge" \
    [llength $names] $path $moved [to_um $drop]]
}

# Revision A's floorplan script runs as it stands, but its call of the pin
# placer copies the pins instead, at the same step. The constraints that it
# sets before that call are left unused.
proc revb_floorplan {script} {
  rename ::place_pins ::revb_pin_placer
  proc ::place_pins {args} {
    revb_copy_pins $::env(PINS_FROM)
  }
  uplevel #0 [list source $script]
  rename ::place_pins {}
  rename ::revb_pin_placer ::place_pins
}
