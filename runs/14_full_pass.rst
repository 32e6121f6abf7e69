=====================================
Run 14: first full pass of both levels
=====================================

Commit a43be3e, ``make final-engine handoff-engine`` in a clean worktree
with four threads, ``signoff run`` on the engine and the project's own
checks on its final database; then ``make final-top`` from the same
worktree, at b56c61f from the top's clock stage on, which stopped at global
routing. The engine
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

2 Top
=====

The top was placed on the engine's hand-off views and given the trunk
clock tree of section 9.4 of the specification.

========================== ============ ============
Figure                     Placed       Clock tree
========================== ============ ============
Standard cells             54,985       60,977
SLVT cells                 0.0%         0.4%
Setup WNS, slow            -27.3 ps     -42.9 ps
Setup TNS, slow            -143.8 ps    -1,225.2 ps
Hold WNS, fast             -0.4 ps      -4.5 ps
East region utilization    62.1%        66.6%
Stage run time             1,294 s      1,119 s
========================== ============ ============

The tree put every region's mean arrival between 597.6 and 615.7 ps at SS
and fed the eight engine pins at 335.1 to 383.1 ps against a target of
356.2 ps, the flops' mean of 622.6 ps less the engine view's 266.4 ps of
insertion. The project's clock check read a clk_dsp skew of 79.7 ps at SS
and 68.8 ps at FF (limit 94.1 ps), and a mean insertion of 564.2 ps at SS
against its own 280 ps, which stands in signoff/pending. A first clock
stage stopped when hold repair reached its cap of 5,998 buffers with 5,305
endpoints under a 10 ps margin, most of them scan inputs in the stitcher;
with a 5 ps margin and a cap of a fifth of the cells, 4,488 buffers were
enough.

The floorplan and scan check passed 34 of 34 items on the placed top. A
partial sign-off run (rtl, equiv, structure, crossings, size) on the placed
top's netlist passed rtl (6 of 6), equiv and crossings, failed size as
listed in signoff/pending, and failed structure on eight unread AHB-Lite
inputs, which the configuration now lists with their reason.

Global routing of the top failed, so the top has no detailed routing, GDS
or sign-off run. The route stage stopped on its overflow gate after 50
rounds of congestion repair:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              452368        241534           53.39%             6 /  2 / 2981
   M3              761676        336891           44.23%             3 /  5 / 1638
   M4              715817        285049           39.82%            13 /  2 / 1609
   M5              675806        155901           23.07%             3 /  6 / 304
   M6              422607        130680           30.92%            13 /  2 / 688
   M7              482070         19188            3.98%             5 /  4 / 150
   Total          3510344       1169243           33.31%            43 / 21 / 7370
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report places the overflow in the 10 um spine, on the
horizontal layers, among the forward, return and configuration chains
(fwd_data, ret_data, cfg_data, ret_rec_excess) and the spine stages' own
nets. The engines block M1 to M6 over their outlines and the top may use
only M7, a vertical layer, above them, so every east-west signal must pass
through the spine. Separate global routes of the clocked top, ten rounds
each, measured the effect of the layer adjustments:

============================================ ================== ==========
Adjustments M2, M3, M4, M5, M6, M7           Database           Overflow
============================================ ================== ==========
0.50, 0.35, 0.25, 0.20, 0.20, 0.20 (flow)    placed             1,911
0.50, 0.35, 0.25, 0.20, 0.20, 0.20 (flow)    clocked            2,558
0.35, 0.35, 0.15, 0.20, 0.10, 0.20           clocked            671
0.25, 0.30, 0.10, 0.15, 0.05, 0.10           clocked            398
same, fifty rounds                           clocked            1,050
============================================ ================== ==========

Lower adjustments leave fewer overflows but never none, and more rounds
make it worse, so the spine lacks horizontal tracks rather than a setting.
