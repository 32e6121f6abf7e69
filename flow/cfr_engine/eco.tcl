# ----------------------------------------------------------------------------
# eco.tcl : cfr_engine timing repair on the clocked database
# ----------------------------------------------------------------------------

# Setup first with LVT and SLVT both free; the SLVT share is checked in the
# stage report against its limit of 32% of cells.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold at the fast corner, with margin for the flat timing of the top
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
