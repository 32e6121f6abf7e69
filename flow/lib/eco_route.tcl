# ----------------------------------------------------------------------------
# eco_route.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/layout.tcl
source $flow_dir/lib/report.tcl
flow_clock_start

# A session that flow/lib/eco.sh starts again for detailed routing (see
# below) takes the database and the state that the one before it saved
set eco_retry [info exists ::env(ECO_RETRY)]

set ::clock_tree_built 1
if {$eco_retry} {
  source $out_dir/eco_retry.tcl
  flow_open $out_dir/eco_retry.odb
} else {
  file delete $out_dir/eco_retry.tcl $out_dir/eco_retry.odb
  flow_open $out_dir/route.odb
}
flow_dont_use
set_propagated_clock [all_clocks]

# The ports' budgets start at a reference register's clock pin, the one
# nearest the mean arrival (at_mean_arrival), chosen when the SDC is read.
# Read before the parasitics, the choice came from arrivals without wires:
# in run 19 this stage took u_input_stage/in_data[0]_reg where sign-off
# took a stitcher register, and its hold at the ports read +4.0 ps where
# sign-off read -24.0 ps. The SDC is read again on the routed parasitics.
proc eco_read_sdc_again {} {
  array unset ::clock_arrival::chosen
  flow_read_sdc
  set_propagated_clock [all_clocks]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "eco: port budgets of $clock start at $pin"
  }
}
# Sign-off judges clock slew at TT, which no stage repairs, and the tree
# stage's estimate reads a routed leaf far too fast: run 37's worst clock pin
# read 29.3 ps at SS on the estimate, and 65.9 ps at SS and 60.9 ps at TT
# routed. A leaf whose slowest pin exceeds the level's limit at SS
# (level_eco_clock_slew_ps) gets a twin driver for the half of its sinks
# farthest from the driver, and both leaf nets are routed again.
proc eco_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco_split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [sta::sta_to_db_net [$pin net]]
      dict set leaves [$net getName] $net
    }
  }
  set nets {}
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "eco: clock net $name has no buffer to split"
      continue
    }
    set buffer [$driver getInst]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
      }
    }
    set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
    set twin_net [odb::dbNet_create $block ${name}_twin]
    $twin_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink distance x y iterm
      $iterm disconnect
      $iterm connect $twin_net
      incr sum_x $x
      incr sum_y $y
    }
    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    lappend nets $net
    puts [format "eco: clock net %s split, %d of %d sinks to %s" $name [llength $far] [llength $sinks] [$twin getName]]
  }
  return $nets
}

set top_layer [lindex $level_route_layers 1]
set_routing_layers -signal $level_signal_bottom-$top_layer -clock $level_clock_bottom-$top_layer
foreach {layer adjustment} $level_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {!$eco_retry} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/route.spef
  }
  eco_read_sdc_again
  report_placement $out_dir/eco_before.rpt

  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  set split_nets {}
  if {[info exists level_eco_clock_slew_ps]} {
    puts [format "eco: worst clock slew %.1f ps at SS" [eco_clock_slew]]
    set split_nets [eco_split_clock_leaves $level_eco_clock_slew_ps]
  }

  # Hold is repaired with scan_en free, as in the earlier stages, and only
  # where the routed wires took the margin that those stages left. The margin
  # is kept for the top's flat timing, which reads a block's hold a few ps
  # worse than the block alone.
  # Slew is repaired again on the routed parasitics at a level that names
  # a margin for it (level_eco_slew_margin): sign-off's extraction of run
  # 28's top read 8 spine pins up to 340.5 ps against 320 ps, where the
  # routing stage had repaired with a 30% margin on global-route
  # parasitics. The engine passed electrical at sign-off in runs 28 and 30
  # and names none, so its signed-off netlist and views stay as they are.
  if {[info exists level_eco_slew_margin]} {
    foreach port $level_static_inputs {
      unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $level_eco_slew_margin
    foreach port $level_static_inputs {
      set_case_analysis 0 [get_ports $port]
    }
  }

  set hold_margin 5
  unset_case_analysis [get_ports scan_en]
  if {[info exists level_hold_pins]} {
    lassign $level_hold_pins pattern uncertainty
    set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  if {[info exists level_hold_pins]} {
    unset_clock_uncertainty -hold [get_pins $pattern]
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[report_slack slow max] < 0} {
    repair_timing -setup -setup_margin 0
  }

  # ----------------------------------------------------------------------------
  # Placement of new and resized cells
  # ----------------------------------------------------------------------------

  # Cells that repair left alone are locked, so that legalization moves only
  # the new and resized ones and the rest of the wiring stands
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  flow_fences_adopt
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ----------------------------------------------------------------------------
  # Routing of the touched nets
  # ----------------------------------------------------------------------------

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $split_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # The incremental global route counts the routed wires against its own
  # capacity and can end congested where the full one had no overflow (run
  # 28's engine: 16 hold buffers, 55 nets, GRT-0116). The detailed router
  # settles such local overflow, and the routing checks judge the result.
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_congestion.rpt
}

# Detailed routing can stop on a pin without an access point (DRT-1231) on
# a cell that repair did not touch (run 17). The nets of each such cell lose
# their wires too, and routing starts again, at most five times. The pins
# are read from this stage's log, which the flow writes. Each new start is
# a new session on the database saved here (exit code 3, which
# flow/lib/eco.sh takes as a request for one): a second detailed_route in
# the same session began a full routing of the die (run 25: 18,407 markers
# after its first pass, where the first attempt had 17 at a fifth of it),
# and ended with 26 markers.
proc eco_stuck_cells {log start} {
  set handle [open $log]
  seek $handle $start
  set text [read $handle]
  close $handle
  set cells {}
  foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell $name for pin $pin"
    }
    lappend cells $inst
  }
  return $cells
}

if {!$eco_retry} {
  set retries 0
  set changed_count [llength $changed]
  set touched [dict keys $touched]
}

set log $out_dir/eco.log
if {$changed_count > 0} {
  set start [file size $log]
  if {[catch {detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} {
    set stuck [eco_stuck_cells $log $start]
    if {$message ne "DRT-1231" || [llength $stuck] == 0 || [incr retries] > 5} {
      error "eco: detailed routing failed: $message"
    }
    # The nets keep the guides of their global routes in the database
    foreach inst $stuck {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend touched [$net getName]
        }
      }
      puts "eco: nets of [$inst getName] routed again after DRT-1231"
    }
    flow_save eco_retry
    set handle [open $out_dir/eco_retry.tcl w]
    puts $handle [list set ::flow_started $::flow_started]
    puts $handle [list set retries $retries]
    puts $handle [list set changed_count $changed_count]
    puts $handle [list set touched [lsort -unique $touched]]
    close $handle
    puts "eco: detailed routing starts again in a new session ($retries)"
    exit 3
  }
}
check_antennas -report_file $out_dir/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

flow_save eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/eco.spef
}
eco_read_sdc_again

report_placement $out_dir/eco.rpt
report_paths $out_dir/eco_paths.rpt
set markers 0
if {[file exists $out_dir/eco_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [exec cat $out_dir/eco_drc.rpt]]
}
set handle [open $out_dir/eco.rpt a]
report_line_to $handle "%-28s %10d" "cells added or resized" $changed_count
report_line_to $handle "%-28s %10d" "nets routed again" [llength [lsort -unique $touched]]
report_line_to $handle "%-28s %10d" "router markers" $markers
report_line_to $handle "%-28s %10d" "routing restarts" $retries
report_line_to $handle "%-28s %10.1f" "worst clock slew, SS (ps)" [eco_clock_slew]
close $handle
