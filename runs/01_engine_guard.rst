=======================================
Run 01: first engine placement, guard
=======================================

The engine was taken through synthesis, floorplan and placement at 941 ps
from the flow as it stood just before commit 91fbf74, and the new guard stage
was run on the placed database. That flow differed from 91fbf74 in
``flow_save`` (section 2) and in a pin span of 60 um. Four threads.

1 Result
========

Placement finished at 52.5% utilization with setup WNS -4.9 ps at the slow
corner and hold WNS -0.1 ps at the fast corner, but the guard failed:

.. code-block:: text

   FAULT supply pin g_generator\[1\].u_pulse_generator/place1932/VDD is not on a POWER net
   FAULT supply pin g_generator\[1\].u_pulse_generator/place1932/VSS is not on a GROUND net
   FAULT supply pin u_scale/place1667/VDD is not on a POWER net
   FAULT 4081 more supply pins are not on a supply net
   Error: guard.tcl, 134 guard: 6 faults on the placed cfr_engine

``check_power_grid`` passed on both nets, because it judges the grid's shapes
and not the instances' pins.

2 Cause and fix
===============

The floorplan ran ``global_connect`` once, so the buffers that placement and
repair added later had no supply nets. ``flow_save`` now runs
``global_connect`` before every database is written (commit 91fbf74). The
rerun at that commit gave ``0 faults, 4 macros``.

This run is also the one in which the guard was seen to fail on a bad input.
