=========================================================
Run 39: write data taken before the request leaves
=========================================================

Cause
-----

The host interface's request side sees a falling hresetn only through
the retiming stage of its synchronizer, one hclk edge after the fall. At
the first edge after a fall in the first data-phase cycle of a write,
access_issue could still fire and load host_write_data from ahb_hwdata,
which an AHB master reset with hresetn may already have changed. A
PULSE[5] write cut 735 ps after its address phase wrote tap 5 = 0, and a
THRESHOLD write sent the set {enable 1, threshold 0} until the re-send.

The request side now takes ahb_hwdata into a register (write_data) at
each data-phase edge until the access is issued, and a write leaves only
once write_data_taken shows that the data were taken at an earlier edge
(90731f1). A fall before that edge reaches the request side in time to
hold the write back. Reads carry only address-phase values and keep their
timing. The mend adds 33 registers to cfr_host, and writes wait one hclk
cycle more.

Test that fails before the mend
-------------------------------

The testbench's host_reset run gained op 08 (33ac274): a write whose
hresetn falls 735 ps after the edge that takes its address phase, with
the master's write data register reset by hresetn to 0 or to the
inverse of the data. It cuts a PULSE[5] write with the datapath idle,
and a THRESHOLD and a CTRL write that repeat the set in use while blocks
with peaks pass. At efe23fa the run fails::

    ERROR 6820380 cycle 7186: PULSE 114 reads 00000000 after the cut write, expected 0abcdef0 (written) or 00010003 (before)

With the error limit lifted in a scratch copy, it also showed 525 wrong
words (blocks cancelled with threshold 0 after the THRESHOLD write and
with enable 1 after the CTRL write) and 5 wrong peak counts. With the
mend all twelve bench runs pass, and run 39's sign-offs at d7e8a88 ran
the bench and the gate-level simulation of the synthesized netlists with
the new writes. The three new checks inside op 08 were seen
to fail on planted inputs in scratch copies of the bench (a fall one
edge early, and a tap read at an unmapped address before and after the
write).

Wait states, from a scratch probe of the AHB monitor over eight bench
runs before and after the mend (not committed), are given below.

========================================= =========== =========== ==========
Access                                    efe23fa     90731f1     Interface 4
========================================= =========== =========== ==========
CTRL, THRESHOLD, STATUS_CLEAR write       5           6           5 to 7
DSP register read                         5 to 6      5 to 6      5 to 7
accepted PULSE write                      16 to 17    17 to 18    16 to 18
refused PULSE write (ERROR after)         5           6           5 to 7
========================================= =========== =========== ==========

The accepted PULSE write now reaches the top of its range.

Command
-------

Layout: ``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` from a
clean checkout of 90731f1 in an empty build folder, 07:59 to 10:35. No
stage failed. The engines' layouts equal run 38's (the same setup, hold
and views, byte for byte), since no input of theirs changed. Revision B's
top's sign-off failed only its rebuilt check, because the host's new
registers and the new clock trees change the tops' Liberty views, and
revision A's was stopped in its DRC with the same rebuilt failure and
every other check passed. The tops' views were committed (d7e8a88, no
stage input), the clone moved to it, the sign-off reports and step logs
were deleted, and the same make signoff ran again from 10:36, which redid
only the sign-offs and the own checks.

Stage results
-------------

=================== =============== =============== =============== ===============
Stage               cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
placement           -1.2 / -0.5 ps  -5.3 / -0.4 ps  -57.7 / -0.3 ps -38.1 / -0.5 ps
after the tree      +2.8 / +7.5 ps  +2.2 / +8.4 ps  +2.5 / -3.4 ps  +2.4 / -1.9 ps
routed              +27.2 / +3.6 ps +30.9 / +4.4 ps +2.5 / -8.5 ps  -1.6 / -9.3 ps
after the ECO       +27.2 / +3.8 ps +30.9 / +5.0 ps +2.4 / +4.8 ps  +1.3 / +4.9 ps
router markers      0               0               0               0
clock slew, SS      50.4 ps         49.2 ps         50.0 ps         46.9 ps
=================== =============== =============== =============== ===============

Setup is at SS and hold at FF, from the flow's own reports. The tops
kept 2.4 and 1.3 ps of setup after the ECO, against run 38's 17.4 and
11.4 ps.

Clock boundary classes
----------------------

Run 39's tops differ from run 38's only by the host's new registers, but
global placement and the clock stage respond to any change, so the clock
trees are new. scripts/check_clocks.tcl on the two runs' clock-stage
databases (placement parasitics) already showed several classes above run
38's, revision B's clk_dsp inputs by 7.3 ps:

======================= ============= ============= ============= =============
Class at the tree       run 38, A     run 39, A     run 38, B     run 39, B
======================= ============= ============= ============= =============
clk_dsp inputs vs ref.  79.5 ps       80.4 ps       75.7 ps       83.0 ps
spine to spine          72.4 ps       71.8 ps       70.8 ps       73.7 ps
spine to east           48.1 ps       49.3 ps       45.3 ps       49.2 ps
spine to engine         38.5 ps       38.2 ps       38.8 ps       38.7 ps
engine to spine         38.5 ps       38.1 ps       38.6 ps       38.7 ps
east to spine           36.7 ps       37.9 ps       36.8 ps       38.4 ps
spine to west           34.5 ps       35.9 ps       34.5 ps       36.6 ps
west to spine           34.5 ps       35.9 ps       34.5 ps       36.5 ps
======================= ============= ============= ============= =============

The clock stage's balance aims every region at the mean arrival of the
top's flops and recomputes that mean after each round of delay buffers.
In revision B the mean rose from 578.5 ps before the first round to 596.9
ps after the fourth (run 38: 573.9 to 587.8 ps), and most delayed regions
ended 5 to 10 ps past it, since a whole buffer of about 25 ps was added
wherever half of one was missing. The port reference register, the flop
nearest the mean arrival, moved from u_stitcher/threshold_1[1] to
u_stitcher/u_excess.partial[8], and revision B's worst inputs pair now
captures in the stitcher's head buffer behind its bank clock gate.

Two changes to the balance were tried on run 39's placement with the
clock stage and check_clocks alone (scratch copies of the flow, not
committed). Holding the target at the first mean (freeze) left most
regions undelayed; rounding every count down (floor) kept each region at
or before the target:

======================= ========= ========= ========= =========
Class at the tree       freeze, A floor, A  freeze, B floor, B
======================= ========= ========= ========= =========
clk_dsp inputs vs ref.  83.5 ps   84.0 ps   83.5 ps   86.8 ps
spine to spine          67.4 ps   70.1 ps   68.1 ps   70.9 ps
spine to east           43.7 ps   46.5 ps   43.6 ps   46.4 ps
spine to engine         35.7 ps   38.2 ps   35.9 ps   37.3 ps
engine to spine         35.7 ps   37.8 ps   35.9 ps   37.3 ps
east to spine           32.3 ps   36.5 ps   32.7 ps   35.6 ps
spine to west           38.7 ps   41.4 ps   31.0 ps   33.8 ps
west to spine           30.4 ps   34.5 ps   31.0 ps   33.7 ps
clk_dsp skew, SS        92.8 ps   68.5 ps   90.1 ps   62.5 ps
======================= ========= ========= ========= =========

Neither brings the inputs class back to run 38's figure, the freeze
leaves the skew within 2 to 4 ps of its 94.1 ps limit, and neither went
into the flow.

A scratch copy of scripts/check_clocks.tcl that prints each class's worst
pair (not committed) was run on both runs' final databases of revision
B. The worst inputs pair's non-common insertion grew only from 529.6 +
534.5 ps to 539.7 + 546.6 ps, but its cost from 76.3 to 82.6 ps, that is
from 7.2% to 7.6% of that insertion. The new pair launches from the new
reference register and captures behind a head buffer bank clock gate
(run 38: u_stitcher/u_head.operand_triple[23], on an ungated leaf), so
the larger early to late spread of that path adds most of the cost.
Revision B's spine to west pair grew from 465 to 505 ps of non-common
insertion and from 34.0 to 36.0 ps, in proportion, which follows the
later balance target. Why the gated path spreads more was not traced.

Sign-off
--------

=================== =============== =============== =============== ===============
Item                cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
verdict             SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN    SIGNOFF OPEN
checks passed       28              29              28              29
open                size            size            size, levels    size, levels
rebuilt views       4 of 4          4 of 4          4 of 4          4 of 4
setup / hold WNS    +27.2 / +3.8 ps +30.9 / +5.0 ps +2.4 / +4.8 ps  +1.3 / +4.9 ps
IR drop VDD / VSS   0.373 / 0.381%  0.373 / 0.381%  1.79 / 1.58%    1.95 / 1.68%
power, TT           15.57 mW        15.52 mW        150.1 mW        149.8 mW
cell area           6,130 um2       6,118 um2       9,275 um2       9,281 um2
clock slew, TT      passes          passes          43.79 ps        42.41 ps
synthesized cells   44,676          44,676          44,134          44,134
=================== =============== =============== =============== ===============

All four from the second make signoff at d7e8a88. Revision B's equiv and
frozen checks hold its netlist to revision A's (13,798 registers). The
tops' levels checks read the engines' OPEN as open. The worst setup
paths at SS lie in the stitcher: from threshold_1[12] to the detector's
limit_2 in revision A (+2.4 ps), and from u_tag_pipe/tag_head to the
line registers in revision B (+1.3 ps). The top's own synthesized cells grow
from 44,028 to 44,134 (41,755 to 41,849 without buffers and ties), 106
cells for the write data register, its load enable and write_data_taken.

Own checks
----------

All on run 39's final databases, in the second make signoff at d7e8a88
but for clocks-final, which ran again at 05a2972 (below):

* reset assertion (check_resets.tcl): rst_dsp_n and hresetn pass at both
  tops (hresetn: 36 registers cleared, 35 data inputs cleared with it, 1
  next synchronizer stage, and 8 in revision A and 12 in revision B held
  off by scan_en); the planted retimed_as_cleared input is caught. The synthesized top of 90731f1 passed the same check before
  the layout.
* clocks: engine insertion and skew pass; clk_dsp skew 79.0 ps at SS and
  66.9 ps at FF in revision A, 71.5 and 55.3 ps in revision B (at most
  94.1); the hclk classes pass. The clk_dsp boundary classes stay over 28
  ps, and eight are above run 38's figures:

======================= ========= ========= ============ ============
Class                   cfr_top   run 38    cfr_top_revb run 38
======================= ========= ========= ============ ============
clk_dsp inputs vs ref.  80.6 ps   81.0 ps   82.6 ps      76.3 ps
spine to spine          73.3 ps   73.3 ps   73.5 ps      71.5 ps
spine to east           49.1 ps   49.4 ps   50.6 ps      46.3 ps
spine to engine         38.8 ps   39.1 ps   38.9 ps      39.1 ps
engine to spine         38.6 ps   39.1 ps   38.9 ps      38.9 ps
east to spine           37.7 ps   37.8 ps   39.6 ps      36.6 ps
spine to west           35.5 ps   34.6 ps   36.0 ps      34.0 ps
west to spine           35.6 ps   34.5 ps   36.0 ps      34.0 ps
======================= ========= ========= ============ ============

* In the make at d7e8a88, clocks-final failed on its own planted input:
  the long leaf was still hung on u_host/host_write_data[8], which no
  longer captures ahb_hwdata, so the hclk inputs class did not see it::

      bad input final.odb: missed by boundary/hclk_inputs_vs_reference

  The plant now lengthens u_host/write_data[8]'s leaf (05a2972), and
  ``make clocks-final`` at 05a2972, with make's -o option on every stage
  stamp of the build, passes and catches both planted inputs (31.8 ps on
  the hclk inputs class against 28).
* floorplan, channels and scan chains: every item passes at all four
  levels; the planted faults are caught.
* scan shift: 48 chains and 57,750 flops at each top (33 more than run
  38), 4 chains and 5,494 flops at each engine; the planted cut chain and
  skipped stage are caught.
* four-state reset simulation (xcheck): pass at both tops.
* Vt mix: SLVT 0.8% (A) and 0.7% (B) of the final cells at the tops.
* revision B's pins (check-pins) and the feed points of both tops pass.
* flat timing, both modes, SS and FF, every engine copy: revision A
  setup +2.4 ps, hold +1.8 ps at FF; revision B setup +1.3 ps, hold +1.6
  ps at FF; the planted missing parasitics are caught.

Not run
-------

* Sign-off's release bars at any level.
* A cut write with hresetn falling at other points of the first
  data-phase cycle, or in the second: the bench places the fall 735 ps
  after the address phase only.
* A second make from a clean checkout to show that run 39 repeats.
* A gate-level simulation with back-annotated delays of hresetn falling
  at the hclk edge that takes a write's data; the race that it would
  judge is described in specification section 9.2.
* A clock change that brings the eight classes back to run 38's figures:
  the two balance changes above were judged at the clock stage only, and
  neither was laid out.

Weaknesses seen in the bench
----------------------------

* Under Verilator the bench's now_ps() resolves whole nanoseconds only
  (it read 6,440,001 ps at 6,440,370 ps). The DSP reset task uses it to
  keep its release clear of hclk edges, so that release may lie up to
  1 ns from where the task means to place it. Op 08 does not use it.
* The generator allows 250 clk_dsp cycles for the re-send after a cut
  write to take effect, against about 37 after the release (11 hclk and
  14 clk_dsp cycles, interface specification, section 6.1), so 168 more
  words are skipped around the THRESHOLD write's release than the bound
  needs.
