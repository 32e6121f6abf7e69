# ----------------------------------------------------------------------------
# setup.tcl : cfr_top_revb settings by stage
# ----------------------------------------------------------------------------

# Revision A's settings stand, apart from the name and the outline below
source [file join [file dirname [info script]] .. cfr_top setup.tcl]

set level_name          cfr_top_revb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 7% of revision A's 145 um comes off the north edge, and the height is
# rounded down to 499 rows of 0.27 um. The width is revision A's.
set level_height        134.73

# The east region keeps its width in a core 10.27 um lower, so its cells
# start at 64.2% of it instead of 59.6%
set level_east_util     0.65
