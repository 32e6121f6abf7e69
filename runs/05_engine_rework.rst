=====================================================
Run 05: engine placed with the reworked record slots
=====================================================

Commit c52952e, ``make place-engine guard-engine views-engine
check-engine`` from an empty build folder, four threads. The drain now sends
its edge records from drain word 0 for the reworked stitcher, and the flow
releases scan_en only around repair_design and hold repair.

1 Result
========

================================ ============ ================= =============
Figure                           Run 03       Trial, scan_en    Run 05
                                              free throughout
================================ ============ ================= =============
Standard cells placed            44,693       45,138            44,804
Setup WNS / TNS, slow            +17.4 ps / 0 -814.1 ps         +12.0 ps / 0
Hold WNS / TNS, fast             -0.5 ps      -0.4 ps           -0.6 ps / -3.3 ps
Floorplan check                  28 of 28                       28 of 28
Guard                            0 faults                       0 faults
================================ ============ ================= =============

The trial that left scan_en free through the whole flow (between runs 04
and 05, not committed) failed on the scan-enable inputs:

.. code-block:: text

   u_delay_line/delay[0][983]_reg/SE (SDFHx1_ASAP7_75t_L)  860.36 1674.51 -814.15 (VIOLATED)
       29   35.2   31.2   52.2  998.2 v load_slew175/Y (BUFx24_ASAP7_75t_L)

repair_design had buffered the 5,494 scan-enable loads as a chain of some
thirty buffers, which is harmless in mode shift at 10 ns but was timed
against 941 ps with a 350 ps input delay. The flow now holds scan_en at 0
for setup and releases it only for net repair and hold repair.

The planted fault was caught again:

.. code-block:: text

   planted cell_in_keep_out: caught by placed/keep_out_cells

2 Not checked here
==================

Clock tree, routing and the hold repair of the shift paths are outside
this run.
