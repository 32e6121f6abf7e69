==================================
Run 03: engine placed at 941 ps
==================================

Commit 2f30560, ``make place-engine check-engine`` from an empty build
folder, four threads. Synthesis, floorplan with scan swap, timing-driven
global placement, scan stitching by location, repair and detailed
placement. Timing is at ideal clocks with scan flops, clock gates, 5% OCV
derates (10% on the SRAMs) and 28 ps setup uncertainty in.

1 Result
========

================================ ============ ================
Figure                           Run 02       Run 03
================================ ============ ================
Standard cells at synthesis      44,120       44,120
Standard cells placed            44,794       44,693
Cell area placed                 5,800 um2    5,793 um2
Start utilization                52.2%        52.2%
Setup WNS / TNS, slow            +9.0 ps / 0  +17.4 ps / 0
Hold WNS / TNS, fast             -4.5 ps      -0.5 ps / -4.6 ps
Pins centred                     -5.6 um      -0.0 um
Floorplan check                  27 of 28     28 of 28
================================ ============ ================

The worst setup path runs inside a pulse generator, from the tap sum to the
product's real part:

.. code-block:: text

   Startpoint: g_generator[0].u_pulse_generator/tap_sum[2]_reg
   Endpoint: g_generator[0].u_pulse_generator/real_part[25]_reg
                                867.5   data arrival time
                                884.9   data required time
                                 17.4   slack (MET)

The hold misses are on the pulse-data inputs, which go through one input
buffer into a flop with an ideal clock and zero input delay. They are left
to hold repair after the clock tree.

The planted fault (a cell moved into a macro keep-out) was caught:

.. code-block:: text

   planted cell_in_keep_out: caught by placed/keep_out_cells

2 Not checked here
==================

Routing, clock tree, parasitics and the fast-corner hold after hold repair
are outside this run.
