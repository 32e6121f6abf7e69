# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive. Both give QN = !D in
# function, so nothing around the flop changes. A flop with an asynchronous
# reset has no twin; it gets a scan multiplexer in front of D instead.
proc scan_swap {} {
  global kit_scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set swapped 0
  set muxed 0
  set enable_low {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_(\w+)$} $master -> function vt]} {
      continue
    }
    if {[dict exists $kit_scan_twin $function]} {
      scan_replace $db $block $inst [dict get $kit_scan_twin $function]_ASAP7_75t_$vt $scan_enable
      incr swapped
    } elseif {[$inst findITerm D] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
      if {$enable_low eq ""} {
        set enable_low [scan_inverter $db $block $scan_enable]
      }
      scan_mux $db $block $inst $scan_enable $enable_low
      incr muxed
    } else {
      error "scan: no scan form for $master ([$inst getName])"
    }
  }
  puts "scan: $swapped flops swapped to SDFH, $muxed reset flops given a scan multiplexer"
}

proc scan_replace {db block inst twin scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  return $flop
}

proc scan_inverter {db block scan_enable} {
  set net [odb::dbNet_create $block scan_en_low]
  set inst [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
  [$inst findITerm A] connect $scan_enable
  [$inst findITerm Y] connect $net
  return $net
}

# D' = scan_en ? SI : D, with SI left on the multiplexer's A2 pin
proc scan_mux {db block inst scan_enable enable_low} {
  set name [$inst getName]
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  $d_pin disconnect

  set mux_net [odb::dbNet_create $block ${name}_scan_d]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
  [$mux findITerm B1] connect $enable_low
  [$mux findITerm B2] connect $d_net
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm Y] connect $mux_net
  $d_pin connect $mux_net
}

# The pin that takes the scan input of a flop
proc scan_input_pin {inst} {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL"} {
    return $pin
  }
  set mux [[ord::get_db_block] findInst [$inst getName]_scan_mux]
  return [$mux findITerm A2]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Flops of each chain's clock, placed, as {name x y}
proc scan_flops {domain} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $domain] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm QN] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Order one chain's flops: up the west half of its strip in short bands,
# then down the east half, so that both ends sit at the south edge.
proc scan_order {flops band} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  return [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band -1]]
}

proc scan_serpentine {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Flops of one clock net stay together, because gated branches differ in
# insertion by tens of ps and a shift step between two of them needs hold
# buffers. Each net's flops run as one serpentine, north or south. From the
# scan input on, the next run is the one whose nearer end lies closest.
proc scan_order_by_clock {flops band start} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [scan_clock_net [lindex $flop 0]] $flop
  }
  if {[dict size $groups] < 2} {
    return [scan_order $flops $band]
  }

  set runs {}
  dict for {net members} $groups {
    set north [scan_serpentine $members $band 1]
    lappend runs [list $north [lreverse $north]]
  }

  set order {}
  set here $start
  while {[llength $runs] > 0} {
    set best ""
    for {set i 0} {$i < [llength $runs]} {incr i} {
      foreach run [lindex $runs $i] {
        set distance [scan_distance $here [lrange [lindex $run 0] 1 2]]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $i
          set chosen_run $run
        }
      }
    }
    lappend order {*}$chosen_run
    set here [lrange [lindex $chosen_run end] 1 2]
    set runs [lreplace $runs $chosen $chosen]
  }
  return $order
}

proc scan_clock_net {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain must not end on a synchronizer, so the last plain flop is moved
# to the end when the placement order puts a synchronizer there.
proc scan_fix_end {order avoid} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $avoid [lindex $order $i 0]]} {
      set flop [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $flop]]
    }
  }
  error "scan: chain holds only synchronizer flops"
}

# Chains are {domain {scan_in scan_out} ...}. The flops of one domain are
# cut by x into strips of equal count, one strip per chain, in the order of
# the chains' ports along the south edge.
proc scan_stitch {chains limit avoid report} {
  global level_scan_by_clock
  set block [ord::get_db_block]
  set by_clock [expr {[info exists level_scan_by_clock] && $level_scan_by_clock}]
  set band [expr {int(5.0 * [$block getDbUnitsPerMicron])}]

  set by_domain {}
  foreach {domain ports} $chains {
    dict lappend by_domain $domain $ports
  }

  set steps 0
  set crossings 0
  set handle [open $report w]
  puts $handle [format "%-6s %-14s %-14s %-8s %s" chain scan_in scan_out flops domain]
  dict for {domain port_list} $by_domain {
    set flops [lsort -integer -index 1 [scan_flops $domain]]
    set count [llength $flops]
    set chains_here [llength $port_list]
    if {$count > $limit * $chains_here} {
      error "scan: $count $domain flops exceed $chains_here chains of $limit"
    }

    set ports_by_x [scan_sort_ports $port_list]
    for {set k 0} {$k < $chains_here} {incr k} {
      set first [expr {$k * $count / $chains_here}]
      set last [expr {($k + 1) * $count / $chains_here - 1}]
      lassign [lindex $ports_by_x $k] scan_in scan_out
      if {$by_clock} {
        set box [[$block findBTerm $scan_in] getBBox]
        set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set order [scan_order_by_clock [lrange $flops $first $last] $band $start]
      } else {
        set order [scan_order [lrange $flops $first $last] $band]
      }
      set order [scan_fix_end $order $avoid]
      scan_link $block $order $scan_in $scan_out
      puts $handle [format "%-6d %-14s %-14s %-8d %s" $k $scan_in $scan_out [llength $order] $domain]
      foreach flop $order {
        puts $handle "    [lindex $flop 0]"
      }

      for {set i 1} {$i < [llength $order]} {incr i} {
        incr steps
        if {[scan_clock_net [lindex $order $i 0]] ne [scan_clock_net [lindex $order $i-1 0]]} {
          incr crossings
        }
      }
    }
  }
  close $handle
  puts "scan: $crossings of $steps shift steps join flops on different clock nets"
}

proc scan_sort_ports {port_list} {
  set block [ord::get_db_block]
  set keyed {}
  foreach ports $port_list {
    set bterm [$block findBTerm [lindex $ports 0]]
    set box [$bterm getBBox]
    lappend keyed [list [$box xMin] $ports]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# SI of each flop takes the QN of the one before, so every stage of a chain
# inverts; the shift test accounts for it from the chain report.
proc scan_link {block order scan_in scan_out} {
  set previous [[$block findBTerm $scan_in] getNet]
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set pin [scan_input_pin $inst]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $flop 0]_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low; the port leaves that tie for the last
  # flop, and buffer_ports later gives it its own buffer
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    scan_drop_dead $old
  }
}

# A tie cell or buffer left driving nothing goes
proc scan_drop_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Flops inside instances of the named modules, found in the synthesized
# netlist's hierarchy, as a dict of flat instance names
proc scan_module_flops {netlist top modules} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle

  set children {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }

  set found {}
  set block [ord::get_db_block]
  foreach path [scan_paths $children $top "" $modules] {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $path $name] == 0 && [$inst findITerm CLK] ne "NULL"} {
        dict set found $name 1
      }
    }
  }
  return $found
}

proc scan_paths {children module prefix modules} {
  set paths {}
  if {![dict exists $children $module]} {
    return $paths
  }
  foreach child [dict get $children $module] {
    lassign $child type name
    foreach pattern $modules {
      if {[string match $pattern $type]} {
        lappend paths $prefix$name/
      }
    }
    lappend paths {*}[scan_paths $children $type $prefix$name/ $modules]
  }
  return $paths
}
