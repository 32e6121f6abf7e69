# Arucast-CFR

Arucast-CFR is the crest-factor reduction block of one transmit chain of an
mmWave radio unit, in ASAP7 at 1.0625 GHz (clk_dsp, 941 ps). It takes 16-bit
I/Q samples two per cycle on a 64-bit AXI4-Stream from the channel filter,
cancels the peaks above a programmable threshold that its pulse generators
can take (specification, section 2.3) with a scaled 64-tap complex pulse,
and passes the stream on to DPD after a constant 952 cycles.
The stream is cut into 256-sample blocks that eight identical engine
partitions process in turn, two passes each, and a stitcher repairs the
block edges. An AHB-Lite port on hclk (500 MHz) sets the threshold, loads
the pulse and reads status and counters. The same frozen netlist is laid
out in two outlines: revision A (992.468 x 145 um) and revision B, 7% lower
(992.468 x 134.73 um).

![cfr_top after its ECO and fill: eight engines over the spine, the east region at the right](runs/39_top_final.png)

The picture shows revision A's top after its ECO and fill: the eight
engine partitions in a row over the spine, the west region at the left
and the east region with the stitcher and host interface at the right. It
was drawn from run 39's final database (crop of the east region:
runs/39_top_east.png; revision B: runs/39_top_revb_final.png).

## Releases

Release 1.1 is commit f5ebe6d, tagged v1.1 (doc/release_notes.rst). Its
layouts, views and sign-off results come from run 36, the release run:
`make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record` from a clean
checkout of 9e90cf0 (runs/36_release.rst). The commits after it are not
released. They mend four RTL faults of release 1.1 (BLOCK_LATE after
short abandoned blocks, the asynchronous assertion of the DSP reset
into the output-port registers and of the host reset into the held
request registers, and write data taken at the edge at which a host
reset may already have changed them), rework the top's clock taps, and
lay out every level again in run 39. No ECO script or metal patch of an
earlier layout is kept: the flow's ECO and finish stages are generic.

Release 1.0 is commit f77665d, tagged v1.0, from run 33 (make signoff at
21aaf3a, runs/33_release.rst). In it revision B's top was signed off
only by the sign-off command run alone on run 33's databases, since make
signoff's run of it failed its rebuilt check.

## Status

The design is not signed off. The sign-off command's size check now holds
each level to the specification's plan (26,000 cells an engine, 17,000 of
the top's own), every level misses it, and the four size items stand in
signoff/pending, so the verdict at every level is SIGNOFF OPEN, not PASS.

Run 39 laid out all four levels from the RTL of 90731f1, which mends
the write data taken at a host reset, in one make from a clean checkout
(runs/39_write_data.rst). Its engines equal run 38's. Its tops' sign-offs
failed only their rebuilt checks, since the host's new registers change
the tops' timing views; those views were committed at d7e8a88 and the
same make signoff, run again in the same build, redid the sign-offs and
the own checks and no stage. The sign-off command gave SIGNOFF OPEN at
cfr_engine (28 checks passed, size open), cfr_engine_revb (29 passed,
size open), cfr_top (28 passed; size and levels open) and cfr_top_revb
(29 passed; size and levels open). The tops' levels checks read the
engines' OPEN as open. The project's own checks of run 39 pass but for
the clock boundary classes of both tops, which stand in signoff/pending,
and eight of those classes read above run 38's figures. The target table
below is run 39's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 at every level's bench | run 39, d7e8a88 |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 39, d7e8a88 |
| Whole design size | about 225,000 placed cells and 32 SRAMs | 405,818 (revision A) and 405,652 (revision B) placed cells, 32 SRAMs (open) | run 39, 90731f1 |
| Engine size | plan 26,000 cells; size check at most 39,000 synthesized | 43,326 synthesized without buffers and ties (44,676 in all); 45,062 placed (A), 45,037 (B) (open) | run 39, 90731f1 |
| Top's own size | plan 17,000 cells; size check at most 25,500 synthesized | 41,849 synthesized without buffers and ties (44,134 in all); 45,322 placed (A), 45,356 (B) (open) | run 39, 90731f1 |
| Engine A, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +27.2 ps, hold +3.8 ps | run 39, d7e8a88 |
| Engine A outline | at most 14,335 um2 | 111.1 x 129 um, 14,332 um2 | run 39, d7e8a88 |
| Engine A start utilization | 52% | 52.4% | run 39, 90731f1 |
| Engine A IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 39, d7e8a88 |
| Engine A power, TT | near 2 W/mm2 for the block | 15.57 mW | run 39, d7e8a88 |
| Engine B, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +30.9 ps, hold +5.0 ps | run 39, d7e8a88 |
| Engine B outline | at most 13,204 um2 | 111.1 x 118.73 um, 13,191 um2, 57.0% start | run 39, d7e8a88 |
| Engine B IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 39, d7e8a88 |
| Engine B power, TT | near 2 W/mm2 for the block | 15.52 mW | run 39, d7e8a88 |
| Top A outline | at most 144,000 um2 | 992.468 x 145 um, 143,908 um2, 6.8:1 | run 39, d7e8a88 |
| Top A, signed-off timing | 941 ps, hold at every corner | setup +2.4 ps, hold +4.8 ps, every corner and mode | run 39, d7e8a88 |
| Top A flat timing | 941 ps, both modes, SS and FF | setup +2.4 ps, hold +1.8 ps at FF | run 39, d7e8a88 |
| Top A IR drop | at most 2.5% | VDD 1.79%, VSS 1.58%, with the engines' power | run 39, d7e8a88 |
| Top A electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 287.5 ps at SS against 320 ps | run 39, d7e8a88 |
| Top A power, TT | near 2 W/mm2 | 150.1 mW with the eight engines | run 39, d7e8a88 |
| Top A clock boundary cost | at most 28 ps at SS per class | 80.6 ps on the inputs against the reference, 73.3 ps spine to spine, 49.1 ps spine to east; spine to west and west to spine 0.9 and 1.1 ps above run 38's (open) | run 39, 05a2972 |
| Top A clock skew | at most 10% of the period | 79.0 ps at SS, 66.9 ps at FF | run 39, 05a2972 |
| Top A clock slew | at most 60 ps at every clock pin (sign-off) | 43.79 ps at TT at worst | run 39, d7e8a88 |
| Top B outline | at most 133,920 um2 | 992.468 x 134.73 um, 133,715 um2 | run 39, d7e8a88 |
| Top B, signed-off timing | 941 ps, hold at every corner | setup +1.3 ps, hold +4.9 ps, every corner and mode | run 39, d7e8a88 |
| Top B flat timing | 941 ps, both modes, SS and FF | setup +1.3 ps, hold +1.6 ps at FF | run 39, d7e8a88 |
| Top B IR drop | at most 2.5% | VDD 1.95%, VSS 1.68%, with the engines' power | run 39, d7e8a88 |
| Top B electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 288.0 ps at SS | run 39, d7e8a88 |
| Top B power, TT | near 2 W/mm2 | 149.8 mW with the eight engines | run 39, d7e8a88 |
| Top B clock boundary cost | at most 28 ps at SS per class | 82.6 ps on the inputs, 73.5 ps spine to spine, 50.6 ps spine to east; six classes above run 38's, the inputs by 6.3 ps (open) | run 39, d7e8a88 |
| Top B clock skew | at most 10% of the period | 71.5 ps at SS, 55.3 ps at FF | run 39, d7e8a88 |
| Top B clock slew | at most 60 ps at every clock pin (sign-off) | 42.41 ps at TT at worst | run 39, d7e8a88 |
| Revision B pins | west, east, south equal; north in order and x | equal at both levels, 9 north pins 10.27 um lower | run 39, d7e8a88 |
| Revision B netlists | equivalent to revision A's | sign-off's equiv and frozen checks pass at both levels | run 39, d7e8a88 |
| Channels | at most 10 um | 2.084 um, no rows, at both tops | run 39, d7e8a88 |
| SLVT share | at most 32% of cells | 0.8% (A) and 0.7% (B) at the tops | run 39, d7e8a88 |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95%, top 100% and 100% | run 39, d7e8a88 |

Open after run 39, each with its figure and cause in signoff/pending or
in runs/39_write_data.rst:

* Size at every level. The size check's bars are 39,000 cells an engine
  and 25,500 for the top's own, 1.5 times the specification's plan. The
  engine synthesizes to 43,326 cells without buffers and ties, the top to
  41,849, and the whole design holds 405,818 placed cells in revision A
  against about 225,000 planned (specification, section 12). The
  arithmetic is mapped for delay at 941 ps, and the stitcher alone holds
  34,077 of the top's cells.
* Clock boundary cost at both tops. The project's clock check measures
  the 5% OCV cost on the non-common clock path of every boundary path
  class at SS against the setup uncertainty of 28 ps (specification,
  section 9.4). No clk_dsp class meets it: in run 39 the inputs against
  the reference register cost 80.6 ps in revision A and 82.6 ps in
  revision B, spine to spine 73.3 and 73.5 ps; the hclk classes pass.
  Run 39's new placement raised two classes of revision A (spine to west
  and west to spine, by about 1 ps) and six of revision B (the inputs by
  6.3 ps) above run 38's figures. Sign-off's own timing, with its 28 ps
  uncertainty and 5% derate on every path, passes at both tops.
* The second stage of each reset synchronizer samples its first stage's
  asynchronous fall and resets registers within the same cycle, so a late
  resolution has one clock period less that logic's delay to settle. A
  fall of hresetn just at the hclk edge that takes a write's data could,
  by the same race, let the write leave with the master's changed data
  (specification, section 9.2). Both rest on reasoning; no simulation
  with back-annotated delays covers them.
* Setup margin at the tops is small: sign-off reads +2.4 ps in revision A
  and +1.3 ps in revision B (run 38: +17.4 and +11.4 ps).
* A GDS written by the finish stage carries the time it was written, and
  the top's stages hash the engine's GDS among their inputs, so finishing
  the engine again reruns the top's whole flow.
* Revision B's east region holds 70.6% of its area after the ECO (65.6%
  in revision A, run 39), and its top rows above the last M8 pair hang
  from M7 over about 12 um. Both levels of revision B route clean, and
  its IR figure includes those rows.
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws (36 of 156).
* Mutants that survive the bench are listed in runs/37_rtl_mends.rst with
  the reason for each; no input can reach them.
* No level has been run with sign-off's release bars (`signoff run
  --release`) on run 39's databases, and run 39 has not been repeated
  from a clean checkout.

The RTL is frozen at bd2f8a8. From there an RTL change needs a reason from
a report, a review or a failing test. The outline was frozen with it at
992.468 x 145 um.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: algorithm, pipeline, timing, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every outcome seen at them |
| [doc/integration.rst](doc/integration.rst) | notes for the chip integrator, both revisions, with the pin tables |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run covering each |
| [runs/README.rst](runs/README.rst) | table of runs and their records |

## Tools

The project needs the machine's `signoff` command (sign-off of every level),
yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. Only SIGNOFF PASS counts as signed
off.

## Test command

    make -j4 --output-sync=target ci

`make ci` runs the sign-off command on the sources of both levels (lock,
design, bench, coverage and mutants), the model's own tests, the engine's
flow through global placement with `signoff run --early` on its placed
database, the top's synthesis with `signoff run --early` on its netlist, and
the floorplan and scan check on the placed engine. `.ci/run` calls it.

## Building

Each stage is a make target that saves a database under build/flow/LEVEL/
and is redone when the content of its inputs changes. OpenROAD runs with
THREADS threads, four unless make is given another count. Placement is two
stages: global placement with the scan chains (place_global.odb), then
repair and legal placement in a new session on that database (place.odb).
In one session the mirroring step broke ties differently from run to run:
revision B's top of runs 33 and 34 differed in six cells' orientation from
the same global placement (flow/lib/place.tcl gives the figures).

| Target | Result |
|---|---|
| `place-engine` | engine synthesized, floorplanned, scan-stitched and placed |
| `views-engine` | abstract and Liberty of the placed engine, for the early top check in CI |
| `route-engine` | clock tree, timing repair, global and detailed routing, extraction |
| `eco-engine` | hold repair on the routed database with its own parasitics |
| `final-engine` | fill, final database, DEF, netlist and GDS |
| `handoff-engine` | abstract, Liberty per corner (one session each, no drivers), netlist, SPEF and GDS for the top |
| `final-top` | the top from synthesis to GDS on the engine's hand-off views |
| `handoff` | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and plain SDC of each mode, for both levels of revision A |
| `final-engine-revb`, `final-top-revb`, `handoff-revb` | the same for revision B, on revision A's synthesized netlists and pins |
| `pictures-final-revb` | revision B's routed top and a crop of its east region |
| `check-pins` | revision B's pins against revision A's at both levels, with a planted moved pin |
| `signoff` | all four levels to GDS with their views, the sign-off command on each, then the project's own checks |
| `pictures`, `pictures-final` | small pictures of the placed levels; the routed top with crops of its east region and one engine's pin row |
| `pin-tables` | the pin tables of doc/integration.rst from the floorplans |

`make signoff` starts each level's sign-off as soon as its GDS and views
exist, a top's once its engine's report is there too, since each top's
levels check reads its engine's result; under `make -j4 signoff` the
levels' sign-offs run beside the flows still going (under -j2 the two
engines' sign-offs held both job slots and the tops waited). Once every
level has its GDS and views, the own checks run four at a time, each with
its log in build/signoff_steps. It runs every step even when one fails,
and fails if any did. `SIGNOFF_RECORD=--record` renews runs/signoff.csv.
On a 48 GB machine the two tops' sign-offs and the own checks do not fit
together (run 37), so each top's sign-off and the batch of own checks take
a lock (build/memory.lock) and run one at a time; the make signoff of runs 38 and 39
completed so.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the SRAM models |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated stimulus and expected output of the bench runs |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock, routing, GDS and hand-off scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions read by the sign-off command |
| scripts/ | the project's own checks and report tools |
| views/ | the committed hand-off views that sign-off holds to the rebuilt ones |
| runs/ | run table, run records, layout pictures and report excerpts |
