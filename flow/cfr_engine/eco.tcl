# ----------------------------------------------------------------------------
# eco.tcl : cfr_engine timing repair on the clocked database
# ----------------------------------------------------------------------------

# Setup first with LVT and SLVT both free; the SLVT share is checked in the
# stage report against its limit of 32% of cells.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold at the fast corner, with margin for the flat timing of the top.
# scan_en is released, so that the shift paths from each flop to the next
# one's scan input are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
