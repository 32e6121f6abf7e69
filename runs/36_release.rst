==============================================================
Run 36: the release run of 1.1, all four levels from one make
==============================================================

Command
-------

``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean
checkout of 9e90cf0 (the flow of e984130, with run 35's views of
revision B's top committed) in an empty build folder, started at 05:41
and ended at 10:56 (5 h 15 min). Its purpose was to show, from one make signoff, that
every level rebuilds its committed views and passes sign-off, revision
B's top included, which make signoff had not shown in runs 33 and 34.

Beside it, from 07:11 to 07:53, the sign-off command ran with its release
bars on both engines (below), at nice 10, in a separate clone of
9e90cf0 whose build folder held copies of run 36's engine folders. The
tops' routing ran meanwhile and took 5,234 and 5,239 s, against 4,170 to
4,390 s in runs 33 to 35; its databases are equal to those runs' all the
same.

Stage databases
---------------

Each stage database and view of run 36 was compared, as it appeared, with
the same file of an earlier run kept on this machine (md5): both engines
and revision A's top with run 34, revision B's top with run 35, the first
run of its flow with placement in two sessions.

=========================== ========== ========== ========== ==========
Database                    cfr_engine cfr_engine cfr_top    cfr_top
                                       _revb                 _revb
=========================== ========== ========== ========== ==========
compared with run           34         34         34         35
floorplan.odb               equal      equal      equal      equal
place_global.odb            equal      equal      equal      equal
place.odb                   equal      equal      equal      equal
clock.odb                   equal      equal      equal      equal
route_global.odb            equal      equal      equal      equal
route.odb                   equal      equal      equal      equal
eco.odb                     equal      equal      equal      equal
final.odb                   equal      equal      equal      equal
LEF and Liberty views       equal      equal      equal      equal
=========================== ========== ========== ========== ==========

So every level's flow repeated at eight threads from a clean checkout,
revision B's top included: its ECO again stopped twice on DRT-1231 on
the same pins as in runs 33 and 35 (u_spine_5/cfg_data_out[18]_reg/SE,
then u_spine_6/fwd_data_out[42]_reg/SI) and ended with the same
database. Both engines and revision A's top are those of runs 33 and 34.

Results
-------

=================== =============== =============== =============== ===============
Item                cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
make sign-off       SIGNOFF PASS,   SIGNOFF PASS,   SIGNOFF PASS,   SIGNOFF PASS,
                    29 checks       30 checks       30 checks       31 checks
Rebuilt views       4 of 4          4 of 4          4 of 4          4 of 4
Setup / hold WNS    +30.7 / +5.0 ps +23.4 / +5.2 ps +16.7 / +4.2 ps +7.5 / +5.0 ps
IR drop (worst)     0.381%          0.381%          1.87%           1.89%
Power, TT           15.54 mW        15.51 mW        149.9 mW        149.7 mW
die_area_um2        14,332          13,191          143,908         133,715
Own checks          pass            pass            pass; clocks    pass; clocks
                                                    OPEN (8         OPEN (8
                                                    boundary        boundary
                                                    classes on the  classes on the
                                                    pending list)   pending list)
=================== =============== =============== =============== ===============

make signoff ended with "signoff: every step passed" and exit status 0.
Under --record the record check writes runs/signoff.csv and judges
nothing, so it is not applicable at any level; that is why revision B's
top counts 31 checks here against 32 in its run alone on run 35's
databases, where the record was compared. runs/signoff.csv is run 36's:
the rows of both engines and revision A's top equal run 33's, and
revision B's top's rows now give run 35's and 36's figures (setup
+7.5 ps against +4.0 ps in run 33).

The project's own checks from make (build/signoff_steps), all at 9e90cf0:

* flat timing, both modes, SS and FF, every engine copy: cfr_top setup
  +16.7 ps, hold +1.5 ps at FF; cfr_top_revb setup +7.5 ps, hold +5.0 ps at FF; the planted
  missing SPEF is caught at both tops.
* scan shift: 48 chains and 57,704 flops at each top, 4 chains and 5,493
  flops at each engine, pass; the planted cut chain (top) and skipped
  stage (engine) are caught.
* four-state reset simulation (xcheck): pass at both tops.
* Vt mix: SLVT 0.5% of the final cells at both tops (at most 32%).
* floorplan, channels and scan chains: 35 of 35 at each top, 28 of 28 at
  each engine; the planted moved engine and the planted cell in a
  keep-out are caught.
* revision B's pins (check-pins): 9 of 9, the 9 north pins 10.27 um lower
  in revision A's order, every west, east and south pin at revision A's
  coordinates; the planted moved pin is caught.
* feed points: both tops' grids match signoff/cfr_top.power.toml (234
  VDD and 234 VSS points); the planted moved point fails.
* clocks: engine insertion and skew pass (skew 31.7 and 26.7 ps at SS);
  the tops' clk_dsp skew passes (85.8 and 76.7 ps at SS, 79.0 and 74.6
  ps at FF, against 94.1 ps); the hclk classes pass; the planted bad
  input is caught; the clk_dsp boundary classes stay open through
  signoff/pending, with run 33's figures at revision A and run 35's at
  revision B:

======================= ========= ============
Class                   cfr_top   cfr_top_revb
======================= ========= ============
clk_dsp inputs vs ref.  84.0 ps   81.7 ps
spine to spine          75.0 ps   72.6 ps
spine to east           51.5 ps   50.4 ps
spine to engine         43.2 ps   45.1 ps
engine to spine         42.9 ps   44.2 ps
east to spine           40.8 ps   41.0 ps
spine to west           35.5 ps   36.7 ps
west to spine           35.5 ps   36.8 ps
======================= ========= ============

Stage times: synthesis 49 s; the engines to their views in 57 minutes
(global placement 210 and 199 s, routing 1,678 and 1,709 s, ECO 1,002
and 1,005 s); the tops' global placement 1,370 and 1,352 s, placement 224
and 218 s, clock 525 and 561 s, routing 5,234 and 5,239 s, ECO 2,029 s
(A) and 4,795 s (B, with its two new starts after DRT-1231); the
tops' sign-offs 49 (09:22 to 10:11, beside revision B's ECO) and 42 (10:10 to 10:52, beside the own checks) minutes.

Release bars at the engines
---------------------------

``signoff run signoff/NAME.toml --release --out
build/signoff_release/NAME`` on run 36's engine databases, without
--record, so that the record check compares with the figures that run 36
recorded:

* cfr_engine: SIGNOFF PASS, 30 checks (record 16 of 16), frozen, antenna,
  levels and faults not applicable; 1,008 s.
* cfr_engine_revb: SIGNOFF PASS, 31 checks (record 16 of 16), antenna,
  levels and faults not applicable.

Both printed the same checks and notes as make's runs; the DRC again ran
on 36 of the engine's 156 windows. The tops were not run with the release
bars.

Open after run 36
-----------------

* Clock boundary cost at both tops (figures above; signoff/pending). Three
  attempts missed it; sign-off's own timing, with its 28 ps uncertainty
  and 5% derate on every path, passes at both tops.
* Revision B's ECO at the top stops twice on DRT-1231 and completes in
  its second new start, about 50 minutes of make signoff.
* The top's own cells: 41,643 without buffers and ties, against the
  34,000 planned (specification, section 12); under the sign-off size
  check's bar of 51,000.
* The tops have not been judged by the release bars.
