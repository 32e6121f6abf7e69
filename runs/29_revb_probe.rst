=====================================================================
Run 29: revision B floorplanned and placed on revision A's netlists
=====================================================================

Revision B's flow files were tried in a scratch build folder before they
were committed (5cf09f9), with four OpenROAD threads, on the synthesized
netlists and the final databases of run 26 as revision A's. Two details
differ from the committed flow: revision A's pins were read from run 26's
final databases, where the committed flow reads revision A's floorplans
(their pins were compared and are the same at both levels), and the
block views were given in a form that the committed Makefile no longer
uses. Nothing was routed.

Outline and utilization
-----------------------

The die loses 7% of revision A's 145 um along the north edge, rounded down
to the row grid, and every engine loses the same 10.27 um. The spine, the
margin above the engines, the width and the engines' places stay.

======================= ======================= =======================
Item                    Revision A              Revision B
======================= ======================= =======================
Top die                 992.468 x 145 um        992.468 x 134.73 um
                                                (499 rows)
Top area, goal          143,908 of 144,000 um2  133,715 of 133,920 um2
Engine die              111.1 x 129 um          111.1 x 118.73 um
Engine area, goal       14,332 of 14,335 um2    13,191 of 13,204 um2
Engine core             110.00 x 127.71 um      110.00 x 117.45 um
Engine start util.      52.5%                   57.1%
East region start util. 59.6%                   64.2% (67.0% placed)
======================= ======================= =======================

The engine's start is 5,794.3 um2 of cells and 1,580.0 um2 of macros over
12,919.3 um2 of core. Revision B's floorplan stops above 65% in the east
region, against 60% in revision A, because the region keeps its width.

Placement and tree
------------------

================================= =========== =========== ==============
Level, stage                      Cells       Setup WNS   Hold WNS, FF
                                              SS (ps)     (ps)
================================= =========== =========== ==============
cfr_engine_revb, placement        44,947      +9.6        -0.4
cfr_engine_revb, clock tree       47,239      -0.3        +6.4
cfr_top_revb, placement           45,159      -10.9       -0.6
================================= =========== =========== ==============

The top was placed on revision B's placed engine, since revision A's
engines are 9.27 um too tall for the lower die. Its setup total was
-30.4 ps at placement with ideal clocks, before repair.

Pins
----

scripts/check_pins.py compared the floorplans of both revisions:

=========== ======= ==================================================
Level       Pins    Result
=========== ======= ==================================================
cfr_engine  282     all on the south edge, every coordinate equal
cfr_top     335     65 west, 66 east and 195 south pins equal; the 9
                    north pins (peak_count[7:0], peak_valid) 10.27 um
                    lower, at the same x and layer, in the same order
=========== ======= ==================================================

The planted fault moves clk_dsp and is caught by pins/south. A moved north
pin, planted by hand, was caught by pins/north and pins/north_order.

Sign-off configuration
----------------------

The [frozen] table holds revision B's netlist to revision A's synthesized
one. Its choices were tried with --only frozen:

=================================== ==================================
Start against database              Result
=================================== ==================================
A's synth.v, A's final, no except   5,497 changes, all flops and scan
                                    outputs
A's synth.v, A's final, flops and   pass, at both levels
scan outputs excepted
A's synth.v, B's placed engine,     pass
same except
A's final.v, B's placed engine      5,620 changes
=================================== ==================================

A second layout buffers and names its nets anew, so revision A's final
netlist cannot be the start. Every flop is swapped to its scan twin and
stitched after synthesis, which is the reason given for the exception.
signoff --early passed on the placed revision B engine. On the top's
floorplan it failed constrained on three reset synchronizer inputs in
shift mode, as revision A's floorplan does before its chains are
stitched, and passed on the placed top.

Not run: routing, the ECO, fill, GDS, the views, sign-off of revision B,
and the equivalence check against revision A's netlist.
