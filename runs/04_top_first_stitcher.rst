==============================================
Run 04: top level with the first stitcher
==============================================

Commit 91fbf74 for the top (synthesis, floorplan, placement), with the
engine views of run 02. ``make place-top``, four threads. The run took
3,047 s in placement, most of it in repair_design.

1 Result
========

================================ ==================
Figure                           Value
================================ ==================
Own cells at synthesis           107,429
of which the stitcher            95,147
Die                              1,064.8 x 140 um
East region                      152.1 um, 61.1%
Spine stages                     14.3 to 15.0%
Standard cells placed            108,069
Setup WNS / TNS, slow            -638.2 ps / -32,378 ps
Hold WNS, fast                   -0.3 ps
================================ ==================

Three groups of paths failed:

.. code-block:: text

   u_host/access_valid_reg/D (DFFASRHQNx1_ASAP7_75t_L)   619.78 1257.99 -638.21 (VIOLATED)
   u_east_reset_sync/stages[1]_reg/D (DFFASRHQNx1_ASAP7_75t_L) -460.96  114.02 -574.98 (VIOLATED)
   u_stitcher/u_tail.g_lane[1].u_product.tap_sum[14]_reg/D (SDFHx1_ASAP7_75t_L)  875.05 1082.30 -207.25 (VIOLATED)

2 Causes
========

The first two are not logic depth. The flops with an asynchronous reset
have no scan twin, so the scan swap puts an AO22 multiplexer before each.
scan_en was held at 0 by case analysis during placement, so repair left its
nets unbuffered, and the slew at the multiplexers' outputs reached
13,770 ps:

.. code-block:: text

     1    0.6 13770.6   27.3  114.0 ^ u_east_reset_sync/stages[1]_reg_scan_mux/Y (AO22x1_ASAP7_75t_L)
                     -1374.0 -461.0   library setup time

The setup time read from the flop's table at that slew is 1,374 ps. The flow
now leaves scan_en free (``flow_read_sdc`` sets ``::scan_enable_free``), so
repair buffers its nets and hold repair sees the shift paths. Sign-off still
holds it at 0 in mode func.

The third group is the first stitcher's correction lanes, whose products
did not fit one cycle. With 95,147 cells the stitcher also held the top at
three times the specification's ceiling of 34,000 own cells and stretched the
die to 7.6:1. The stitcher was reworked to one correction lane per side with
an iterative excess unit and two-stage multipliers (40,493 cells at
synthesis), which replaces these paths.

3 Not checked here
==================

Hold repair, the clock tree and routing were not run on this netlist.
