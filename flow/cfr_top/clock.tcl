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
# the nearest one. The engines' pins are kept apart, and so are the clock
# gates', since their flops arrive two levels later than the others of the
# region: a tap of their own can start their tree that much earlier.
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
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend region_pins ${best}_gates $iterm
  } else {
    dict lappend region_pins $best $iterm
  }
}

# The east region holds most of the flops. On one tap its tree took seven
# levels and arrivals from 470 to 646 ps, the latest of the die, which every
# other region was delayed to meet. A region of more than top_tap_sinks pins
# is therefore served by four taps, one for each quarter about its pins'
# median x and then each half's median y. The west region is 10 um wide and
# the die's height tall, and on one tap its flops in the south corner came
# 45 ps after its mean, so a region whose pins span more than top_tap_height
# um in y gets a tap for each half about their median y.
set top_tap_sinks  4000
set top_tap_height 100.0

proc top_halves {iterms axis} {
  set keyed [lmap iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    list [expr {$axis eq "x" ? $x : $y}] $iterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap item [lrange $keyed 0 $half-1] {lindex $item 1}] \
               [lmap item [lrange $keyed $half end] {lindex $item 1}]]
}

foreach region [dict keys $region_pins] {
  set iterms [dict get $region_pins $region]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {[llength $iterms] > $top_tap_sinks} {
    set parts {}
    foreach half [top_halves $iterms x] {
      lappend parts {*}[top_halves $half y]
    }
    set name quarter
  } elseif {$height > $top_tap_height} {
    set parts [top_halves $iterms y]
    set name half
  } else {
    continue
  }
  dict unset region_pins $region
  set index 0
  foreach part $parts {
    dict set region_pins ${region}_${name}_$index $part
    incr index
  }
  puts "clock: $region served by [llength $parts] taps of [join [lmap part $parts {llength $part}] {, }] pins"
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
# Long nets of the tree
# ----------------------------------------------------------------------------

# The builder's clusters hold within 40 um, but each spine region's last
# leaf took the scattered flops that no cluster held: eight sinks over 105 to
# 118 um on one BUFx12f, whose far pins exceeded sign-off's 60 ps clock slew
# at the typical corner (69.6 ps in the run of 35f81c5). A net of the
# builder's wider than top_leaf_span um is cut at its sinks' median x; its
# buffer moves to the centre of one half, and a twin fed from the same net
# takes the other.
set top_leaf_span 80.0

proc top_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top_split_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set sinks {}
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y $iterm]
        lappend points [list $x $y]
      }
    }
    lassign [$driver getAvgXY] ok x y
    if {[llength $sinks] < 2 || [top_span [concat $points [list [list $x $y]]]] <= $limit} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set west [lrange $sinks 0 [expr {$half - 1}]]
    set east [lrange $sinks $half end]

    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    incr ::top_splits
    set name [$buffer getName]_split_$::top_splits
    set output [top_clock_net [$net getName]_split_$::top_splits]
    lassign [top_centre [lmap sink $east {lindex $sink 2}]] east_x east_y
    foreach sink $east {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    top_buffer $name [$buffer getMaster] $east_x $east_y $input $output
    lassign [top_centre [lmap sink $west {lindex $sink 2}]] west_x west_y
    $buffer setLocation [expr {round($west_x)}] [expr {round($west_y)}]
    puts [format "clock: %s split, %d and %d sinks" [$net getName] [llength $west] [llength $east]]
    incr split
  }
  return $split
}

set top_splits 0
for {set round 0} {$round < 3 && [top_split_leaves $top_leaf_span] > 0} {incr round} {}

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

# A clock gate counts by the flops behind it
proc top_gated_pins {iterm} {
  set pins {}
  set queue [list [[[$iterm getInst] findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$sink getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc top_region_arrivals {} {
  set result [dict create]
  dict for {region iterms} $::region_pins {
    set pins {}
    foreach iterm $iterms {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins {*}[top_gated_pins $iterm]
      } else {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    dict set result $region [top_mean_arrival $pins]
  }
  return $result
}

# Regions reached early get delay buffers ahead of their tap, so that every
# region's mean arrival comes within half a buffer's delay of the target. A
# buffer's delay is measured on the first chain and the chains are rebuilt
# three times, and a chain may shrink again.
#
# The target is the mean arrival of all the top's flops, against which port
# budgets and scan chain ends are judged. The east region's undelayed trees
# hold most of the flops and so set it. Aimed at the latest undelayed region
# instead, the west region ended 20 ps after the mean, and the ends of its
# scan chain outside sign-off's 5% of the period.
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

proc top_flop_mean {} {
  set pins {}
  foreach pin [all_registers -clock clk_dsp -clock_pins] {
    if {![string match u_engine_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return [top_mean_arrival $pins]
}

set delay_chains [dict create]
set base [top_region_arrivals]
set target [top_flop_mean]
set counts [dict create]
set buffer_delay 25.0
dict for {region arrival} $base {
  dict set counts $region [expr {max(0, int(floor(($target - $arrival) / $buffer_delay + 0.5)))}]
}
set top_splits 0
for {set round 0} {$round < 4} {incr round} {
  dict for {region count} $counts {
    top_delay_chain $region $count
  }
  estimate_parasitics -placement
  set arrivals [top_region_arrivals]
  set target [top_flop_mean]
  dict for {region count} $counts {
    set arrival [dict get $arrivals $region]
    set step $buffer_delay
    if {$count > 0} {
      set step [expr {max(5.0, ($arrival - [dict get $base $region]) / $count)}]
    }
    dict set counts $region [expr {max(0, $count + int(floor(($target - $arrival) / $step + 0.5)))}]
    puts [format "clock: round %d %-14s %3d delay buffers, %.1f ps against %.1f" $round $region $count $arrival $target]
  }
}
estimate_parasitics -placement
dict for {region arrival} [top_region_arrivals] {
  puts [format "clock: %-14s mean arrival %.1f ps" $region $arrival]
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

# An engine's pin is fed from the clock path of the spine registers that
# face it (the region with the most registers on its timing paths), so that
# its tree and theirs part as late as the arrival allows. Fed from any net
# of the right arrival, engine 5 took spine 4's delay chain and engine 0
# the trunk, and the two clock paths of each boundary path shared nothing
# but the port's buffer: 5% derates on 1,134 ps of non-common clock path,
# 67 ps (run 26; scripts/clock_paths.tcl).
proc top_region_of_flops {} {
  set found [dict create]
  dict for {region iterms} $::region_pins {
    foreach iterm $iterms {
      dict set found [[$iterm getInst] getName] $region
    }
  }
  return $found
}

proc top_facing_region {engine flop_regions} {
  set cell [get_cells [$engine getName]]
  set pins [concat \
    [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] \
    [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]]
  set counts [dict create]
  foreach pin $pins {
    if {[catch {[sta::sta_to_db_inst [$pin instance]] getName} name]} {
      continue
    }
    if {[dict exists $flop_regions $name]} {
      dict incr counts [dict get $flop_regions $name]
    }
  }
  set best ""
  dict for {region count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $region
    }
  }
  return $best
}

# The nets from the port to a region's tap, with their drivers' arrival
proc top_region_path {region} {
  set net [[[dict get $::tap_buffers $region] findITerm A] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lassign [$driver getAvgXY] ok x y
    lappend path [list $net $arrival $x $y]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# A source farther than top_engine_feed_um from the pin is not taken. The
# engines at the ends of the row want their clock before the trunk reaches
# them, and fed over 270 um from a trunk buffer nearer the port, engine 0's
# wire slowed that buffer by 50 ps after the regions had been balanced.
set flop_regions [top_region_of_flops]
set tap_delay 25.0
set wire_ps_per_um 0.3
set top_engine_feed_um 100.0
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set region [top_facing_region [$iterm getInst] $flop_regions]
  if {$region eq ""} {
    error "clock: no region's registers face [[$iterm getInst] getName]"
  }
  set best ""
  set best_cost 1e9
  set nearest ""
  set nearest_distance 1e9
  foreach tap [top_region_path $region] {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance > $top_engine_feed_um} {
      continue
    }
    set cost [expr {abs($arrival + $tap_delay + $wire_ps_per_um * $distance - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  set engine [[$iterm getInst] getName]
  set net [top_clock_net ${engine}_clk_dsp]
  $iterm disconnect
  $iterm connect $net
  top_buffer ${engine}_clock_tap $trunk_master $pin_x [expr {$pin_y - 2.0 * $unit}] $best $net
  puts "clock: $engine faces $region, fed from [$best getName]"
}
estimate_parasitics -placement
foreach iterm $engine_pins {
  set name [[$iterm getInst] getName]
  puts [format "clock: %s pin at %.1f ps, wanted %.1f" $name [get_property [get_pins $name/clk_dsp] arrival_max_rise] $target]
}

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival, at each corner, and a chain's first and last
# flops are such registers. The stitcher picks them by placement alone: in
# the run of 35f81c5 the chain of scan_in[34] began on a spine flop 72.6 ps
# after the mean at SS and ended on one 61.3 ps after it. Once the tree
# stands, a chain whose end lies more than top_chain_end_ps from its clock's
# mean arrival is rotated: it starts at the flop k whose arrival, and that of
# flop k-1, which becomes its last, lie within top_chain_candidate_ps of the
# mean, the pair that adds the least wire, and its old last flop feeds its
# old first. The chains as they then stand are traced from the database and
# written to scan_chains_clock.rpt in the stitcher's format.
#
# A rotation may add at most top_chain_wire_um of wire: the new scan input,
# output and wrap connections less the three that they replace. Without a
# bound, run 26 rotated the chain of scan_in[35] onto 726 um of new wire,
# whose first flop's path from the port read -212.4 ps after the tree and
# -25.4 ps after routing. A chain whose pairs all add more stays as it is
# while its ends lie within sign-off's 5% of the period at each corner, and
# the stage fails otherwise. On run 26's tree the chain of scan_in[34]
# needs 324 um, and that of scan_in[35] would need 558 um with its ends
# 36.8 ps off the mean at SS.
source $flow_dir/scan.tcl
set top_chain_end_ps       30.0
set top_chain_candidate_ps 15.0
set top_chain_wire_um      400.0
set top_chain_signoff_ps   [expr {0.05 * $level_period_ps}]

proc top_is_bterm {object} {
  return [string match *dbBTerm* $object]
}

# The scan inputs and output ports that a net reaches, through buffers
proc top_scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[top_scan_sinks [[$inst findITerm Y] getNet]]
    } elseif {($pin eq "SI" && [string match SDFH* $master]) \
                || ($pin eq "A2" && [string match *_scan_mux [$inst getName]])} {
      lappend found $iterm
    }
  }
  return $found
}

# A chain in shift order, as {flop pin} pairs, pin the one that takes its
# scan input
proc top_scan_trace {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  while {1} {
    set pins {}
    set ends {}
    foreach sink [top_scan_sinks $net] {
      if {[top_is_bterm $sink]} {
        if {[$sink getName] eq $scan_out} {
          lappend ends $sink
        }
      } else {
        lappend pins $sink
      }
    }
    if {[llength $ends] == 1 && [llength $pins] == 0} {
      return $flops
    }
    if {[llength $pins] != 1 || [llength $ends] != 0} {
      error "clock: after [llength $flops] flops the chain of $scan_in reaches [llength $pins] scan inputs and [llength $ends] of $scan_out"
    }
    set pin [lindex $pins 0]
    set inst [$pin getInst]
    if {[string match *_scan_mux [$inst getName]]} {
      set inst [$block findInst [string range [$inst getName] 0 end-9]]
    }
    lappend flops [list $inst $pin]
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "clock: the chain of $scan_in loops"
    }
  }
}

# The pin or port on the last flop's output net that leads to the scan
# output: walked back from the port through buffers that drive nothing else
proc top_scan_out_sink {scan_out} {
  set sink [[ord::get_db_block] findBTerm $scan_out]
  set net [$sink getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

proc top_location {object} {
  if {[top_is_bterm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] ok x y
  return [list $x $y]
}

proc top_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top_clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc top_domain_mean {domain} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    if {![string match u_engine_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return [top_mean_arrival $pins]
}

# The stitcher's report, as {index scan_in scan_out domain flops}
proc top_read_chains {report} {
  set chains {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+\d+\s+(\S+)$} $line -> index scan_in scan_out domain]} {
      lappend chains [list $index $scan_in $scan_out $domain {}]
    } elseif {[string match "    *" $line] && [llength $chains] > 0} {
      set last [lindex $chains end]
      lset chains end 4 [concat [lindex $last 4] [list [string trim $line]]]
    }
  }
  close $handle
  if {[llength $chains] == 0} {
    error "clock: $report lists no chains"
  }
  return $chains
}

proc top_rotate_chain {scan_in scan_out flops k} {
  lassign [lindex $flops 0] first first_pin
  lassign [lindex $flops $k] head head_pin
  lassign [lindex $flops end] last last_pin
  set out_sink [top_scan_out_sink $scan_out]
  set in_net [$first_pin getNet]
  set head_net [$head_pin getNet]
  set last_net [[$last findITerm QN] getNet]
  $head_pin disconnect
  $head_pin connect $in_net
  $first_pin disconnect
  $first_pin connect $last_net
  $out_sink disconnect
  $out_sink connect $head_net
}

# A clock pin's rising arrival at one corner, midway between early and late
proc top_corner_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] end] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# The first and last flops' offsets from their clock's mean at SS and FF
proc top_chain_end_offsets {flops domain} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    if {![string match u_engine_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set offsets {}
  foreach corner {slow fast} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {top_corner_arrival $pin $corner}]] / [llength $pins]}]
    foreach flop [list [lindex $flops 0 0] [lindex $flops end 0]] {
      lappend offsets [expr {[top_corner_arrival [get_pins [$flop getName]/CLK] $corner] - $mean}]
    }
  }
  return $offsets
}

set synchronizers [scan_module_flops $::env(NETLIST) $level_top $level_synchronizers]
set means [dict create]
set rotated 0
set report [open $out_dir/scan_chains_clock.rpt w]
puts $report [format "%-6s %-14s %-14s %-8s %s" chain scan_in scan_out flops domain]
foreach chain [top_read_chains $out_dir/scan_chains.rpt] {
  lassign $chain index scan_in scan_out domain names
  set flops [top_scan_trace $scan_in $scan_out]
  if {[lmap flop $flops {[lindex $flop 0] getName}] ne $names} {
    error "clock: the chain of $scan_in in the database differs from scan_chains.rpt"
  }
  if {![dict exists $means $domain]} {
    dict set means $domain [top_domain_mean $domain]
  }
  set mean [dict get $means $domain]
  set arrivals [lmap flop $flops {expr {[top_clock_arrival [lindex $flop 0]] - $mean}}]
  set n [llength $flops]
  set first_off [lindex $arrivals 0]
  set last_off [lindex $arrivals end]
  puts [format "clock: chain of %s ends %.1f and %.1f ps off its clock's mean of %.1f ps" $scan_in $first_off $last_off $mean]
  if {$n > 2 && max(abs($first_off), abs($last_off)) > $top_chain_end_ps} {
    set in_driver [[[lindex $flops 0 1] getNet] getFirstOutput]
    if {$in_driver eq "NULL"} {
      set in_at [top_location [[ord::get_db_block] findBTerm $scan_in]]
    } else {
      set in_at [top_location $in_driver]
    }
    set out_at [top_location [top_scan_out_sink $scan_out]]
    set first_at [top_location [lindex $flops 0 1]]
    set last_at [top_location [[lindex $flops end 0] findITerm QN]]
    set kept [expr {[top_um $in_at $first_at] + [top_um $last_at $out_at]}]
    set wrap [top_um $last_at $first_at]
    set best -1
    set best_added 0
    set candidates 0
    for {set k 1} {$k < $n} {incr k} {
      set tail [lindex $flops $k-1 0]
      if {abs([lindex $arrivals $k]) > $top_chain_candidate_ps || abs([lindex $arrivals $k-1]) > $top_chain_candidate_ps \
            || [dict exists $synchronizers [$tail getName]]} {
        continue
      }
      incr candidates
      set head_at [top_location [lindex $flops $k 1]]
      set tail_at [top_location [$tail findITerm QN]]
      set added [expr {$wrap + [top_um $in_at $head_at] + [top_um $tail_at $out_at] - $kept - [top_um $tail_at $head_at]}]
      if {$best < 0 || $added < $best_added} {
        set best $k
        set best_added $added
      }
    }
    if {$best < 0 || $best_added > $top_chain_wire_um} {
      set ends [top_chain_end_offsets $flops $domain]
      set reason [expr {$best < 0 ? [format "no pair of its flops lies within %.1f ps" $top_chain_candidate_ps] \
        : [format "the best of %d pairs adds %.0f um of wire, over %.0f um" $candidates $best_added $top_chain_wire_um]}]
      if {[tcl::mathfunc::max {*}[lmap offset $ends {expr {abs($offset)}}]] > $top_chain_signoff_ps} {
        error [format "clock: the chain of %s ends %s ps off its mean at SS and FF, over %.1f ps, and %s" \
          $scan_in [join [lmap offset $ends {format %.1f $offset}] { and }] $top_chain_signoff_ps $reason]
      }
      puts [format "clock: chain of %s not rotated: %s; its ends lie %s ps off the mean at SS and FF, within %.1f ps" \
        $scan_in $reason [join [lmap offset $ends {format %.1f $offset}] { and }] $top_chain_signoff_ps]
    } else {
      top_rotate_chain $scan_in $scan_out $flops $best
      puts [format "clock: chain of %s ended %.1f and %.1f ps off the mean, now %.1f and %.1f, %.0f um of wire added (best of %d pairs)" \
        $scan_in $first_off $last_off [lindex $arrivals $best] [lindex $arrivals $best-1] $best_added $candidates]
      incr rotated
      set expected [lmap flop [concat [lrange $flops $best end] [lrange $flops 0 $best-1]] {[lindex $flop 0] getName}]
      set flops [top_scan_trace $scan_in $scan_out]
      if {[lmap flop $flops {[lindex $flop 0] getName}] ne $expected} {
        error "clock: the chain of $scan_in traces otherwise than rotated"
      }
    }
  }
  puts $report [format "%-6d %-14s %-14s %-8d %s" $index $scan_in $scan_out [llength $flops] $domain]
  foreach flop $flops {
    puts $report "    [[lindex $flop 0] getName]"
  }
}
close $report
puts "clock: $rotated scan chains rotated"
