=====================================================================
Run 37: BLOCK_LATE and DSP reset mends, both revisions laid out again
=====================================================================

Cause
-----

Two RTL faults were mended at 3e68db6. An abandoned block of eight words
or fewer never set BLOCK_LATE, because cfr_drain returned the late mark
only in the count slot (drain word 8), which such a block never has; the
mark now returns in the slot of word 0. Both stages of the DSP reset
synchronizers were cleared by rst_dsp_n, so rst_west_n and
rst_east_local_n fell at the moment of the raw reset and reached the D
inputs of 478 registers without a reset over different delays, the 75
output-port registers among them; the second stage of the two DSP
synchronizers is now a plain register that retimes the assertion. Both
change the RTL of both levels, so every level was laid out again.

Tests that fail before the mends:

* The bench run long_pause ends with enabled single-block sequences of 1,
  8 and 9 words, each followed by a pause of L + 40 cycles and a STATUS
  read (5189912). With cfr_drain.sv and cfr_stitcher.sv of 2c5a03c it
  fails 15 of 16 runs::

    ERROR 18428380 cycle 19521: operation 77: read 008 = 00000000, expected 00000002
    ERROR 19508380 cycle 20669: operation 80: read 008 = 00000000, expected 00000002

* scripts/check_resets.tcl (make resets-final, resets-final-revb) lists
  every data input that a register cleared from a reset port reaches. On
  the synthesized top of 2c5a03c::

    FAIL  cfr_top:rst_dsp_n      478 data inputs take the asserting rst_dsp_n (u_splitter 153,
          u_input_stage 1, u_spine_0 1, u_stitcher 243, u_output_stage 75, u_tag_pipe 5)

  After the mend rst_dsp_n passes. The planted input, which reads the
  retiming stages as cleared, must fail it and does.

Command
-------

The layout was ``make -k -j4 handoff handoff-revb THREADS=8`` from a
clean checkout of 3e68db6 in an empty build folder, 20:14 to 22:02
(1 h 48 min). The same clone then moved to the later commits below, none
of which changes a stage input but for the top's RTL: a comment in
cfr_top.sv (0e479a4) and a simulation-only assertion in
cfr_top_tag_pipe.sv (18dc081). Each time the top's synthesis ran again
and gave run 37's netlist byte for byte, so no later stage ran.

* ``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` at 8b9ef26
  (22:11): both engines failed gatesim from all ones, and the OOM killer
  ended both tops' sign-offs (below). The run was stopped at 22:36.
* ``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record SIGNOFF_JOBS=3``
  at 18dc081 (22:37): both engines' sign-offs and every own check; the
  OOM killer again ended both tops' sign-offs, which ran together beside
  the own checks.
* ``signoff run signoff/cfr_top.toml --record`` and then the same for
  cfr_top_revb, alone, on the same build from a clone at 14e16a6 (23:52 to 00:13 and 00:13 to 00:32).

Stage results
-------------

=================== =============== =============== =============== ===============
Stage               cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
placement           -3.9 / -0.5 ps  +6.9 / -0.5 ps  -57.3 / -0.1 ps -50.0 / -0.3 ps
after the tree      +4.5 / +8.2 ps  +1.5 / +5.4 ps  -1.0 / +1.3 ps  +1.8 / -8.1 ps
routed              +30.6 / -3.2 ps +30.2 / +0.2 ps +10.8 / -2.7 ps +23.3 / -4.9 ps
after the ECO       +30.6 / +4.4 ps +30.2 / +5.2 ps +10.8 / +4.8 ps +23.3 / +5.0 ps
router markers      0               0               0               0
ECO restarts        0               0               0               0
=================== =============== =============== =============== ===============

Setup is at SS and hold at FF, from the flow's own reports. Revision B's
top ECO ran without the two DRT-1231 restarts of runs 33, 35 and 36.
Stage times in seconds: global placement 138, 133, 319 and 342;
placement 38, 37, 143 and 135; clock 105, 117, 303 and 299; routing 725,
743, 2,747 and 2,803; ECO 486, 487, 983 and 974.

Sign-off
--------

=================== =============== =============== =============== ===============
Item                cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
verdict             SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN
checks passed       28              29              27              29
open                size            size            size, clocks,   size, levels
                                                    levels
rebuilt views       4 of 4          4 of 4          4 of 4          4 of 4
setup / hold WNS    +30.6 / +4.4 ps +30.2 / +5.2 ps +10.8 / +4.8 ps +23.3 / +5.0 ps
IR drop VDD / VSS   0.384 / 0.433%  0.373 / 0.381%  1.83 / 1.58%    1.94 / 1.64%
power, TT           15.52 mW        15.53 mW        149.7 mW        149.8 mW
cell area           6,115 um2       6,149 um2       9,230 um2       9,254 um2
worst slew, SS      234.8 ps        236.1 ps        287.0 ps        299.0 ps
=================== =============== =============== =============== ===============

The engines' rows come from make signoff at 18dc081 and the tops' from
their sign-offs alone at 14e16a6, which differs from 18dc081 only in a
row of signoff/pending. Revision B's equiv and frozen checks hold its
netlist to revision A's. The size items are open at every level, and the tops' levels
check reads the engine's OPEN as open.

Sign-off's clocks check at revision A's top found one clock pin over its
slew limit at TT, in both modes::

    fail slew/func/TT: 60.869 ps (at most 60), u_stitcher/u_pulse.g_tap[36].value[8]_reg/CLK; 1 of 13760 pins over

The pin is the far end of the leaf net behind that tap's clock gate, one
BUFx12f driving 15 flops over a 15 x 26 um box with 83.5 um of wire. No
stage repairs clock slew at TT, and it stands in signoff/pending. Its
first sign-off at 18dc081 read SIGNOFF FAIL for it; the run at 14e16a6
reads the row.

The OOM killer ended both tops' sign-offs twice under make signoff, where
they ran together beside the own checks (at 8b9ef26 also beside a
gate-level simulation and a synthesis started by hand). Each killed the
sign-off command's main process (5 to 10 GB) with 47 GB in use. A third
attempt ran the two tops together without the own checks, and revision
B's was killed again at 23:55. Run one after the other, both completed.

Own checks
----------

All from make signoff at 18dc081:

* flat timing, both modes, SS and FF, every engine copy: cfr_top setup
  +10.8 ps, hold +1.0 ps at FF; cfr_top_revb setup +23.3 ps, hold +0.9 ps
  at FF.
* scan shift: 48 chains and 57,712 flops at each top, 4 chains and 5,494
  flops at each engine; the planted cut chain and skipped stage are
  caught.
* reset assertion (check_resets.tcl) on both tops' final netlists:
  rst_dsp_n passes (2 cleared registers, 2 next stages, 2 scan inputs
  held off by scan_en); hresetn open with 42 held request registers; the
  planted retimed_as_cleared input is caught at revision A's top.
* four-state reset simulation (xcheck): pass at both tops.
* Vt mix: SLVT 0.5% (A) and 0.6% (B) of the tops' final cells.
* floorplan, channels and scan chains: 35 of 35 at each top, 28 of 28 at
  revision B's engine, 27 passed at revision A's engine with the start
  utilization open (52.51%); the planted faults are caught.
* revision B's pins (check-pins): 9 of 9.
* feed points: both tops' grids match signoff/cfr_top.power.toml; the
  planted moved point fails.
* clocks: engine insertion and skew pass (skew 32.7 and 27.7 ps at SS);
  revision A's clk_dsp skew 64.6 ps at SS and 59.7 ps at FF, revision B's
  84.9 ps at SS and 94.5 ps at FF (open); the hclk classes pass; both
  planted inputs fail through the open items (a long hclk leaf fails
  boundary/hclk_inputs_vs_reference, a dropped class fails
  boundary/spine_to_east/paths). The clk_dsp boundary classes stay open:

======================= ========= ============
Class                   cfr_top   cfr_top_revb
======================= ========= ============
clk_dsp inputs vs ref.  85.3 ps   83.6 ps
spine to spine          76.1 ps   72.9 ps
spine to east           44.8 ps   50.9 ps
spine to engine         39.4 ps   45.1 ps
engine to spine         38.9 ps   44.7 ps
east to spine           41.4 ps   41.1 ps
spine to west           38.6 ps   34.7 ps
west to spine           38.6 ps   34.8 ps
======================= ========= ============

Surviving mutants
-----------------

The engine's mutants catch 26 of 30 and 19 of 20 in control (bars 85% and
70%), the top's 30 of 30 and 20 of 20. The five engine survivors are the
mutations listed in runs/10_ci.rst, drawn under the same numbers, and
were examined by reasoning only:

* 13, 30 (cfr_scale.sv:74 and :152): the threshold travels 4 or 8 stages
  fewer, and every claim inside one engine's window has the same
  threshold.
* 17 (cfr_capture.sv:145, capture gate stuck at 1): writes after a window
  ends land only in the buffer that holds no block.
* 27 (cfr_pass_sequencer.sv:125): the second pass's detection starts 32
  cycles off, on samples outside the core, where no peak qualifies.
* 98 (cfr_capture.sv:165, late flag cleared at the wrong window start):
  word 0's drain strobe rewrites the flag one cycle before the drain reads
  it, and no window can start in that cycle.

Not run
-------

* Sign-off's release bars at any level.
* A second make from a clean checkout to show that run 37's stage
  databases repeat.
* A gate-level simulation with back-annotated delays of rst_dsp_n falling
  inside the port registers' setup window; the structural check above
  stands in for it.
