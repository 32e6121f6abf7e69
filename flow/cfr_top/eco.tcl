# ----------------------------------------------------------------------------
# eco.tcl : cfr_top timing repair on the clocked database
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 5 -repair_tns 100

# scan_en is released for hold, so that the shift paths are repaired too.
# The stitcher's 10,000 flops hang on one regional tree, and its scan paths
# from one leaf to the next need most of the buffers: a margin of 10 ps
# with a tenth of the cells as the cap ran out at 5,998 buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
