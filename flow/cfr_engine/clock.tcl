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
