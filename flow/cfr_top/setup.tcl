# ----------------------------------------------------------------------------
# setup.tcl : cfr_top settings by stage
# ----------------------------------------------------------------------------

set level_name          cfr_top
set level_top           cfr_top
set level_rtl           [concat rtl/cfr_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/cfr_pkg.sv]]
set level_black_boxes   {cfr_engine}
set level_period_ps     941

# Mapping script of synthesis (flow/). In run 26, map -B 0.9 left 51,217
# cells without buffers and ties and &nf 41,643 (abc_nf.script). Both miss
# the size check's 25,500, 1.5 times the planned 17,000.
set level_abc_script    abc_nf.script

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline in um: a row of eight engines over the spine, between the west
# and east regions. The outline is frozen, so the east region takes what
# the row leaves of the width and the floorplan fails where its units
# would exceed their target utilization.
set level_width         992.468
set level_height        145.0
set level_engines       8
set level_channel       2.0
set level_west_width    10.0
set level_east_width    48.0
set level_east_util     0.60
set level_spine_height  15.0

# Units by region, as instance name patterns
set level_west_units    {u_dsp_reset_sync/* u_input_stage/* u_splitter/*}
set level_east_units    {u_east_reset_sync/* u_tag_pipe/* u_stitcher/* u_output_stage/* u_dsp_control/*
                         u_host/* rst_east_copy_n_reg}

# Stream pins stay below this height, so that a shorter outline keeps them
set level_side_pin_top  78.0

set level_tap_distance  25
set level_pdn_top       M9
set level_route_layers  {M1 M7}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The engines' chains 0 to 31 pass straight through to their own ports.
# The top's own flops form 15 chains on clk_dsp and one on hclk.
set level_chains {}
for {set chain 32} {$chain < 47} {incr chain} {
  lappend level_chains clk_dsp [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend level_chains hclk {{scan_in[47]} {scan_out[47]}}
set level_chain_limit   1500
set level_synchronizers {cfr_sync* cfr_reset_sync*}
set level_static_inputs {scan_en test_mode}

# The stitcher's pulse taps and edge buffers sit behind clock gates and lie
# interleaved. Stitched by location alone, 4,325 of 13,744 shift steps
# joined different clock nets, and most of the tree's 4,490 hold buffers
# went on scan inputs (run 17). Each chain takes one clock net at a time.
set level_scan_by_clock 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The stitcher's core packed to 84% in 10 um bins at 0.78, and the tree's
# 4,119 hold buffers filled those bins to 97%, so that legalization moved
# cells on its select paths by up to 9 um (run 16)
set level_density       0.70
set level_padding       0

# Glue between the units lives in the east region with the stitcher
set level_loose_cells   east

# Constants (engine numbers, the first spine stage's open inputs) reach
# loads all along the die: after global placement each load gets its own
# tie cell beside it
set level_tie_per_load  1

# The legalizer stops with DPL-0017 on a region's cells that lie off the
# site and row grid near the region's edge, as repair leaves its buffers.
# Before each detailed_placement, every movable cell of a region is moved to
# the nearest site and row inside it.
proc level_snap_to_regions {args} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSpacing]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set region [lindex [[$group getRegion] getBoundaries] 0]
    set cell [$inst getBBox]
    set width [expr {[$cell xMax] - [$cell xMin]}]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set x_low  [expr {$x0 + int(ceil(([$region xMin] - $x0) / double($site))) * $site}]
    set x_high [expr {$x0 + int(floor(([$region xMax] - $x0 - $width) / double($site))) * $site}]
    set y_low  [expr {$y0 + int(ceil(([$region yMin] - $y0) / double($row))) * $row}]
    set y_high [expr {$y0 + int(floor(([$region yMax] - $y0) / double($row))) * $row - $row}]
    set x [expr {$x0 + int(round(([$cell xMin] - $x0) / double($site))) * $site}]
    set y [expr {$y0 + int(round(([$cell yMin] - $y0) / double($row))) * $row}]
    $inst setLocation [expr {min(max($x, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]
  }
}
if {[info commands detailed_placement] ne ""} {
  trace add execution detailed_placement enter level_snap_to_regions
}


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The engines' abstracts block M1 to M6 over their outlines, so signals
# cross the engine row on M7 only, and the rest stays in the regions
set level_signal_bottom   M2
set level_clock_bottom    M4
set level_layer_adjustment {
  M2 0.50
  M3 0.35
  M4 0.25
  M5 0.20
  M6 0.20
  M7 0.20
}

# The top's regions are clocked from a trunk whose taps differ by up to a
# buffer's delay, so its floor is looser than the engine's
set level_route_setup_floor  -60

# The flat view reads hold inside an engine a few ps worse than the engine's
# timing model does at its pins: in run 26, timed against the ECO's own
# reference register, u_engine_7/u_capture/word_data[36]_reg/SI held by
# -0.04 ps at FF, where sign-off on the engine's model passed hold at every
# corner (+4.6 ps worst). While the ECO repairs hold, the engines' clock
# pins carry 13 ps of hold uncertainty in place of the SDC's 8.
set level_hold_pins       {u_engine_*/clk_dsp 13}

# The ECO repairs slew again on the routed parasitics with this margin (%):
# run 28's sign-off read 8 spine pins up to 340.5 ps against 320 ps after
# the routing stage's repair on global-route parasitics
set level_eco_slew_margin 10

# Sign-off's 60 ps of clock slew at TT read 65.9 ps at SS on run 37's worst
# leaf, so 60 ps at SS leaves about 5 ps at TT
set level_eco_clock_slew_ps 60

set level_antenna_rounds  5
set level_antenna_margin  30

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set level_fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
