# ----------------------------------------------------------------------------
# clock.tcl : cfr_top clock trees
# ----------------------------------------------------------------------------

# clk_dsp enters at the middle of the south edge and reaches the spine, the
# west and east regions and the eight engines' clock pins; hclk serves only
# the host interface in the east region.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 \
  -apply_ndr none
repair_clock_nets
