# ----------------------------------------------------------------------------
# clock.tcl : cfr_top clock trees
# ----------------------------------------------------------------------------

# clk_dsp enters at the middle of the south edge and runs east and west
# along the spine as a buffered trunk. Each region's flops get a tree of
# their own below a tap on the trunk, and each engine's pin a tap buffer.
# hclk serves only the host interface in the east region.
#
# The tree builder alone, over the 7:1 die, spread the flops' arrivals from
# 586 to 901 ps, and with the engines' insertion taken from their views it
# added chains of delay buffers that put the flops 1.3 ns behind the port.

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

proc top_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Verilog shares one name space between a module's instances and nets, so
# a buffer and the net that it drives never take the same name
proc top_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc top_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# Every clock pin on the port's net joins the region whose box holds it, or
# the nearest one. The engines' pins are kept apart.
set root_net [[$block findBTerm clk_dsp] getNet]
set regions {}
foreach region [$block getRegions] {
  lappend regions [$region getName] [lindex [$region getBoundaries] 0]
}
set engine_pins {}
set region_pins [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend engine_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance -1
  foreach {name box} $regions {
    set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend region_pins $best $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Buffers every trunk_step um along the spine both ways from the port, each
# driving the next and the taps near it
set trunk_step 60.0
set trunk_y 5.0
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
lassign [[$block findBTerm clk_dsp] getFirstPinLocation] ok port_x port_y
set trunk_nodes [list [list $port_x $root_net]]
foreach {direction limit} [list -1 [expr {2.0 * $unit}] 1 [expr {[$die xMax] - 2.0 * $unit}]] {
  set input $root_net
  set x $port_x
  set step 0
  while {($limit - $x) * $direction > $trunk_step * $unit / 2.0} {
    set x [expr {$x + $direction * $trunk_step * $unit}]
    if {($x - $limit) * $direction > 0} {
      set x $limit
    }
    incr step
    set side [expr {$direction < 0 ? "west" : "east"}]
    set output [top_clock_net clk_dsp_${side}_$step]
    top_buffer clk_dsp_trunk_${side}_$step $::trunk_master $x [expr {$trunk_y * $unit}] $input $output
    lappend trunk_nodes [list $x $output]
    set input $output
  }
}

proc top_nearest_node {x} {
  set best ""
  set best_distance -1
  foreach node $::trunk_nodes {
    lassign $node node_x net
    set distance [expr {abs($node_x - $x)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Region taps and trees
# ----------------------------------------------------------------------------

# Each region's pins move to a tap net, driven from the nearest trunk node
# through a tap buffer at the pins' centre
set tap_nets {}
set tap_buffers {}
dict for {region iterms} $region_pins {
  lassign [top_centre $iterms] x y
  set net [top_clock_net clk_dsp_$region]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [top_buffer clk_dsp_tap_$region $trunk_master $x $y [top_nearest_node $x] $net]
  lappend tap_nets [$net getName]
  dict set tap_buffers $region $buffer
}

# Gated branches get a tree only when named
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
    lappend tap_nets [$net getName]
  }
}
lappend tap_nets [[[$block findBTerm hclk] getNet] getName]

clock_tree_synthesis \
  -clk_nets [join $tap_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
repair_clock_nets

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc top_mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc top_region_arrivals {} {
  set result [dict create]
  dict for {region iterms} $::region_pins {
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict set result $region [top_mean_arrival $pins]
  }
  return $result
}

# Regions reached early get delay buffers ahead of their tap, so that every
# region's mean arrival comes within half a buffer's delay of the latest
# one. A buffer's delay is measured on the first chain and the chains are
# rebuilt twice.
proc top_delay_chain {region count} {
  global block delay_master tap_buffers delay_chains
  set tap [dict get $tap_buffers $region]
  set tap_input [$tap findITerm A]
  set input [$tap_input getNet]
  if {[dict exists $delay_chains $region] && [llength [dict get $delay_chains $region]] > 0} {
    set chain [dict get $delay_chains $region]
    set input [[[lindex $chain 0] findITerm A] getNet]
    $tap_input disconnect
    foreach buffer $chain {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  } else {
    $tap_input disconnect
  }
  lassign [$tap_input getAvgXY] ok x y
  set chain {}
  for {set k 1} {$k <= $count} {incr k} {
    set output [top_clock_net clk_dsp_${region}_delay_$k]
    lappend chain [top_buffer clk_dsp_delay_${region}_$k $delay_master $x $y $input $output]
    set input $output
  }
  $tap_input connect $input
  dict set delay_chains $region $chain
}

set delay_chains [dict create]
set base [top_region_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $base]]
set counts [dict create]
set buffer_delay 25.0
dict for {region arrival} $base {
  dict set counts $region [expr {max(0, int(floor(($latest - $arrival) / $buffer_delay + 0.5)))}]
}
for {set round 0} {$round < 3} {incr round} {
  dict for {region count} $counts {
    top_delay_chain $region $count
  }
  estimate_parasitics -placement
  set arrivals [top_region_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  dict for {region count} $counts {
    set arrival [dict get $arrivals $region]
    set step $buffer_delay
    if {$count > 0} {
      set step [expr {max(5.0, ($arrival - [dict get $base $region]) / $count)}]
    }
    dict set counts $region [expr {max(0, $count + int(floor(($latest - $arrival) / $step + 0.5)))}]
    puts [format "clock: round %d %-10s %3d delay buffers, %.1f ps" $round $region $count $arrival]
  }
}
estimate_parasitics -placement
dict for {region arrival} [top_region_arrivals] {
  puts [format "clock: %-10s mean arrival %.1f ps" $region $arrival]
}

# ----------------------------------------------------------------------------
# Engine taps
# ----------------------------------------------------------------------------

# Each engine's own tree takes the insertion that its slow view gives, so
# its pin is fed from the trunk or tree net whose arrival, with one tap
# buffer, is the flops' mean arrival less that insertion
proc top_view_insertion {lib} {
  set text [read [open $lib]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "clock: $lib gives no max_clock_tree_path"
  }
  return $value
}

set insertion [top_view_insertion [dict get [lindex [lindex [flow_blocks] 0] 2] slow]]
set flop_pins {}
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  if {![string match u_engine_* [get_full_name $pin]]} {
    lappend flop_pins $pin
  }
}
set flop_arrival [top_mean_arrival $flop_pins]
set target [expr {$flop_arrival - $insertion}]
puts [format "clock: flops at %.1f ps on average, engine pins wanted at %.1f ps" $flop_arrival $target]

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *clk_dsp* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  lassign [$driver getAvgXY] ok x y
  lappend taps [list $net $arrival $x $y]
}

set tap_delay 25.0
set wire_ps_per_um 0.3
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
    set cost [expr {abs($arrival + $tap_delay + $wire_ps_per_um * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  set engine [[$iterm getInst] getName]
  set net [top_clock_net ${engine}_clk_dsp]
  $iterm disconnect
  $iterm connect $net
  top_buffer ${engine}_clock_tap $trunk_master $pin_x [expr {$pin_y - 2.0 * $unit}] $best $net
  puts "clock: $engine fed from [$best getName]"
}
estimate_parasitics -placement
foreach iterm $engine_pins {
  set name [[$iterm getInst] getName]
  puts [format "clock: %s pin at %.1f ps, wanted %.1f" $name [get_property [get_pins $name/clk_dsp] arrival_max_rise] $target]
}
