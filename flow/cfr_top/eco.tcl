# ----------------------------------------------------------------------------
# eco.tcl : cfr_top timing repair on the clocked database
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
