# ----------------------------------------------------------------------------
# setup.tcl : cfr_engine_revb settings by stage
# ----------------------------------------------------------------------------

# Revision A's settings stand, apart from the name and the outline below
source [file join [file dirname [info script]] .. cfr_engine setup.tcl]

set level_name          cfr_engine_revb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The engine loses the 10.27 um that the top loses at its north edge, while
# the spine and the margin above the engines keep theirs. The same netlist
# then starts at 57.1% of a core of 435 rows.
set level_height        118.73
set level_start_util    0.571
