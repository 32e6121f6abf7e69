# ----------------------------------------------------------------------------
# floorplan.tcl : cfr_top engines, regions, pins, taps and grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc top_matches {patterns inst} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# place_macro puts the engines' pins on their M3 and M5 tracks, whose
# common pitch is 0.144 um. The row starts and steps on that grid, so every
# channel is the same, 2.084 um for a 2 um channel.
lassign [flow_master_size cfr_engine] engine_width engine_height
set engine_grid 0.144
set row_x [expr {ceil($level_west_width / $engine_grid) * $engine_grid}]
set pitch [expr {ceil(($engine_width + $level_channel) / $engine_grid) * $engine_grid}]
set east_width [expr {$level_width - ($row_x + ($level_engines - 1) * $pitch + $engine_width)}]

set core_height [expr {$level_height - 4 * $kit_row_height}]
set east_area [flow_cell_area [list top_matches $level_east_units]]
set east_util [expr {$east_area / ($east_width * $core_height)}]
puts [format "east region: %.0f um2 of cells, %.2f um wide, %.1f%% utilization" $east_area $east_width [expr {100 * $east_util}]]
if {$east_width < $level_east_width || $east_util > $level_east_util} {
  error [format "floorplan: the east region of %.2f um holds its units at %.1f%%, the outline needs %.0f um and %.0f%% at most" \
    $east_width [expr {100 * $east_util}] $level_east_width [expr {100 * $level_east_util}]]
}

set margin [expr {2 * $kit_row_height}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $level_width $level_height] \
  -core_area [list $margin $margin [expr {$level_width - $margin}] [expr {$level_height - $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
lassign [flow_core] core_x1 core_y1 core_x2 core_y2

set east_x [expr {$level_width - $east_width}]

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------

# Engine e stands R0 on the spine at the row's start plus e pitches
set engines {}
for {set e 0} {$e < $level_engines} {incr e} {
  lappend engines [[ord::get_db_block] findInst u_engine_$e]
}

set e 0
foreach engine $engines {
  flow_place $engine [expr {$row_x + $e * $pitch}] $level_spine_height R0
  incr e
}

# The channels between engines and the strip above them hold no rows once
# the taps cut them (halo below), so no cell can be placed there. They carry
# no placement blockage, because the global placer would count it inside
# every fence.

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Units are held in their regions; buffers that repair adds may go anywhere
proc top_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[top_matches $patterns $inst]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count instances"
}

top_region west [list $core_x1 $core_y1 $level_west_width $core_y2] $level_west_units
top_region east [list $east_x $core_y1 $core_x2 $core_y2] $level_east_units

# Spine stage e lies under engine e, from channel centre to channel centre
set e 0
foreach engine $engines {
  set box [$engine getBBox]
  set x1 [expr {$e == 0 ? $level_west_width : [to_um [$box xMin]] - ($pitch - $engine_width) / 2.0}]
  set x2 [expr {$e == $level_engines - 1 ? $east_x : [to_um [$box xMax]] + ($pitch - $engine_width) / 2.0}]
  top_region spine_$e [list $x1 $core_y1 $x2 $level_spine_height] [list u_spine_$e/*]
  incr e
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set engine_x [lmap engine $engines {to_um [[$engine getBBox] xMin]}]
set middle [expr {$level_width / 2.0}]

# Stream pins on the side edges, below the height that revision B keeps
set_io_pin_constraint -region left:$level_spine_height-$level_side_pin_top -pin_names [flow_ports s_axis_*]
set_io_pin_constraint -region right:$level_spine_height-$level_side_pin_top -pin_names [flow_ports m_axis_*]

# Peak count above the east region, host port below it
set_io_pin_constraint -region top:$east_x-$core_x2 -pin_names [flow_ports peak_*]
set_io_pin_constraint -region bottom:$east_x-$core_x2 \
  -pin_names [concat [flow_ports ahb_*] {hclk hresetn}]

# Clock and reset at the middle of the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names {clk_dsp rst_dsp_n}

# Each engine's chains under that engine, and the test controls under the
# middle engines
for {set e 0} {$e < $level_engines} {incr e} {
  set names {}
  for {set c [expr {4 * $e}]} {$c < 4 * $e + 4} {incr c} {
    lappend names "scan_in\[$c\]" "scan_out\[$c\]"
  }
  set x [lindex $engine_x $e]
  set_io_pin_constraint -region bottom:[expr {$x + 20}]-[expr {$x + 40}] -pin_names $names
}

# The top's own chains in order along the engines, the hclk chain last
set span [expr {$east_x - $level_west_width}]
for {set k 0} {$k < 16} {incr k} {
  set c [expr {32 + $k}]
  set x [expr {$level_west_width + ($k + 0.5) * $span / 16.0}]
  if {abs($x - $middle) < 6} {
    set x [expr {$x + 8}]
  }
  set_io_pin_constraint -region bottom:[expr {$x - 2}]-[expr {$x + 2}] -pin_names [list "scan_in\[$c\]" "scan_out\[$c\]"]
}
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle - 10}] -pin_names {scan_en test_mode}

place_pins -hor_layers M4 -ver_layers {M5 M3} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The spine's M5 straps stop this far below the engines (see below), and
# the rows in that strip are cut with the halo, so that no cell sits on
# rails that only the channels' straps feed. Those rails ran 123 um between
# the channels under each engine's pins, and in run 25 the rows at 13.2 to
# 14.9 um dropped 28 to 34 mV (VDD 4.86%, VSS 5.00% against 2.5%), where
# every other row dropped at most 16.5 mV.
set strap_trim_um 2.0
tapcell -distance $level_tap_distance \
  -tapcell_master $kit_tap -endcap_master $kit_tap \
  -halo_width_x [expr {$level_channel / 2.0}] -halo_width_y $strap_trim_um

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5/M6 straps serve the top's own regions; the engines have their
# own up to M6. M7, M8 and M9 cross the whole die.
define_pdn_grid -name core -pins $level_pdn_top
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# The top's rows and the east region's north end hung from M7 over 18 um
# above the last M8 pair at 20 um pitch, and each 16 um bump pad fed one
# M9 strap of its rail, 40 um from the spine and the north rows: the east
# region's north rows dropped 19.6 mV in run 26 (2.8%). M8 steps 19.2 um
# up to 138 um, and every pad covers a second, mirrored M9 pair.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 19.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 25.0 -offset 4.0 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 25.0 -offset 18.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider V6 and V8 spacing than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each engine's M6 supply pins meet the M7 straps above it
define_pdn_grid -name engines -macro -cells cfr_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Straps below the engines' pins
# ----------------------------------------------------------------------------

# The spine's M5 straps end 0.13 um below the engines. Where one lies among
# an engine's south pins (M3 and M5, 0.288 um apart), the router cannot
# leave the pins beside it, and run 17 kept 137 markers there. Those straps
# and their via stacks stop 2 um short of the engines. The rails above
# are fed from the straps beside the pin rows, and the rows below the
# straps' ends are cut (taps, above).
set trim_depth [um $strap_trim_um]
set pin_zones {}
foreach engine $engines {
  set box [$engine getBBox]
  set x1 [$box xMax]
  set x2 [$box xMin]
  foreach iterm [$engine getITerms] {
    set pin_box [$iterm getBBox]
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$pin_box yMin] == [$box yMin]} {
        set x1 [expr {min($x1, [$pin_box xMin])}]
        set x2 [expr {max($x2, [$pin_box xMax])}]
      }
    }
  }
  lappend pin_zones [list [expr {$x1 - [um 1.0]}] [expr {$x2 + [um 1.0]}] [$box yMin]]
}

set trimmed 0
set removed_vias 0
set removed_pads 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    set cuts {}
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M5"} {
        continue
      }
      set middle [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      foreach zone $pin_zones {
        lassign $zone zone_x1 zone_x2 engine_y
        if {$middle > $zone_x1 && $middle < $zone_x2 && [$sbox yMax] <= $engine_y
            && [$sbox yMax] > $engine_y - $trim_depth} {
          lappend cuts [list $sbox [$sbox xMin] [$sbox xMax] [expr {$engine_y - $trim_depth}] $engine_y]
        }
      }
    }
    foreach cut $cuts {
      lassign $cut sbox x1 x2 end engine_y
      set y1 [$sbox yMin]
      set width [expr {$x2 - $x1}]
      set type [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x1 $y1 $x2 $end $type $::odb::dbSBox_VERTICAL $width
      # The strap's via stacks in the part taken away go with it: the vias
      # from the rails and from M6, and the M3 pads between them. Only
      # shapes that lie wholly inside the strap's width and that part are
      # taken, so the straps' stacks elsewhere, such as those at the
      # die's north edge, stay (run 19 lost those and left the pads apart).
      foreach shape [$swire getWires] {
        if {[$shape xMin] < $x1 || [$shape xMax] > $x2
            || [$shape yMin] < $end || [$shape yMax] > $engine_y} {
          continue
        }
        if {[$shape isVia]} {
          odb::dbSBox_destroy $shape
          incr removed_vias
        } elseif {[[$shape getTechLayer] getName] in {M3 M4}} {
          odb::dbSBox_destroy $shape
          incr removed_pads
        }
      }
      incr trimmed
    }
  }
}
puts "grid: $trimmed M5 straps stop 2 um below the engines' pins; $removed_vias vias and $removed_pads pads of their stacks removed"
