==============================
Arucast-CFR release notes
==============================

Changes after release 1.1
=========================

These commits are not released. Their layouts and sign-off results come
from run 39 (runs/39_write_data.rst).

* BLOCK_LATE is set after every enabled abandoned block, whatever its
  length (3e68db6). An abandoned block of eight words or fewer never set
  it in release 1.1, since the engine returned the late mark only in the
  slot of drain word 8. The bit now reads 1 by the time the block's word
  0 has left m_axis (interface specification, section 3).
* The second stage of the two DSP reset synchronizers is a plain
  register (3e68db6). In release 1.1 rst_dsp_n's asynchronous fall
  reached the D inputs of the output-port registers and of 403 other
  registers without a reset, so an edge could take part of a word. The
  ports are still zero from the second clk_dsp edge after rst_dsp_n
  falls, and release timing is unchanged.
* The interface specification gives the wait states of every DSP
  register access, the window in which an access made as rst_dsp_n falls
  still completes, and when the control set re-sent after a reset takes
  effect.
* The lock holds the specification's planned sizes, and every level
  misses them (signoff/pending), so no level is signed off.
* The host interface's request side takes hresetn only through the
  retiming stage of its synchronizer, as a synchronous reset (a6c5d25).
  Before, hresetn's asynchronous assertion reached the load enables of the
  42 held request registers, so a reset just before an hclk edge could
  change a request that the DSP side was taking. The port still answers
  OKAY while hresetn is low and captures a transfer in the first cycle
  after the release (interface specification, section 6.1).
* A write request carries data that the request side took from
  ahb_hwdata at least one hclk edge before the request leaves (90731f1).
  With a6c5d25 alone, a write met by a fall of hresetn in its first
  data-phase cycle still left at the next edge with whatever the master,
  reset with hresetn, then drove, so a PULSE write could set its tap to 0
  and a THRESHOLD write could send threshold 0. The write now takes
  effect with the host's data or not at all. Writes hold ahb_hreadyout
  low one hclk cycle longer (6 cycles, 17 to 18 for an accepted PULSE
  write), within interface section 4. The testbench's host_reset run cuts
  a PULSE, a THRESHOLD and a CTRL write this way (op 08).
* New own check: scripts/check_resets.tcl (make resets-final) on each
  top's final netlist. It passes for both resets.
* The engine's core takes the nearest whole number of rows, so it starts
  at 52.4% in the same outline (1fdfad1).
* The top's clock stage gives the east region four taps and its clock
  gates a fifth, the west region two, and balances every region to the
  flops' mean arrival. The ECO splits a clock leaf over 60 ps of slew at
  SS, and the finish stage removes pieces of the supply grid that reach
  nothing (3b68a62, 6c34353).
* make signoff runs the tops' sign-offs and the own checks one at a time
  under a lock, so that it fits a 48 GB machine (39e0752).

Release 1.1
===========

Release 1.1 is commit f5ebe6d, tagged v1.1.
Its layouts, views and sign-off results come from run 36: ``make -k -j4
signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean checkout of
9e90cf0 in an empty build folder (runs/36_release.rst). The commits after
9e90cf0 change no input of a flow stage: the release commit adds
runs/signoff.csv as run 36 recorded it, the record and the documents.

What changed since release 1.0:

* Placement is two make stages at every level (e984130): global placement
  with the scan chains saves place_global.odb, and repair, legalization
  and mirroring run in a new session on it. In one session the mirroring
  step gave revision B's top six other cell orientations from run to run
  (runs 33 and 34, runs/34_placement_repeat.rst); in a new session it gave
  one result, and the other three levels' placements stayed byte for byte
  as they were.
* Revision B's top Liberty views are run 35's (07f1f01), which run 36
  rebuilt byte for byte.
* No RTL, constraint, outline or sign-off configuration changed.

Verification of release 1.1 (run 36):

* Sign-off from make signoff: SIGNOFF PASS at cfr_engine (29 checks),
  cfr_engine_revb (30), cfr_top (30) and cfr_top_revb (31), each
  level's rebuilt check holding the committed views to the rebuilt ones.
  This is the first make signoff that passes all four levels.
* Every stage database of run 36 equals run 34's (both engines and
  revision A's top) or run 35's (revision B's top), so every level's flow
  repeats at eight threads from a clean checkout.
* Timing: +30.7 / +5.0 ps (cfr_engine), +23.4 / +5.2 ps
  (cfr_engine_revb), +16.7 / +4.2 ps (cfr_top), +7.5 / +5.0 ps (cfr_top_revb).
  IR drop (VDD / VSS): 0.373 / 0.381% in each engine, 1.87 / 1.58% and
  1.89% at the tops.
* The project's own checks from the same run: flat timing of each top with every engine copy in both modes at SS
  and FF (revision A +16.7 / +1.5 ps, revision B setup +7.5 ps, hold +5.0 ps at FF), scan shift of
  every chain of the final netlists (48 chains and 57,704 flops at each
  top, 4 chains and 5,493 flops at each engine), the four-state reset
  simulation, the Vt mix (SLVT 0.5%), the floorplan, channel and
  scan-chain checks, revision B's pin rule against revision A at both
  levels, the feed points of the bump model, and clock insertion, skew
  and boundary cost. All pass but the clock boundary classes of both
  tops, which stand in signoff/pending; the planted faults of the flat
  timing, scan, floorplan, pin, feed-point and clock checks were caught
  in the same run.
* Sign-off with its release bars (``signoff run --release``) on run 36's
  databases: SIGNOFF PASS at cfr_engine (30 checks) and cfr_engine_revb
  (31), its record check comparing with run 36's recorded figures; not run
  at the tops.

Open items of release 1.1
-------------------------

* Clock boundary cost at both tops. The project's clock check measures
  the 5% OCV cost on the non-common clock path of every boundary path
  class at SS against the setup uncertainty of 28 ps (specification,
  section 9.4). No clk_dsp class meets it. In run 36 the inputs against
  the reference register cost 84.0 ps in revision A and 81.7 ps in
  revision B, spine to spine 75.0 and 72.6 ps, spine to engine 43.2 and
  45.1 ps; the hclk classes pass. Cause: each region hangs on its own
  delay chain from the port, the engines' 266 ps trees lie behind their
  pins where no common-path credit reaches, and a port's budget on a
  reference register gets no common-path credit. Three attempts missed it
  (signoff/pending). Sign-off's own timing, with its 28 ps uncertainty and
  5% derate on every path, passes at both tops.
* Revision B's ECO at the top stops twice on DRT-1231 (a pin without an
  access point, on cells that repair did not touch: the same two pins in
  runs 33, 35 and 36) and completes in its second new start, which adds
  about 50 minutes to make signoff.
* The top's own cells: 41,643 without buffers and ties, 2.4 times the
  17,000 that the specification plans (section 12), mainly through the
  stitcher, and each engine 44,655 cells at synthesis in run 36 against
  a plan of 26,000. The size check of this release held the levels to
  1.5 times twice the plan (51,000 and 78,000), so it did not judge the
  plan.
* Revision B's east region holds 70.2% of its area after routing (64.2%
  at its start, revision A 60%), and its top rows above the last M8 pair
  hang from M7 over about 12 um. Both levels of revision B route clean,
  and its IR figure (1.89%) includes those rows.
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws (36 of 156).
* Mutants that survive the bench are listed in runs/10_ci.rst with the
  reason for each; five of them no input can reach.
* The tops have not been run with sign-off's release bars (``signoff run
  --release``); both engines passed them on run 36's databases.

The rest of this file is release 1.0's, as it was released.


Release 1.0
===========

Release 1.0 is commit f77665d, tagged v1.0. Its layouts, views and
sign-off results come from run 33: ``make -k -j4 signoff THREADS=8
SIGNOFF_RECORD=--record`` from a clean checkout of 21aaf3a in an empty
build folder (runs/33_release.rst). The commits after 21aaf3a change no
input of a flow stage: f9f7bd0 commits revision B's top Liberty views of
run 33, and the release commit adds the figures of the pending rows,
runs/signoff.csv as run 33 recorded it, the records and the documents.

Contents
--------

* The RTL (rtl/, SystemVerilog), frozen at bd2f8a8, with its bit-exact
  reference model (model/), the self-checking testbench (tb/) and the
  generated bench cases (tests/cases/).
* Constraints for the modes func and shift at both levels (constraints/).
* The layout flow (flow/, make), which builds four levels from those
  sources: cfr_engine and cfr_top of revision A (992.468 x 145 um), and
  cfr_engine_revb and cfr_top_revb of revision B (992.468 x 134.73 um) on
  revision A's synthesized netlists and pins.
* The hand-off views that make handoff writes for every level of both
  revisions: GDS, LEF abstract, Liberty at SS, TT and FF (one session for
  each corner, no driving cell on the clock port), the final netlist, SPEF
  at each corner and a plain SDC of each mode. The LEF and Liberty of all
  four levels are committed under views/ and held to the rebuilt ones by
  sign-off's rebuilt check.
* The sign-off configurations (signoff/), the project's own checks
  (scripts/) and the records of every run (runs/).
* The specification, the interface specification, the integration notes
  and the design review (doc/).

Verification
------------

Everything below was run in run 33 (runs/33_release.rst), unless it names
another run.

* Sign-off (the machine's ``signoff`` command, the project's sign-off),
  from make signoff: cfr_engine SIGNOFF PASS with 29 checks, cfr_engine_revb
  SIGNOFF PASS with 30, cfr_top SIGNOFF PASS with 30. cfr_top_revb passed
  30 checks and failed its rebuilt check, since its Liberty views differ
  from those committed after run 32; with run 33's views committed
  (f9f7bd0), the sign-off command run alone on run 33's databases gave
  SIGNOFF PASS with 32 checks, its rebuilt check and its record check against make's recorded figures among them. The checks cover, among others, the RTL bench against the
  bit-exact model (16 cases at each level), coverage and mutants, gate
  simulation, equivalence of the final netlists with synthesis and of
  revision B with revision A ([frozen]), timing in both modes at SS, TT
  and FF, electrical limits, power, static IR drop with the bump model,
  DRC, LVS, clock crossings, the SDC and the RTL comparison.
* Timing: setup / hold WNS +30.7 / +5.0 ps (cfr_engine), +23.4 / +5.2 ps
  (cfr_engine_revb), +16.7 / +4.2 ps (cfr_top), +4.0 / +5.0 ps
  (cfr_top_revb), at 941 ps with 5% OCV and 28 ps of setup uncertainty.
  Static IR drop (VDD / VSS): 0.373 / 0.381% in each engine, 1.87 / 1.58%
  in revision A's top and 1.89 / 1.62% in revision B's, against 0.5% and
  2.5%.
* The project's own checks, from make signoff at each top and engine: flat
  timing of each top with every engine copy in both modes at SS and FF
  (revision A +16.7 / +1.5 ps, revision B +4.0 / +5.0 ps), scan shift of
  every chain of the final netlists (48 chains, 57,704 flops at each top),
  the four-state reset simulation, the Vt mix (SLVT 0.5%), the floorplan,
  channel and scan-chain checks, revision B's pin rule against revision A
  at both levels, the feed points of the bump model, and clock insertion,
  skew and boundary cost. All pass but the clock boundary classes of both
  tops, which stand in signoff/pending. The flat timing, scan shift,
  floorplan, pin, feed-point and clock checks were each seen to fail on a
  planted fault in the same run (the scan plants at revision A's levels
  only); the Vt mix and the four-state simulation have no plant in make
  signoff and were seen to fail on planted faults in run 12
  (runs/12_own_checks.rst).
* Continuous integration (``make ci`` through .ci/run on a clean clone
  with an empty HOME): the sign-off command on the sources of both levels
  (lock, design, bench, coverage, mutants), the model's tests, the
  engine's flow through global placement with sign-off's early check, the
  top's synthesis with its early check, and the engine's floorplan and
  scan check.

Open items
----------

* Clock boundary cost at both tops. The project's clock check measures
  the 5% OCV cost on the non-common clock path of every boundary path
  class at SS against the setup uncertainty of 28 ps (specification,
  section 9.4). No clk_dsp class meets it. In run 33 the inputs against
  the reference register cost 84.0 ps in revision A and 81.6 ps in
  revision B, spine to spine 75.0 and 72.6 ps, spine to engine 43.2 and
  45.1 ps; the hclk classes pass. Cause: each region hangs on its own
  delay chain from the port, the engines' 266 ps trees lie behind their
  pins where no common-path credit reaches, and a port's budget on a
  reference register gets no common-path credit. Three attempts missed it
  (signoff/pending). Sign-off's own timing, with its 28 ps uncertainty and
  5% derate on every path, passes at both tops.
* Revision B's top did not repeat between runs 32 and 33: its LEF is the
  same, but its Liberty views differ in up to 345 entries (timing by up to
  12.6 ps at SS). make signoff's sign-off of cfr_top_revb therefore failed
  its rebuilt check against run 32's committed views, and passed every
  other check. Run 33's views are committed, and the sign-off run alone on
  run 33's databases holds them (runs/33_release.rst). The stage where
  the runs part is not known (run 32's logs are lost); revision A's top
  and both engines repeat exactly.
* Revision B's ECO at the top stops twice on DRT-1231 (a pin without an
  access point, on cells that repair did not touch) and completes in its
  second new start, which adds about 50 minutes to make signoff.
* The top's own cells: 41,643 without buffers and ties, 2.4 times the
  17,000 that the specification plans (section 12), mainly through the
  stitcher, and each engine about 44,000 cells at synthesis against a
  plan of 26,000. The size check of this release held the levels to 1.5
  times twice the plan (51,000 and 78,000), so it did not judge the plan.
* Revision B's east region holds 70.2% of its area after routing (64.2%
  at its start, revision A 60%), and its top rows above the last M8 pair
  hang from M7 over about 12 um. Both levels of revision B route clean,
  and its IR figure (1.89%) includes those rows.
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws.
* Mutants that survive the bench are listed in runs/10_ci.rst with the
  reason for each; five of them no input can reach.
* Sign-off ran without its release bars (``signoff run --release``),
  which the release run does not ask for; no level has been judged by
  them.
