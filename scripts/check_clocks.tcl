# ----------------------------------------------------------------------------
# check_clocks.tcl : clock insertion and skew on a clocked level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib session.tcl]
set clock_paths_library 1
source [file join [file dirname [info script]] clock_paths.tcl]
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

set corners      {slow fast}

# The top's host interface has a clock of its own
set clock_ports  [expr {[string match cfr_top* $::env(LEVEL)] ? {clk_dsp hclk} : {clk_dsp}}]

# ============================================================================
# Limits
# ============================================================================

# The project's limit, from the earliest to the latest flop, so that hold
# repair between the tree's ends stays small. The skew at the port
# registers is sign-off's own check and is not repeated here.
set skew_pct          10.0

# Clock reconvergence pessimism removal gives back the derate of the clock
# path that a setup check's launch and capture share, so the 5% derates cost
# only on the part after their last common pin. At the top that cost may
# not exceed the setup uncertainty on any boundary path class (launch and
# capture in different regions, engines or a port's reference register).
# An engine's tree is hidden in its view and shares nothing with the top,
# so it counts whole on the engine's side. The engine's own limit on its
# mean arrival is its half of that budget, 5% of 280 ps.
set boundary_ps       28.0
set insertion_ps      280.0

# ============================================================================
# Results
# ============================================================================

set results {}

proc check {item passed text} {
  lappend ::results [list $item [expr {$passed ? 1 : 0}] $text]
}

proc cannot_run {item text} {
  check $item 0 "cannot run: $text"
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ============================================================================
# Tree
# ============================================================================

# Walks the clock from its port through clock gates and buffers. Each flop
# is recorded with what drives its clock net: a buffer of the tree, a clock
# gate or the port. A buffer without a load is one of the tree builder's
# dummy loads, which balance a leaf net.
proc trace_clock {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "there is no clock port $port"
  }
  set flops {}
  set buffers 0
  set loads 0
  set macros 0
  set others {}
  set queue [list [list [$bterm getNet] port]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        incr macros
      } elseif {[string match ICG* $name] && $pin eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] gate]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          incr loads
        } else {
          incr buffers
          lappend queue [list $output buffer]
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name] && $pin eq "CLK"} {
        dict set flops [$inst getName] $driver
      } else {
        lappend others "[$inst getName]/$pin"
      }
    }
  }
  return [dict create flops $flops buffers $buffers loads $loads macros $macros others $others]
}

proc check_tree {ports} {
  set flops {}
  set buffers 0
  set loads 0
  set macros 0
  set others {}
  set ::flop_clocks {}
  foreach port $ports {
    set tree [trace_clock $port]
    dict for {name driver} [dict get $tree flops] {
      dict set flops $name $driver
      dict set ::flop_clocks $name $port
    }
    incr buffers [dict get $tree buffers]
    incr loads [dict get $tree loads]
    incr macros [dict get $tree macros]
    lappend others {*}[dict get $tree others]
  }
  set direct 0
  dict for {name driver} $flops {
    if {$driver ne "buffer"} {
      incr direct
    }
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set reached [dict size $flops]
  set built [expr {$buffers > 0 && $direct == 0 && $reached == $total && ![llength $others]}]
  if {$built} {
    set text "$reached flops behind $buffers tree buffers and $loads dummy loads; $macros macro clock pins not counted"
  } else {
    set text "no built tree: $buffers tree buffers, $direct of $reached flops clocked straight from the port or a clock gate"
    if {$reached != $total} {
      append text ", [expr {$total - $reached}] of $total flops not reached from [join $ports { or }]"
    }
    if {[llength $others]} {
      append text ", clock also reaches [lindex $others 0]"
    }
  }
  check tree/built $built $text
  return $built
}

# ============================================================================
# Arrivals
# ============================================================================

# The rising clock's arrival at a flop at each corner in ps, midway between
# the early and the late arrival, so that the 5% derates cancel
proc nominal_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> corner name kind]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      if {$kind ne "prop"} {
        error "$clock is not propagated at [get_full_name $pin]"
      }
      dict lappend times $corner [ps [$path arrival]]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

proc check_arrivals {} {
  global clock_ports
  foreach clock_name $clock_ports {
    set prefix [expr {[llength $clock_ports] > 1 ? "$clock_name/" : ""}]
    check_clock_arrivals $clock_name $prefix
  }
}

proc check_clock_arrivals {clock_name prefix} {
  global corners skew_pct insertion_ps

  set period [get_property [get_clocks $clock_name] period]
  set skew_limit [expr {$period * $skew_pct / 100.0}]

  # Flop clock pins only: clock gates and macros are no sinks of the tree
  sta::find_timing -full_update
  set arrivals {}
  set missing {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst cell] name]]} {
      continue
    }
    set name [get_full_name $inst]
    set db_name [[sta::sta_to_db_inst $inst] getName]
    if {![dict exists $::flop_clocks $db_name] || [dict get $::flop_clocks $db_name] ne $clock_name} {
      continue
    }
    set times [nominal_arrival $pin $clock_name]
    foreach corner $corners {
      if {[dict exists $times $corner]} {
        dict set arrivals $corner $name [dict get $times $corner]
      } else {
        lappend missing "$name at $corner"
      }
    }
  }
  if {[llength $missing]} {
    cannot_run ${prefix}arrivals "[llength $missing] flop arrivals not timed, [lindex $missing 0] first"
    return
  }

  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      cannot_run ${prefix}insertion/$corner "no flop is clocked by $clock_name at $corner"
      continue
    }
    set times [dict get $arrivals $corner]
    set values [dict values $times]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]

    if {![string match cfr_top* $::env(LEVEL)]} {
      check ${prefix}insertion/$corner [expr {$mean <= $insertion_ps}] \
        [format "min %.1f, mean %.1f, max %.1f ps over %d flops (mean at most %.0f)" $earliest $mean $latest $count $insertion_ps]
    }

    set first [lindex [lsort -real -stride 2 -index 1 $times] 0]
    set last [lindex [lsort -real -decreasing -stride 2 -index 1 $times] 0]
    check ${prefix}skew/$corner [expr {$latest - $earliest <= $skew_limit}] \
      [format "%.1f ps from %s to %s (at most %.1f); min %.1f, mean %.1f, max %.1f ps over %d flops" \
        [expr {$latest - $earliest}] $first $last $skew_limit $earliest $mean $latest $count]
  }
}

# ============================================================================
# Boundary paths
# ============================================================================

# Derate cost on the non-common clock path of every class of boundary path
# at SS (scripts/clock_paths.tcl). Paths within one region are listed only.
proc check_boundary {ports} {
  global boundary_ps
  set result [clock_paths_measure $ports slow]
  foreach class {"spine to engine" "engine to spine" "spine to spine" "spine to east" "west to spine"
                 "clk_dsp inputs vs reference" "hclk inputs vs reference"} {
    if {$class eq $::lost_class} {
      dict unset result $class
    }
    if {![dict exists $result $class]} {
      cannot_run boundary/[string map {" " _} $class]/paths "no path of this class found"
    }
  }
  foreach class [lsort [dict keys $result]] {
    set row [dict get $result $class]
    set text [format "%.1f ps at worst, %.1f typical, over %d pairs; %.1f ps non-common at worst; worst %s > %s (at most %.0f)" \
      [dict get $row worst] [dict get $row typical] [dict get $row count] [dict get $row worst_nc] \
      [dict get $row worst_launch] [dict get $row worst_capture] $boundary_ps]
    if {[string match "* within*" $class]} {
      puts "info  boundary: $class: $text"
      continue
    }
    check boundary/[string map {" " _} $class] [expr {[dict get $row worst] <= $boundary_ps}] $text
  }
}

# A bad tree for the check to catch: a chain of delay buffers ahead of one
# host port register's clock pin
proc plant_long_leaf {} {
  set block [ord::get_db_block]
  set flop [$block findInst {u_host/write_data\[8\]_reg}]
  if {$flop eq "NULL"} {
    error "plant long_leaf: no register u_host/write_data\[8\]_reg"
  }
  set pin [$flop findITerm CLK]
  set net [$pin getNet]
  lassign [$pin getAvgXY] ok x y
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master planted_leaf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block planted_leaf_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $pin disconnect
  $pin connect $net
}

# ============================================================================
# Open items
# ============================================================================

# Misses stand in the project's list of open items under keys such as
# check_clocks/cfr_engine/insertion/slow (only * is special)
proc open_items {level} {
  set rows {}
  foreach path {signoff/pending tb/pending} {
    if {![file isfile $path]} {
      continue
    }
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      set key [lindex [split [string trim $line]] 0]
      if {[string match "check_clocks/$level/*" $key]} {
        lappend rows [string range $key [string length "check_clocks/$level/"] end]
      }
    }
    close $handle
  }
  return $rows
}

proc covered {rows item} {
  foreach row $rows {
    if {[string match [string map {\[ \\\[ \] \\\] ? \\?} $row] $item]} {
      return $row
    }
  }
  return ""
}

# ============================================================================
# Main
# ============================================================================

set level $::env(LEVEL)
set database $::env(DB)

# A lost class for the check to catch: one class's paths dropped from the
# measurement
set lost_class ""

if {![file isfile $database]} {
  cannot_run database "there is no database $database"
} elseif {[catch {
  flow_open $database $corners
  if {[info exists ::env(PLANT)]} {
    switch $::env(PLANT) {
      long_leaf  { plant_long_leaf }
      lost_class { set ::lost_class "spine to east" }
      default    { error "unknown PLANT $::env(PLANT)" }
    }
  }

  # Port delays count from the mean arrival, so the constraints are read
  # again once the clock is propagated, as the flow does after the tree
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  array unset ::clock_arrival::chosen
  flow_read_sdc
  # A routed database is read with its extracted parasitics when they are
  # given as SPEF, and placed ones with the placement estimate
  if {[info exists ::env(SPEF)]} {
    if {![file isfile $::env(SPEF)]} {
      error "there is no SPEF $::env(SPEF)"
    }
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    estimate_parasitics -placement
  }

  if {[check_tree $clock_ports]} {
    check_arrivals
    if {[string match cfr_top* $level]} {
      check_boundary $clock_ports
    }
  } else {
    cannot_run arrivals "insertion and skew need a built tree"
  }
} error]} {
  cannot_run session [lindex [split $error "\n"] 0]
  puts stderr $::errorInfo
}

set expect [expr {[info exists ::env(EXPECT_FAIL)] ? $::env(EXPECT_FAIL) : ""}]
# A planted fault must fail through the open items too
set rows [open_items $level]
set failed {}
set still_open {}
set passed 0
foreach result $results {
  lassign $result item ok text
  set row [covered $rows $item]
  set word [expr {$ok ? "PASS" : $row ne "" ? "OPEN" : "FAIL"}]
  puts [format "%-5s %s:%-22s %s" $word $level $item $text]
  if {$ok} {
    incr passed
  } elseif {$row ne ""} {
    lappend still_open $item
  } else {
    lappend failed $item
  }
}
foreach row $rows {
  set used 0
  foreach item $still_open {
    if {[covered [list $row] $item] ne ""} {
      set used 1
    }
  }
  if {!$used} {
    puts [format "FAIL  %s:%-22s check_clocks/%s/%s covers nothing that fails; remove the row" $level pending $level $row]
    lappend failed pending
  }
}
if {[llength $still_open]} {
  puts "[llength $still_open] open: [join $still_open {, }]"
}
puts "$passed passed, [llength $failed] failed"

if {$expect ne ""} {
  set caught [expr {$expect in $failed}]
  puts "bad input [file tail $database]: [expr {$caught ? {caught by} : {missed by}}] $expect"
  exit [expr {$caught ? 0 : 1}]
}
exit [expr {[llength $failed] ? 1 : 0}]
