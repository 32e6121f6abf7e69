#!/bin/sh
# ----------------------------------------------------------------------------
# eco.sh : runs the ECO stage's OpenROAD session, and again while it asks
# ----------------------------------------------------------------------------
#
# Usage: eco.sh OPENROAD-COMMAND... eco_route.tcl
#
# eco_route.tcl exits with code 3 when detailed routing stopped on a pin
# without an access point and it saved the database and its state to route
# the stuck cells' nets again. Each new session starts with ECO_RETRY set;
# eco_route.tcl itself stops after five. Any other code ends the stage.

"$@"
status=$?
while [ "$status" -eq 3 ]; do
  ECO_RETRY=1 "$@"
  status=$?
done
exit "$status"
