# ----------------------------------------------------------------------------
# kit.tcl : ASAP7 files, corners and cell choices
# ----------------------------------------------------------------------------

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set kit_lib   $kit_dir/lib/NLDM
set kit_lef   $kit_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# LVT carries the flops, the tree and most logic. SLVT is kept for the
# resizer on critical paths, within the limit of 32% of cells. RVT is only
# the clock gate that the RTL instantiates.
set kit_vt_main   LVT
set kit_vt_fast   SLVT
set kit_vt_gate   RVT

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

set kit_corner_code   {slow SS fast FF typical TT}

proc kit_cell_libs {corner vt} {
  global kit_lib kit_corner_code
  set code [dict get $kit_corner_code $corner]
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[lsort [glob $kit_lib/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib.gz]]
  }
  lappend libs $kit_lib/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  return $libs
}

# Every flavour that a netlist may hold, for one corner
proc kit_libs {corner} {
  global kit_vt_main kit_vt_fast kit_vt_gate
  set libs [concat [kit_cell_libs $corner $kit_vt_main] [kit_cell_libs $corner $kit_vt_fast]]
  lappend libs [lindex [kit_cell_libs $corner $kit_vt_gate] end]
  return $libs
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set kit_tech_lef   $kit_lef/asap7_tech_1x_201209.lef
set kit_cell_lefs  [list \
  $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef]
set kit_site       asap7sc7p5t
set kit_row_height 0.270

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Typical views only, timed with a 10% derate by the SDC
set kit_macros {fakeram_256x64 fakeram7_64x28}

proc kit_macro_lef {name} {
  global kit_lef
  return $kit_lef/$name.lef
}

proc kit_macro_lib {name} {
  global kit_lib
  return $kit_lib/$name.lib
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has Q and no scan twin, so flops must map to DFFHQN, whose twin
# is SDFH. The x1p/xp cells are the platform's routability bars.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ* DFFLQN* DHL* DLL* SDF* ICG*
}

set kit_tie_high  {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low   {TIELOx1_ASAP7_75t_L L}
set kit_tap       TAPCELL_ASAP7_75t_L

# Scan twins by drive strength
set kit_scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
