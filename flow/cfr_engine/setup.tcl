# ----------------------------------------------------------------------------
# setup.tcl : cfr_engine settings by stage
# ----------------------------------------------------------------------------

set level_name          cfr_engine
set level_top           cfr_engine
# The engine's sources are those that its design description lists
package require json
set level_rtl           [dict get [json::json2dict [read [open designs/cfr_engine.json]]] files]
set level_black_boxes   {}
set level_period_ps     941

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline in um. The scan netlist holds 5,750 um2 of cells and 1,580 um2 of
# macros, so 52% start utilization needs a core of 14,096 um2. The height
# keeps the whole die near 7:1 with eight engines in a row.
set level_width         111.1
set level_height        129.0
set level_start_util    0.52

set level_macro_halo    1.0
set level_gap_halo      2.0
set level_pin_layers    {M5 M3}
set level_pin_span      42.0
set level_pin_spacing   0.27
set level_tap_distance  25

# Supply: M1 and M2 rails, M5 and M6 straps, pins on M6
set level_pdn_top       M6
set level_route_layers  {M1 M6}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set level_chains {
  clk_dsp {scan_in[0] scan_out[0]}
  clk_dsp {scan_in[1] scan_out[1]}
  clk_dsp {scan_in[2] scan_out[2]}
  clk_dsp {scan_in[3] scan_out[3]}
}
set level_chain_limit   1500
set level_synchronizers {cfr_sync* cfr_reset_sync*}
set level_static_inputs {scan_en test_mode}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set level_density       0.62
set level_padding       1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Signals route from M2 and the tree from M4, both up to M6. M2 and M3
# also carry the cells' pin access, so they give up more of their tracks.
set level_signal_bottom   M2
set level_clock_bottom    M4
set level_layer_adjustment {
  M2 0.50
  M3 0.35
  M4 0.25
  M5 0.20
  M6 0.20
}

# Detailed routing starts only from a global route without overflow and
# with setup at the slow corner no worse than this
set level_route_setup_floor  -20

set level_antenna_rounds  5
set level_antenna_margin  30

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fillers only, because the decap cells' M1 shapes would meet the
# wires that the router has already drawn. The placer fills each gap with
# the flavour of its neighbours' implant, so every flavour in use is given.
set level_fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
