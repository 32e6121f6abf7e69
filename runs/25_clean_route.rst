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
of time, so the top has no final database, GDS or sign-off from it. None of
the fixes for grid, ir, electrical, slack, clocks and flat timing has been
judged by the sign-off command or the own checks yet; each stays open in
signoff/pending.

runs/25_top_routed.png is the routed top before its ECO, drawn by
flow/lib/picture.tcl from this run's route.odb at 960 pixels: the eight
engines over the spine, the west region at the left and the routed east
region at the right.
