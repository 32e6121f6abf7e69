=====================================================================
Run 25: both levels from a clean checkout with the top's fixes
=====================================================================

Commit c5f7015, cloned into an empty worktree whose build folder was an
empty folder, and started with::

   make -j2 signoff SIGNOFF_FIRST= THREADS=12 SIGNOFF_RECORD=--record

THREADS=12, since nothing else ran on the machine for most of the run.
The router used about four cores on average all the same (cpu time 2 h
02 min in 31 min of its first pass): the flow's session script set four
threads over the command line's (found after run 26), so every stage of
this run, as of runs 20 and 24, ran with four threads. The engine's sign-off step ran
by its own make target (``make signoff-engine SIGNOFF_RECORD=--record
THREADS=12``) as soon as the engine's hand-off views were written, while
the top was placed, as in run 20.

This run is the first from make with the fixes for grid, electrical and
slack (13b4432, 0d54347, 8aae741, c6eb339), the flat-timing script that
counts the SE pins apart (836fb08), and the tree stage's long-net split and
chain-end rotation (5dd71e1).

Engine
------

Rebuilt from RTL in 60 + 18 + 274 + 192 + 2,414 + 1,852 + 29 s (synthesis
to finish) and 76 + 75 + 70 s for its hand-off views. The sign-off
command::

   SIGNOFF PASS cfr_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.025359 hold_slack_ns=0.005134 power_mw=15.541 cell_area_um2=6121.2

The recorded figures are those of runs 14, 16 and 20 to the last digit
(runs/signoff.csv unchanged for the engine).

Top
---

=================================== ============ ============
Figure                              Run 20       Run 25
                                    (THREADS=8)  (THREADS=12)
=================================== ============ ============
Placed standard cells               not read     54,310
Placement WNS, slow (ideal)         -108.7 ps    -108.7 ps
Tree nets split                     none         27
Chains rotated                      none         2
Clock stage WNS / hold              +6.1 / +0.6  +2.2 / +2.0
Global route overflow               0            0
Global route WNS / hold             +6.0 / -3.7  +14.0 / -10.4
Detailed routing passes             7            7
Router markers at the end           0            0
Routed WNS / hold (before ECO)      +22.0 / -6.1 +35.3 / -7.7
Cells after routing                 58,168       58,564
Route stage run time                7,090 s      8,144 s
ECO hold buffers                    186          225
=================================== ============ ============

The tree stage split 27 tree nets wider than 80 um and rotated the chains
of scan_in[33] (ends -12.9 and +45.7 ps off the mean clk_dsp arrival of
638.4 ps, then -12.8 and -12.9 ps, 495 um of wire) and scan_in[34] (+24.2
and +34.4 ps, then -14.4 and -14.4 ps, 546 um); the other chains' ends lie
within 26.3 ps of the mean. These figures equal run 24's, whose placement
and tree stage were started with THREADS=8 (four threads in fact, as here).

The top's routing stage took 8,144 s: pin access 23 minutes, then seven
passes of the detailed router (10,291, 2,237, 1,764, 68, 11, 11 and 0
markers), with no antenna net left. The router worked on about four cores
of the twelve given.

Its ECO stage found 209 hold endpoints on the routed parasitics (-10.5 ps
at FF) and inserted 225 hold buffers (+5.0 ps in its own repair). Its
detailed routing stopped with DRT-1231 (a scan-enable pin of
u_stitcher/u_pulse.g_tap[53].value[17]_reg without an access point), and
the stage routed that register's nets again, as it is written to do,
starting over from pin access. That second routing began at 14:59 UTC, and
its first pass counted 6,071 markers at 70% of the die ten minutes later, so
it seems to redo far more than the touched nets' wires (its first attempt had
counted 17 markers at 20%); the cause was not read.

The run was stopped during that second routing of the ECO stage, for lack
of time. Its build folder was kept, and the same command was started again
in the same worktree at 15:33 UTC (log make_signoff2.log there): make found
no ECO database and redid the ECO stage from the routed database, then the
finish stage and the sign-off steps. Nothing was built outside make.

ECO and finish
--------------

The second ECO stage did what the first had done: 209 hold endpoints
(-10.5 ps at FF), 225 hold buffers, 447 nets to route again, DRT-1231 on the
same pin at 20% of the first pass, and a second routing in the same
session. That routing counted 18,407 markers after its first pass, about
as many as the top's full routing (10,291), and ended with 26 markers after
its last: in one session, a second detailed_route after a failed one
routes the whole die again. The stage took 8,078 s and reported:

=================================== ============
Figure (flow's own parasitics)      Run 25 ECO
=================================== ============
Cells added or resized              225
Nets routed again                   452
Routing restarts                    1
Router markers at the end           26
Setup WNS, slow                     +37.0 ps
Hold WNS, fast                      -4.4 ps (2 endpoints)
Standard cells                      58,789
=================================== ============

The hold misses are those that the second routing made after the hold
repair had run. Since 63db873, the ECO stage saves its
database and routes again in a new OpenROAD session (flow/lib/eco.sh);
that has not yet been run from make.

Sign-off
--------

The engine: SIGNOFF PASS, 27 checks, the figures of run 14 (above).

The top, ``signoff run signoff/cfr_top.toml --record`` from ``make
signoff``: SIGNOFF FAIL, 23 checks passed (DRC on 300 of 1,500 windows with
0 markers beyond the stock rule classes, LVS, equivalence, RTL comparison,
routing, gate-level simulation, power 150.11 mW at TT among them). It
failed or left open:

=============== ==================================================================
Check           Result
=============== ==================================================================
grid            every item passes; fails only because the pending row for the
                cut-off via stacks is no longer needed: the grid is one piece
clocks          every item passes; fails only because the pending rows for the
                port skew and the spine clock slews are no longer needed
size            51,217 cells without buffers and ties against 51,000 (open); the
                top's netlist here is that of runs 17 to 20
ir              VDD 4.86% (34 mV at u_spine_4/ret_data_out[59]_reg, 516.4, 13.2
                um) and VSS 5.00% (35 mV at wire4919, 288.5, 14.0 um) against
                2.5% (open): the first measurement of the top's IR drop
slack           hold -14.9 ps at SS on 3 endpoints (u_spine_0/ret_threshold_out[1]
                to u_spine_1), -1.8 ps at TT on 1, -4.4 ps at FF on 2, in both
                modes (open); setup +37.0 ps
electrical      109 pins over the 320 ps slew at SS, worst 4.34 ns at the SE pins
                of u_stitcher/u_tail_buffer's clock gates (open): the test_mode
                net, one BUFx4 driving 102 clock gates' SE pins over 974 um, and
                the reset synchronizers' bypass gates after it
=============== ==================================================================

The test_mode net was left unbuffered because test_mode is held at 0 by
case analysis in the flow's SDC, which hides the net from repair_design,
as scan_en's nets were hidden before run 05; the sign-off command times
its slew. The placement and routing stages now release test_mode for
repair_design as they release scan_en (63db873), not
yet run from make.

The own checks (build/signoff_steps): floorplan and scan check 34 of 34
(top) and 28 of 28 (engine), each with its planted fault caught; scan shift
of all 48 chains and 57,704 flops of the final top, and of the engine's 4
chains, each with its planted fault caught; four-state reset simulation
pass; Vt mix 0.5% SLVT; feed points match the grid (a moved point fails);
clock insertion and skew of the engine pass, the top's clk_dsp insertion
mean 596.0 ps at SS and 385.9 ps at FF and skew 116.9 ps at SS stay open
(skew at FF 69.7 ps passes); flat timing fails on hold, -14.9 ps at SS and
-4.4 ps at FF, in both modes, with setup +28.9 ps (the planted missing
parasitics are caught). runs/signoff.csv holds this run's recorded figures.

runs/25_top_routed.png is the routed top before its ECO, drawn by
flow/lib/picture.tcl from this run's route.odb at 960 pixels: the eight
engines over the spine, the west region at the left and the routed east
region at the right. runs/25_top_final.png is the final top after the ECO
and fill, drawn the same way from final.odb.
