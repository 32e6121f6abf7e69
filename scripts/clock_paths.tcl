# ----------------------------------------------------------------------------
# clock_paths.tcl : derate cost on the top's boundary clock paths
# ----------------------------------------------------------------------------

# The SDC's derates, applied to the insertion that an engine's view hides
set clock_paths_derate 0.05

# ============================================================================
# Clock trees
# ============================================================================

# Pins are found through their instance, because the tree builder's net and
# buffer names hold escaped dividers that a path name lookup splits
proc clock_paths_inst_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# Each clock pin of a register or engine, and each buffer or clock gate
# output of the tree, is kept with the tree node that drives it
proc clock_paths_tree {ports} {
  set ::cp_parent [dict create]
  set ::cp_sink_node [dict create]
  set ::cp_sink_clock [dict create]
  set ::cp_engine_pins [dict create]
  set ::cp_pin [dict create]
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "there is no clock port $port"
    }
    set root "port:$port"
    dict set ::cp_parent $root ""
    set queue [list [list [sta::find_net [[$bterm getNet] getName]] $root]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net node
      foreach pin [get_pins -of_objects $net] {
        if {![$pin is_load]} {
          continue
        }
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set name [$master getName]
        set pin_name [get_property $pin lib_pin_name]
        if {[$master isBlock]} {
          set sink [get_full_name $pin]
          dict set ::cp_pin $sink $pin
          dict set ::cp_sink_node $sink $node
          dict set ::cp_sink_clock $sink $port
          dict set ::cp_engine_pins $inst_name $sink
        } elseif {[string match ICG* $name] && $pin_name eq "CLK"} {
          set out [clock_paths_inst_pin $inst GCLK]
          dict set ::cp_pin [get_full_name $out] $out
          dict set ::cp_parent [get_full_name $out] $node
          lappend queue [list [$out net] [get_full_name $out]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin_name eq "A"} {
          set out [clock_paths_inst_pin $inst Y]
          if {$out ne "" && [$out net] ne "NULL"} {
            dict set ::cp_pin [get_full_name $out] $out
            dict set ::cp_parent [get_full_name $out] $node
            lappend queue [list [$out net] [get_full_name $out]]
          }
        } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name] && $pin_name eq "CLK"} {
          set sink [get_full_name $pin]
          dict set ::cp_pin $sink $pin
          dict set ::cp_sink_node $sink $node
          dict set ::cp_sink_clock $sink $port
        }
      }
    }
  }
}

proc clock_paths_ancestors {node} {
  if {[dict exists $::cp_ancestry $node]} {
    return [dict get $::cp_ancestry $node]
  }
  set parent [dict get $::cp_parent $node]
  set chain [expr {$parent eq "" ? [list $node] : [concat [list $node] [clock_paths_ancestors $parent]]}]
  dict set ::cp_ancestry $node $chain
  return $chain
}

# The last node common to two sinks' clock paths
proc clock_paths_common {sink_a sink_b} {
  set node_a [dict get $::cp_sink_node $sink_a]
  set node_b [dict get $::cp_sink_node $sink_b]
  set on_a [dict create]
  foreach node [clock_paths_ancestors $node_a] {
    dict set on_a $node 1
  }
  foreach node [clock_paths_ancestors $node_b] {
    if {[dict exists $on_a $node]} {
      return $node
    }
  }
  return ""
}

# ============================================================================
# Arrivals
# ============================================================================

# Early and late rising arrival in ps
proc clock_paths_arrival {name clock corner} {
  set key $name,$corner
  if {[dict exists $::cp_arrivals $key]} {
    return [dict get $::cp_arrivals $key]
  }
  if {[string match port:* $name]} {
    set pin [[sta::top_instance] find_pin [string range $name 5 end]]
  } else {
    set pin [dict get $::cp_pin $name]
  }
  set early ""
  set late ""
  if {$pin ne "NULL" && $pin ne ""} {
    set vertex [lindex [$pin vertices] end]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> tag_corner tag_clock kind]} {
          continue
        }
        if {$tag_corner ne $corner || $tag_clock ne $clock} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$side eq "min"} {
          set early [expr {$early eq "" ? $time : min($early, $time)}]
        } else {
          set late [expr {$late eq "" ? $time : max($late, $time)}]
        }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    if {[string match port:* $name]} {
      set early 0.0
      set late 0.0
    } else {
      error "no arrival of $clock at $name at $corner"
    }
  }
  dict set ::cp_arrivals $key [list $early $late]
  return [list $early $late]
}

# Insertion behind an engine's pin
proc clock_paths_view_insertion {corner} {
  foreach block [flow_blocks] {
    set lib [dict get [lindex $block 2] $corner]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      error "$lib gives no max_clock_tree_path"
    }
    return $value
  }
  return 0.0
}

# ============================================================================
# Pairs
# ============================================================================

# Region of a clock pin
proc clock_paths_region {sink} {
  global level_west_units
  if {[regexp {^(u_engine_\d+)/} $sink -> engine]} {
    return engine
  }
  if {[regexp {^u_spine_(\d+)/} $sink -> stage]} {
    return spine_$stage
  }
  if {[dict exists $::cp_sink_clock $sink] && [dict get $::cp_sink_clock $sink] ne "clk_dsp"} {
    return [dict get $::cp_sink_clock $sink]
  }
  foreach pattern $level_west_units {
    if {[string match $pattern $sink]} {
      return west
    }
  }
  return east
}

# Clock pin that times a data pin
proc clock_paths_sink_of {pin_name} {
  set inst [file dirname $pin_name]
  if {[dict exists $::cp_engine_pins $inst]} {
    return [dict get $::cp_engine_pins $inst]
  }
  if {[dict exists $::cp_sink_node $inst/CLK]} {
    return $inst/CLK
  }
  return ""
}

# Reference register of each clock's port delays
proc clock_paths_references {} {
  set found [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict set found $clock $label
  }
  return $found
}

# Launch and capture clock pins joined by a timing path. A port path counts
# between its register and the reference register. Crossings between the
# clocks and the scan outputs are bounded without clock latency and are
# left out.
proc clock_paths_pairs {} {
  set pairs [dict create]
  set references [clock_paths_references]
  dict for {sink node} $::cp_sink_node {
    set clock [dict get $::cp_sink_clock $sink]
    set outputs [get_pins -of_objects [[dict get $::cp_pin $sink] instance] -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      set name [get_full_name $endpoint]
      set capture [clock_paths_sink_of $name]
      if {$capture eq ""} {
        if {[string match scan_out* $name] || ![llength [get_ports -quiet $name]]
            || ![dict exists $references $clock]} {
          continue
        }
        dict set pairs [list $sink [dict get $references $clock]] [list port_out $name]
        continue
      }
      if {[dict get $::cp_sink_clock $capture] ne $clock} {
        continue
      }
      dict set pairs [list $sink $capture] [list reg ""]
    }
  }
  if {[info exists ::clock_arrival::referenced]} {
    dict for {pin clocks} $::clock_arrival::referenced {
      foreach key [dict keys $clocks] {
        if {[catch {get_property [lindex [split $key ,] 0] name} clock_name]} {
          continue
        }
        if {![dict exists $references $clock_name]} {
          continue
        }
        set launch [dict get $references $clock_name]
        foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
          set capture [clock_paths_sink_of [get_full_name $endpoint]]
          if {$capture ne "" && [dict get $::cp_sink_clock $capture] eq $clock_name} {
            dict set pairs [list $launch $capture] [list port_in [get_full_name $pin]]
          }
        }
      }
    }
  }
  return $pairs
}

# Class of a pair
proc clock_paths_class {launch capture kind} {
  set from [clock_paths_region $launch]
  set to [clock_paths_region $capture]
  set clock [dict get $::cp_sink_clock $launch]
  if {$kind eq "port_in"} {
    return "$clock inputs vs reference"
  }
  if {$kind eq "port_out"} {
    return "$clock outputs vs reference"
  }
  if {$clock ne "clk_dsp"} {
    return "$clock register to register"
  }
  if {[string match spine_* $from] && $to eq "engine"} {
    return "spine to engine"
  }
  if {$from eq "engine" && [string match spine_* $to]} {
    return "engine to spine"
  }
  if {$from eq "engine" && $to eq "engine"} {
    return [expr {[file dirname $launch] eq [file dirname $capture] ? "engine to itself" : "engine to engine"}]
  }
  if {[string match spine_* $from] && [string match spine_* $to]} {
    return [expr {$from eq $to ? "spine within a stage" : "spine to spine"}]
  }
  if {[string match spine_* $from] && $to eq "east"} {
    return "spine to east"
  }
  if {$from eq "east" && [string match spine_* $to]} {
    return "east to spine"
  }
  foreach region {from to} {
    if {[string match spine_* [set $region]]} {
      set $region spine
    }
  }
  if {$from eq $to} {
    return "$from within"
  }
  return "$from to $to"
}

# ============================================================================
# Measure
# ============================================================================

# Cost of a pair as OpenSTA times it: the launch clock's late arrival less
# its nominal one, plus the capture clock's nominal arrival less its early
# one, less the late to early spread at the last common pin, which
# reconvergence pessimism removal gives back. Nominal lies midway between
# early and late. An engine's tree is hidden in its view and shares nothing
# with the top, so the view's insertion is non-common on the engine's side
# and adds its derate to the cost.
proc clock_paths_measure {ports corner} {
  global clock_paths_derate
  set ::cp_ancestry [dict create]
  set ::cp_arrivals [dict create]
  clock_paths_tree $ports
  set hidden [clock_paths_view_insertion $corner]
  set ::cp_hidden $hidden
  set costs [dict create]
  set ::cp_by_regions [dict create]
  dict for {pair how} [clock_paths_pairs] {
    lassign $pair launch capture
    lassign $how kind port
    set clock [dict get $::cp_sink_clock $launch]
    set common [clock_paths_common $launch $capture]
    if {$common eq ""} {
      continue
    }
    lassign [clock_paths_arrival $launch $clock $corner] launch_early launch_late
    lassign [clock_paths_arrival $capture $clock $corner] capture_early capture_late
    lassign [clock_paths_arrival $common $clock $corner] common_early common_late
    set launch_nominal [expr {($launch_early + $launch_late) / 2.0}]
    set capture_nominal [expr {($capture_early + $capture_late) / 2.0}]
    set common_nominal [expr {($common_early + $common_late) / 2.0}]
    # OpenSTA takes a port delay's reference clock at its late arrival and
    # credits no common path on port paths
    if {$kind eq "port_out"} {
      set seen [expr {($launch_late - $launch_nominal) - ($capture_late - $capture_nominal)}]
    } elseif {$kind eq "port_in"} {
      set seen [expr {($launch_late - $launch_nominal) + ($capture_nominal - $capture_early)}]
      set common_nominal 0.0
      set common none
    } else {
      set seen [expr {($launch_late - $launch_nominal) + ($capture_nominal - $capture_early) - ($common_late - $common_early)}]
    }
    set engines [expr {[clock_paths_region $launch] eq "engine"}]
    incr engines [expr {[clock_paths_region $capture] eq "engine"}]
    set nc_launch [expr {$launch_nominal - $common_nominal + ([clock_paths_region $launch] eq "engine" ? $hidden : 0.0)}]
    set nc_capture [expr {$capture_nominal - $common_nominal + ([clock_paths_region $capture] eq "engine" ? $hidden : 0.0)}]
    set cost [expr {$seen + $engines * $clock_paths_derate * $hidden}]
    set class [clock_paths_class $launch $capture $kind]
    set from [clock_paths_region $launch]
    set to [clock_paths_region $capture]
    if {$from eq "engine"} {
      set from [file dirname $launch]
    }
    if {$to eq "engine"} {
      set to [file dirname $capture]
    }
    dict lappend ::cp_by_regions "$from > $to" $cost
    dict lappend costs $class [list $cost [expr {$nc_launch + $nc_capture}] $launch $capture $common $seen $nc_launch $nc_capture $port]
  }
  set result [dict create]
  dict for {class rows} $costs {
    set rows [lsort -real -index 0 $rows]
    set worst [lindex $rows end]
    set typical [lindex $rows [expr {[llength $rows] / 2}]]
    set ncs [lsort -real [lmap row $rows {lindex $row 1}]]
    dict set result $class [dict create count [llength $rows] \
      worst [lindex $worst 0] typical [lindex $typical 0] \
      worst_nc [lindex $ncs end] typical_nc [lindex $ncs [expr {[llength $ncs] / 2}]] \
      worst_launch [lindex $worst 2] worst_capture [lindex $worst 3] worst_common [lindex $worst 4] \
      worst_seen [lindex $worst 5] worst_nc_launch [lindex $worst 6] worst_nc_capture [lindex $worst 7] \
      worst_port [lindex $worst 8]]
  }
  return $result
}

# Worst cost between regions, engines by name
proc clock_paths_region_table {} {
  set lines {}
  foreach key [lsort [dict keys $::cp_by_regions]] {
    set costs [dict get $::cp_by_regions $key]
    lappend lines [format "%-40s %6d %7.1f" $key [llength $costs] [tcl::mathfunc::max {*}$costs]]
  }
  return [join $lines \n]
}

# Worst and typical non-common path and cost of each class
proc clock_paths_table {result budget} {
  set lines {}
  lappend lines [format "%-28s %6s %9s %9s %9s %9s %7s  %s" class pairs "nc worst" "nc typ" "cost max" "cost typ" "budget" \
    "worst pair (launch > capture, after common node; cost timed by OpenSTA)"]
  foreach class [lsort [dict keys $result]] {
    set row [dict get $result $class]
    lappend lines [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f %7s  %s > %s after %s (%.1f + %.1f ps non-common; %.1f ps timed)" $class \
      [dict get $row count] [dict get $row worst_nc] [dict get $row typical_nc] [dict get $row worst] [dict get $row typical] \
      [expr {[dict get $row worst] <= $budget ? "within" : "OVER"}] \
      [dict get $row worst_launch] [dict get $row worst_capture] [dict get $row worst_common] \
      [dict get $row worst_nc_launch] [dict get $row worst_nc_capture] [dict get $row worst_seen]]
  }
  return [join $lines \n]
}

# ============================================================================
# Report
# ============================================================================

# Run alone, the script reports a database at one corner. VERIFY adds
# OpenSTA's report of each class's worst pair.
if {![info exists ::clock_paths_library]} {
  source [file join [file dirname [info script]] .. flow lib session.tcl]
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  flow_open $::env(DB) [list $corner]
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  flow_read_sdc
  if {[info exists ::env(SPEF)]} {
    read_spef -corner $corner $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  sta::find_timing -full_update
  set ports [expr {[string match cfr_top* $::env(LEVEL)] ? {clk_dsp hclk} : {clk_dsp}}]
  set started [clock seconds]
  set result [clock_paths_measure $ports $corner]
  set text "[file tail $::env(DB)] at $corner, engine view insertion $::cp_hidden ps, references [clock_paths_references]\n"
  append text [clock_paths_table $result 28.0]
  append text "\n\n[clock_paths_region_table]"
  puts $text
  puts "measured in [expr {[clock seconds] - $started}] s"
  if {[info exists ::env(REPORT)]} {
    set handle [open $::env(REPORT) w]
    puts $handle $text
    close $handle
  }
  if {[info exists ::env(VERIFY)]} {
    dict for {class row} $result {
      set launch [dict get $row worst_launch]
      set capture [dict get $row worst_capture]
      set port [dict get $row worst_port]
      puts "==== $class: $launch > $capture $port: cost [format %.1f [dict get $row worst]], timed [format %.1f [dict get $row worst_seen]]"
      set launch_inst [[dict get $::cp_pin $launch] instance]
      set capture_inst [[dict get $::cp_pin $capture] instance]
      if {[string match "*vs reference" $class]} {
        if {[llength [get_ports -quiet $port]] && [get_property [get_ports $port] direction] eq "input"} {
          report_checks -from [get_ports $port] -to $capture_inst -path_delay max -format full_clock_expanded -digits 1
        } else {
          report_checks -from $launch_inst -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 1
        }
        continue
      }
      set to [expr {[string match */clk_dsp $capture] ? [get_pins -of_objects $capture_inst -filter "direction == input"] : $capture_inst}]
      report_checks -from $launch_inst -to $to -path_delay max -format full_clock_expanded -digits 1
    }
  }
}
