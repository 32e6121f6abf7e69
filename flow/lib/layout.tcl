# ----------------------------------------------------------------------------
# layout.tcl : floorplan queries and placement procedures of both levels
# ----------------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master, in name order
proc flow_instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command flow_by_name $found]
}

proc flow_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Master size in um, as {width height}
proc flow_master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [to_um [$cell getWidth]] [to_um [$cell getHeight]]]
}

# Lower-left corner in um, whatever the orientation
proc flow_place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# A hard placement blockage of the macro's outline plus a halo
proc flow_halo {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set margin [um $halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] \
    [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] \
    [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Port names of the level, matching a glob
proc flow_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc flow_signal_ports {} {
  return [flow_ports *]
}

# Die outline in um, as {x1 y1 x2 y2}
proc flow_die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Cell area of the standard cells (no taps or fill), in um2
proc flow_cell_area {{filter {}}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "CORE_TIEHIGH" && [$master getType] ne "CORE_TIELOW"} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc flow_macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

# Core outline in um, as {x1 y1 x2 y2}, on the site grid
proc flow_core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc flow_core_area {} {
  set box [[ord::get_db_block] getCoreArea]
  return [expr {[to_um [$box dx]] * [to_um [$box dy]]}]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# The global placer honours only voltage-domain groups, and keeps every
# other cell out of their regions. While it runs, the groups take that type
# and the top's loose cells join the named group; afterwards they return to
# plain clusters, so that repair buffers may go anywhere.
proc flow_fences_hold {loose} {
  set block [ord::get_db_block]
  set groups [$block getGroups]
  if {[llength $groups] == 0} {
    return
  }
  set grouped {}
  set target ""
  foreach group $groups {
    foreach inst [$group getInsts] {
      dict set grouped [$inst getId] 1
    }
    if {[$group getName] eq $loose} {
      set target $group
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $grouped [$inst getId]] || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      continue
    }
    $target addInst $inst
    incr count
  }
  foreach group $groups {
    $group setType VOLTAGE_DOMAIN
  }
  puts "fences: $count loose cells join $loose"
}

proc flow_fences_release {} {
  foreach group [[ord::get_db_block] getGroups] {
    $group setType PHYSICAL_CLUSTER
  }
}

# Cells that repair adds belong to no group, and the legalizer keeps such
# cells out of every region. Each joins the group of the region that holds
# it, or of the nearest one, before legalization.
proc flow_fences_adopt {} {
  set block [ord::get_db_block]
  set groups [$block getGroups]
  if {[llength $groups] == 0} {
    return
  }
  set boxes {}
  foreach group $groups {
    lappend boxes $group [lindex [[$group getRegion] getBoundaries] 0]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach {group box} $boxes {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {$dx + $dy}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    $best addInst $inst
    incr count
  }
  puts "fences: $count added cells join the region that holds them"
}
