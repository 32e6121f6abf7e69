# ----------------------------------------------------------------------------
# clock.tcl : cfr_engine clock tree
# ----------------------------------------------------------------------------

# One tree from clk_dsp reaches the flops and the clock gates of the
# memories and the datapath; the gates' outputs are balanced with it.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
repair_clock_nets

# Each memory's clock gate drives the macro's clock pin alone, a net of one
# sink that the tree builder skips. ICGx1 gives that pin about 200 ps of
# slew at the typical corner, so the gate takes the largest size.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  replace_cell [$gate getName] ICGx8DC_ASAP7_75t_R
}
