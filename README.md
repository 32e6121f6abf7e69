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

![cfr_top after its ECO and fill: eight engines over the spine, the east region at the right](runs/31_top_final.png)

The picture shows revision A's top after its ECO and fill: the eight
engine partitions in a row over the spine, the west region at the left
and the east region with the stitcher and host interface at the right. It
was drawn from run 31's final database, and run 33's final database gives
the same picture byte for byte (crops: runs/31_top_east.png,
runs/31_top_engine_pins.png; revision B: runs/33_top_revb_final.png).

## Releases

Release 1.1 is commit f5ebe6d, tagged v1.1 (doc/release_notes.rst). Its
layouts, views and sign-off results come from run 36, the release run:
`make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record` from a clean
checkout of 9e90cf0 (runs/36_release.rst). The commits after 9e90cf0
change no input of a flow stage: the release commit adds runs/signoff.csv
as run 36 recorded it, the run's record and the documents.

Release 1.0 is commit f77665d, tagged v1.0, from run 33 (make signoff at
21aaf3a, runs/33_release.rst). In it revision B's top was signed off
only by the sign-off command run alone on run 33's databases, since make
signoff's run of it failed its rebuilt check.

## Status

All four levels are signed off from one make signoff. Run 36 gave SIGNOFF
PASS at cfr_engine (29 checks), cfr_engine_revb (30), cfr_top (30) and
cfr_top_revb (31), each with its rebuilt check holding the
committed LEF and Liberty views to the rebuilt ones, and every own check
of the run passes but the clock boundary classes of both tops, which
stand in signoff/pending after three attempts. Every stage database of
run 36 equals that of an earlier run kept on this machine: run 34's for
both engines and revision A's top, run 35's for revision B's top, whose
placement has run in two sessions since e984130 (runs/34_placement_repeat.rst).
Sign-off with its release bars (`signoff run --release`) passed at both
engines on run 36's databases; the tops were not run with them. The
target table below is release 1.1's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 at every level's bench | run 36, 9e90cf0 |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 36, 9e90cf0 |
| Engine A, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +30.7 ps, hold +5.0 ps | run 36, 9e90cf0 |
| Engine A outline | at most 14,335 um2 | 111.1 x 129 um, 14,332 um2 | run 36, 9e90cf0 |
| Engine A start utilization | 52% | 52.5% | run 36, 9e90cf0 |
| Engine A IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 36, 9e90cf0 |
| Engine A power, TT | near 2 W/mm2 for the block | 15.54 mW | run 36, 9e90cf0 |
| Engine B, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +23.4 ps, hold +5.2 ps | run 36, 9e90cf0 |
| Engine B outline | at most 13,204 um2 | 111.1 x 118.73 um, 13,191 um2, 57.1% start | run 36, 9e90cf0 |
| Engine B IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 36, 9e90cf0 |
| Engine B power, TT | near 2 W/mm2 for the block | 15.51 mW | run 36, 9e90cf0 |
| Top A outline | at most 144,000 um2 | 992.468 x 145 um, 143,908 um2, 6.8:1 | run 36, 9e90cf0 |
| Top A, signed-off timing | 941 ps, hold at every corner | setup +16.7 ps, hold +4.2 ps, every corner and mode | run 36, 9e90cf0 |
| Top A flat timing | 941 ps, both modes, SS and FF | setup +16.7 ps, hold +1.5 ps at FF (run 26: hold -9.9 ps) | run 36, 9e90cf0 |
| Top A IR drop | at most 2.5% | VDD 1.87%, VSS 1.58%, with the engines' power (run 26: 5.06% and 4.68%) | run 36, 9e90cf0 |
| Top A electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 286.6 ps at SS against 320 ps | run 36, 9e90cf0 |
| Top A power, TT | near 2 W/mm2 | 149.9 mW with the eight engines | run 36, 9e90cf0 |
| Top A clock boundary cost | at most 28 ps at SS per class | 84.0 ps on the inputs against the reference, 75.0 ps spine to spine, 43.2 ps spine to engine (open; run 26: 90.9, 79.4 and 67.6 ps) | run 36, 9e90cf0 |
| Top A clock skew | at most 10% of the period | 85.8 ps at SS, 79.0 ps at FF | run 36, 9e90cf0 |
| Top B outline | at most 133,920 um2 | 992.468 x 134.73 um, 133,715 um2 | run 36, 9e90cf0 |
| Top B, signed-off timing | 941 ps, hold at every corner | setup +7.5 ps, hold +5.0 ps, every corner and mode (run 33: +4.0 ps) | run 36, 9e90cf0 |
| Top B flat timing | 941 ps, both modes, SS and FF | setup +7.5 ps, hold +5.0 ps at FF | run 36, 9e90cf0 |
| Top B IR drop | at most 2.5% | VDD 1.89%, VSS 1.62%, with the engines' power | run 36, 9e90cf0 |
| Top B electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 287.6 ps at SS | run 36, 9e90cf0 |
| Top B power, TT | near 2 W/mm2 | 149.7 mW with the eight engines | run 36, 9e90cf0 |
| Top B clock boundary cost | at most 28 ps at SS per class | 81.7 ps on the inputs, 72.6 ps spine to spine, 45.1 ps spine to engine (open) | run 36, 9e90cf0 |
| Top B clock skew | at most 10% of the period | 76.7 ps at SS, 74.6 ps at FF | run 36, 9e90cf0 |
| Revision B pins | west, east, south equal; north in order and x | equal at both levels, 9 north pins 10.27 um lower | run 36, 9e90cf0 |
| Revision B netlists | equivalent to revision A's | sign-off's equiv and frozen checks pass at both levels | run 36, 9e90cf0 |
| Tops' own cells | at most 34,000 | 41,643 without buffers and ties (open; under the size check's 51,000) | run 36, 9e90cf0 |
| Channels | at most 10 um | 2.084 um, no rows, at both tops | run 36, 9e90cf0 |
| SLVT share | at most 32% of cells | 0.5% at both tops | run 36, 9e90cf0 |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95%, top 100% and 100% | run 36, 9e90cf0 |

Open at release 1.1, each with its figure and cause in signoff/pending or
in runs/36_release.rst:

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
* The top's own cells: 41,643 without buffers and ties, against the
  34,000 that the specification planned (section 12), mainly through the
  stitcher; under the sign-off size check's bar of 51,000.
* Revision B's east region holds 70.2% of its area after routing (64.2%
  at its start, revision A 60%), and its top rows above the last M8 pair
  hang from M7 over about 12 um. Both levels of revision B route clean,
  and its IR figure (1.89%) includes those rows.
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws (36 of 156).
* Mutants that survive the bench are listed in runs/10_ci.rst with the
  reason for each; five of them no input can reach.
* The tops have not been run with sign-off's release bars (`signoff run
  --release`); both engines passed them on run 36's databases.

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
its log in build/signoff_steps, beside the tops' sign-offs. It runs every
step even when one fails, and fails if any did. `SIGNOFF_RECORD=--record`
renews runs/signoff.csv.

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
