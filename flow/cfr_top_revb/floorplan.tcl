# ----------------------------------------------------------------------------
# floorplan.tcl : cfr_top_revb outline with revision A's pins
# ----------------------------------------------------------------------------

# Engines, regions, taps and grid as in revision A, on the lower outline of
# setup.tcl. The pins are revision A's, read from PINS_FROM, and the
# peak-count pins come down with the north edge.
source $flow_dir/cfr_engine_revb/pins.tcl
revb_floorplan $flow_dir/cfr_top/floorplan.tcl
