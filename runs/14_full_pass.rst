=====================================
Run 14: first full pass of both levels
=====================================

Commit a43be3e, ``make final-engine handoff-engine`` and then ``make
final-top`` in a clean worktree with four threads, ``signoff run`` on each
level, and the project's own checks on the final databases. The engine
carries the synthesis fix of run 13 and the new hold repair on the routed
database; the top carries its trunk clock tree and reads the engine's
hand-off views from its floorplan on.

1 Engine
========

========================== ============ ============ ============ ============
Figure                     Placed       Clock tree   Routed       After ECO
========================== ============ ============ ============ ============
Standard cells             45,132       47,500       47,767       47,785
SLVT cells                 0.0%         0.1%         0.5%         0.5%
Setup WNS, slow            +14.3 ps     +2.6 ps      +25.4 ps     +25.4 ps
Hold WNS, fast             -0.4 ps      +8.2 ps      +1.5 ps      +5.1 ps
Router markers                                       0            0
Stage run time             522 s        344 s        3,240 s      1,700 s
========================== ============ ============ ============ ============

The routed wires left 18 endpoints under the 5 ps hold margin, all scan
inputs. The ECO stage added 18 hold buffers, placed them with every other
cell locked and routed their 36 nets again. Its detailed routing pass
covers the whole block and took most of the stage's 28 minutes.

The sign-off command passed every check (23 min):

.. code-block:: text

   figures: ... synth_cells=44655 ... cell_area_um2=6121.2 wire_length_um=1.7498e+05 power_mw=15.541 period_ns=0.941 setup_slack_ns=0.025359 hold_slack_ns=0.005134 ...
   SIGNOFF PASS cfr_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

========================== ==========================================================
Item                       Result
========================== ==========================================================
Setup, SS                  +25.4 ps, u_drain/strobe_word[4]_reg to a block buffer's clock gate
Hold, FF                   +5.1 ps, u_scale/product_q_high[11]_reg to a scan input
Port skew, SS              12.3 ps of 47.1 ps, 274 port registers
Clock slew, TT             35.1 ps of 60 ps
RTL comparison             7 of 7; 348 of 17,047 points rest on the random runs
IR drop                    VDD 0.373%, VSS 0.381% of 0.5%, at a pulse store
Power, TT                  15.54 mW, 8.53 mW of it in the memories
DRC                        0 beyond the 11,040 markers of 12 stock rule classes, on 36 of 156 windows
========================== ==========================================================

runs/signoff.csv holds the recorded figures. Against run 11, the RTL
comparison passes (run 13) and hold is met.

The project's own checks on the same engine:

=================== ==================================================== ===========
Check               Result                                               Bad input
=================== ==================================================== ===========
Flat timing         func: setup +25.4 ps, hold +5.1 ps; shift: setup     dropped SPEF
                    +7,529 ps, hold +5.1 ps (108 and 91 s)               caught
Scan shift          4 chains, 4,182 bits each, pass (85 s)               cut and skipped
                                                                         chain caught
Vt mix              SLVT 0.0%, 0.1%, 0.5% at placement, tree, final      earlier run
Clock insertion     SS 249.4 / 265.4 / 281.0 ps, skew 31.6 ps; FF mean   no tree
                    157.2 ps, skew 25.1 ps (extracted parasitics)        earlier run
=================== ==================================================== ===========

In shift, flat timing releases test_mode, because OpenSTA disables an
ICG's clock arc while its SE is held at 1 and the gated flops would go
untimed. Sign-off times them on its own.

Picture: 14_engine_routed.png.
