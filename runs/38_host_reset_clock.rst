===========================================================================
Run 38: host reset mend, top clock taps, engine core rows, one make signoff
===========================================================================

Cause
-----

The held request registers of the host interface (host_address,
host_write_data) have no reset, and their load enables combined
registers that hresetn cleared directly (access_valid) or through a
synchronizer whose two stages it cleared. A reset asserted just before an
hclk edge could load part of a request, or a re-send, while the DSP side
was taking the pending one. The request side now takes hresetn only
through the synchronizer's retiming stage, as a synchronous reset, and
only the response registers and a new data_phase flag keep the raw
hresetn (a6c5d25). The mend adds 35 cells to the top's synthesis (44,028
in all in sign-off's count, against run 37's 43,993).

Run 37's layout had also lost three figures that release 1.1 met: one
clock pin of revision A's top at 60.869 ps of slew at TT, revision B's
clk_dsp skew of 94.5 ps at FF, and the engine's start utilization of
52.51%, and its clock boundary classes were worse than run 36's. Three
flow changes went into this run with the mend:

* The engine's core takes the nearest whole number of rows (474 rather
  than 473), so run 37's netlist starts at 52.4% in the same outline
  (1fdfad1).
* The top's clock stage gives the east region four taps and its 88 clock
  gates a fifth, counted by the flops behind them, the west region a tap
  for each half, and balances every region to the mean arrival of all
  the top's flops. An engine tap takes no source over 100 um from its pin
  (3b68a62).
* The ECO splits a clock leaf whose slowest pin exceeds 60 ps at SS on
  the routed parasitics (3b68a62).

Tests that fail before the mend
-------------------------------

scripts/check_resets.tcl on the top synthesized at c2b7776 and at a6c5d25
(``make resets-final`` with RESETS_TOP and RESETS_HIERARCHY set to the
synthesized netlist)::

    OPEN  cfr_top:hresetn 42 data inputs take the asserting hresetn (u_host 42)
    PASS  cfr_top:hresetn 36 registers cleared; ... next synchronizer stage 1, cleared with hresetn 35

The testbench gained an access in the second hclk cycle after a host
release (1ff3292), and a LATENCY read after a host reset that covers one
hclk edge together with an exact wait-state count for refused reads during
a DSP reset (3b38bd7). Each catches a hand-made mutant of cfr_host.sv that
had passed all twelve bench runs.

Clock trials
------------

The clock stage was run alone on run 37's placed tops, with
scripts/check_clocks.tcl on the placement estimate, to judge the tap
changes before this run. Run 37's own clock stage read as follows against
the last trial, which is the committed code:

======================= ============ ============ ============ ============
Class at the tree       run 37, A    trial, A     run 37, B    trial, B
======================= ============ ============ ============ ============
clk_dsp inputs vs ref.  85.5 ps      83.8 ps      83.2 ps      81.8 ps
spine to spine          75.4 ps      72.6 ps      72.8 ps      70.1 ps
spine to east           45.0 ps      41.5 ps      49.6 ps      48.1 ps
spine to engine         39.2 ps      37.8 ps      46.8 ps      37.0 ps
engine to spine         38.8 ps      37.5 ps      46.3 ps      37.1 ps
east to spine           41.2 ps      37.3 ps      40.9 ps      37.3 ps
spine to west           38.8 ps      34.5 ps      35.3 ps      31.8 ps
west to spine           38.8 ps      34.5 ps      35.5 ps      31.8 ps
clk_dsp skew, SS / FF   58.3 / 53.7  51.1 / 44.5  82.7 / 66.9  46.0 / 48.0
======================= ============ ============ ============ ============

Before the engine taps were held within 100 um of their pins, engine 0's
tap hung on a trunk buffer 270 um away. That wire slowed the trunk by 50
ps after the balance and put revision B's west scan chain ends 50 to 62
ps off the mean, and the clock stage stopped. A split of the east region
into eight parts raised the flops' mean by 10 to 22 ps and cost revision
B's inputs class 6 ps, and was not kept.

Command
-------

Layout: ``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` from a
clean checkout of 3b68a62 in an empty build folder, 02:21 to 04:16. No
stage failed. The engines' sign-offs failed only their rebuilt checks,
since the layout had changed every view, and the make was stopped
(04:16). The views were committed (17ad705, no stage input), the clone
moved to it and the sign-off reports were deleted.

The second make signoff (04:19) gave SIGNOFF OPEN at both engines and at
revision A's top, and SIGNOFF FAIL at revision B's top: its grid check
found two VSS shapes cut off, and its IR check could not run on VSS::

    connected/VSS fail 2 pins and shapes are cut off: M6 (686.580um, 133.209um) - (688.672um, 133.497um),
                       M7 (688.128um, 130.509um) - (688.672um, 133.497um)

The engine's new core row moved its obstruction 0.3 um into the top's
last M6 stripe of VSS, which pdngen then cut over every engine, leaving
an M6 stub and an M7 strap joined to nothing in the channel between
engines 5 and 6. The finish stage now removes such pieces (6c34353). A
third make signoff at 6c34353 finished every level again and then began
the top's whole flow again, because the finish stage writes the time into
each GDS and the top's stages hash the engine's GDS among their inputs.
It was stopped during the top's global placement, before any stage
database but floorplan.odb had been written. The rest ran as::

    make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record \
      -o build/flow/cfr_top/place_global.inputs ... -o build/flow/cfr_top_revb/eco.inputs

(05:29 to 06:35) with make's -o option on the place_global, place, clock,
route and ECO stamps of both tops, so that run 38's top layouts stand. It
finished both tops again (the island step removed three VSS shapes at
revision B, none elsewhere), wrote their views, which equal the committed
ones, and signed off all four levels. The own checks (make signoff's
batch of steps) run make again in each step, and -o does not pass to a
sub-make, so their first start at 06:35 began the top's global placement
again and was stopped within a minute. They were run at 06:37 as the same
batch of steps, four at a time under the memory lock, with -o given on
every stage stamp of the build in each step's make. Two steps call make
once more inside: xcheck-final was run as its command
(scripts/xcheck.py on both final netlists), and flat-timing-revb as
``make flat-timing FLAT_LEVEL=cfr_top_revb`` with the same -o options.

Stage results
-------------

=================== =============== =============== =============== ===============
Stage               cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
placement           -1.2 / -0.5 ps  -5.3 / -0.4 ps  -46.9 / -0.4 ps -17.6 / -0.3 ps
after the tree      +2.8 / +7.5 ps  +2.2 / +8.4 ps  0.0 / -1.6 ps   -12.4 / +1.2 ps
routed              +27.2 / +3.6 ps +30.9 / +4.4 ps +17.4 / -6.2 ps +10.1 / -6.6 ps
after the ECO       +27.2 / +3.8 ps +30.9 / +5.0 ps +17.4 / +4.8 ps +11.4 / +4.6 ps
router markers      0               0               0               0
ECO restarts        0               1               0               0
clock slew, SS      50.4 ps         49.2 ps         47.2 ps         49.6 ps
=================== =============== =============== =============== ===============

Setup is at SS and hold at FF, from the flow's own reports; the clock slew
is the ECO's worst at SS on the routed parasitics, so the ECO split no
leaf in this run. Stage times in seconds: global placement 165, 173, 605
and 492; placement 44, 43, 155 and 127; clock 110, 88, 286 and 299;
routing 736, 724, 2,558 and 2,505; ECO 464, 895, 1,070 and 1,075.

Sign-off
--------

=================== =============== =============== =============== ===============
Item                cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
verdict             SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN
checks passed       28              29              28              29
open                size            size            size, levels    size, levels
rebuilt views       4 of 4          4 of 4          4 of 4          4 of 4
setup / hold WNS    +27.2 / +3.8 ps +30.9 / +5.0 ps +17.4 / +4.8 ps +11.4 / +4.6 ps
IR drop VDD / VSS   0.373 / 0.381%  0.373 / 0.381%  1.80 / 1.58%    1.88 / 1.63%
power, TT           15.57 mW        15.52 mW        150.2 mW        149.7 mW
cell area           6,130 um2       6,118 um2       9,252 um2       9,258 um2
clock slew, TT      passes          passes          43.74 ps        44.93 ps
=================== =============== =============== =============== ===============

All four from the make signoff at 6c34353. Revision B's equiv and frozen
checks hold its netlist to revision A's. The tops' levels checks read the
engines' OPEN as open. The crossings check passes with the renamed raw
hresetn entry (35 crossings into the response registers and data_phase).

Own checks
----------

All at 6c34353 on run 38's final databases:

* reset assertion (check_resets.tcl): rst_dsp_n and hresetn pass at both
  tops (hresetn: 36 registers cleared, 35 data inputs cleared with it, 1
  next synchronizer stage); the planted retimed_as_cleared input is caught.
* clocks: engine insertion and skew pass; clk_dsp skew 65.7 ps at SS and
  60.7 ps at FF in revision A, 68.3 and 75.8 ps in revision B (at most
  94.1); the hclk classes pass; both planted inputs are caught. The
  clk_dsp boundary classes stay over 28 ps and under run 36's figures:

======================= ========= ========= ============ ============
Class                   cfr_top   run 36    cfr_top_revb run 36
======================= ========= ========= ============ ============
clk_dsp inputs vs ref.  81.0 ps   84.0 ps   76.3 ps      81.7 ps
spine to spine          73.3 ps   75.0 ps   71.5 ps      72.6 ps
spine to east           49.4 ps   51.5 ps   46.3 ps      50.4 ps
spine to engine         39.1 ps   43.2 ps   39.1 ps      45.1 ps
engine to spine         39.1 ps   42.9 ps   38.9 ps      44.2 ps
east to spine           37.8 ps   40.8 ps   36.6 ps      41.0 ps
spine to west           34.6 ps   35.5 ps   34.0 ps      36.7 ps
west to spine           34.5 ps   35.5 ps   34.0 ps      36.8 ps
======================= ========= ========= ============ ============

* floorplan, channels and scan chains: every item passes at all four
  levels, the engine's start utilization at 52.4% and revision B's
  engine's at 57.0%; the planted faults are caught.
* scan shift: 48 chains and 57,717 flops at each top, 4 chains and 5,494
  flops at each engine; the planted cut chain and skipped stage are
  caught.
* four-state reset simulation (xcheck): pass at both tops.
* Vt mix: SLVT 0.6% of the final cells at both tops.
* revision B's pins (check-pins) and the feed points of both tops pass;
  the planted moved point fails.
* flat timing, both modes, SS and FF, every engine copy: revision A setup +17.4 ps, hold +4.6 ps at FF; revision B setup +11.4 ps, hold +4.5 ps at FF; the planted missing parasitics are caught.

Not run
-------

* Sign-off's release bars at any level.
* A second make from a clean checkout to show that run 38 repeats, and a
  clean make through the finish stage of 6c34353 (the tops were finished
  again in run 38's build, as described above).
* A gate-level simulation with back-annotated delays of a reset falling
  near a clock edge; the structural reset check stands in for it.
