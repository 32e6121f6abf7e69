# ----------------------------------------------------------------------------
# floorplan.tcl : cfr_engine_revb outline with revision A's pins
# ----------------------------------------------------------------------------

# Memories, taps and grid as in revision A, on the lower outline of
# setup.tcl. The pins are revision A's, read from PINS_FROM.
source $flow_dir/cfr_engine_revb/pins.tcl
revb_floorplan $flow_dir/cfr_engine/floorplan.tcl
