# ----------------------------------------------------------------------------
# eco.tcl : cfr_top timing repair on the clocked database
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 5 -repair_tns 100
# scan_en is released for hold, so that the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
