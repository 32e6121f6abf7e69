# Arucast-CFR

Arucast-CFR is the crest-factor reduction block of one transmit chain of an
mmWave radio unit, in ASAP7 at 1.0625 GHz (clk_dsp, 941 ps). It takes 16-bit
I/Q samples two per cycle on a 64-bit AXI4-Stream from the channel filter,
cancels every peak above a programmable threshold with a scaled 64-tap
complex pulse, and passes the stream on to DPD after a constant 952 cycles.
The stream is cut into 256-sample blocks that eight identical engine
partitions process in turn, two passes each, and a stitcher repairs the
block edges. An AHB-Lite port on hclk (500 MHz) sets the threshold, loads
the pulse and reads status and counters. The same frozen netlist is laid
out in two outlines: revision A (992.468 x 145 um) and revision B, 7% lower
(992.468 x 134.73 um).

![cfr_top of run 28 after its ECO and fill: eight engines over the spine, the east region at the right](runs/28_top_final.png)

The picture shows revision A's top of run 28 (a1e8f89) after its ECO and
fill: the eight engine partitions in a row over the spine, the west region
at the left and the east region with the stitcher and host interface at the
right (crops: runs/28_top_east.png, runs/28_top_engine_pins.png).

## Status

Both engines are signed off: SIGNOFF PASS from make signoff on a clean
checkout in run 32 (a51b31d), cfr_engine with 29 checks and
cfr_engine_revb with 30, their databases and views equal to those of runs
28 and 30. Neither top is signed off. Run 32 built all four levels to GDS
with their hand-off views, and every own check of both tops passed
(flat timing in both modes at SS and FF, scan shift, the four-state reset
simulation, Vt mix, floorplan and channels, revision B's pin rule, the
feed points) except the clock boundary classes, which stand in
signoff/pending for both revisions. make's sign-offs of both tops were
killed for memory, because a third top-level sign-off ran beside them
(runs/32_release.rst). That third one, cfr_top's sign-off run alone on
run 32's databases, passed 29 checks, DRC, LVS, equivalence, timing, IR
drop and electrical among them, and failed only on a pending row that
covered nothing (removed in f29cbc0) and on the record of run 25's
figures. Release 1.0 has not been made. The figures below come from the
runs named in [runs/README.rst](runs/README.rst), and the open items
stand in signoff/pending with their figures and causes.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 | run 28, a1e8f89 |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 28, a1e8f89 |
| Engine A, clk_dsp at SS, 5% OCV, signed off | 941 ps, hold at every corner | setup +30.7 ps, hold +5.0 ps | run 28, a1e8f89 |
| Engine A outline | at most 14,335 um2 | 111.1 x 129 um, 14,332 um2 | run 28, a1e8f89 |
| Engine A start utilization | 52% | 52.5% | run 28, a1e8f89 |
| Engine A IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 28, a1e8f89 |
| Engine A power, TT | near 2 W/mm2 for the block | 15.54 mW | run 28, a1e8f89 |
| Engine A DRC, LVS, equivalence, RTL comparison | clean | pass | run 28, a1e8f89 |
| Top A outline | at most 144,000 um2 | 992.468 x 145 um, 143,908 um2, 6.8:1 | run 28, a1e8f89 |
| Top A, clk_dsp at placement | WNS no worse than -47 ps | -22.6 ps with ideal clocks before repair (-39.4 ps in run 26) | run 28, a1e8f89 |
| Top A, clk_dsp after the clock tree | 941 ps | setup +4.8 ps, hold at FF -0.9 ps before routing, no chain rotated | run 28, a1e8f89 |
| Top A, signed off timing | 941 ps, hold at every corner | setup +16.7 ps, hold +2.9 ps, every corner and mode (sign-off's slack check, run alone) | run 28, a1e8f89 |
| Top A flat timing | 941 ps, both modes, SS and FF | pass in function and shift: setup +16.7 ps, hold +0.3 ps at FF (run 26: hold -9.9 ps) | run 28, a1e8f89 |
| Top A IR drop | at most 2.5% | VDD 1.87%, VSS 1.58%, with the engines' power (run 26: 5.06% and 4.68%) | run 28, a1e8f89 |
| Top A electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 286.6 ps at SS against 320 ps (run 28: 8 pins up to 340.5 ps) | run 32 (sign-off run alone), a51b31d |
| Top A power, TT | near 2 W/mm2 | 149.88 mW with the eight engines | run 28, a1e8f89 |
| Top A clock boundary cost | at most 28 ps at SS per class | 84.0 ps on the inputs against the reference, 75.0 ps spine to spine, 43.2 ps spine to engine (open; run 26: 90.9, 79.4 and 67.6 ps) | run 28, a1e8f89 |
| Top A clock skew | at most 10% of the period | 85.9 ps at SS, 79.0 ps at FF | run 28, a1e8f89 |
| Top A own cells | at most 34,000 | 41,643 without buffers and ties (open; under the size check's 51,000) | run 26, efba6b7 |
| Channels | at most 10 um | 2.084 um, no rows | run 28, a1e8f89 |
| SLVT share | at most 32% of cells | engine 0.5%, top 0.5% | runs 28 and 26 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | run 28 and CI |
| Engine B, signed off | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +23.4 ps, hold +5.2 ps, IR 0.373% and 0.381%, equivalent to revision A's netlist, [frozen] logic unchanged | run 30, a1e8f89 |
| Engine B outline | at most 13,204 um2 | 111.1 x 118.73 um, 13,191 um2, 57.1% start | run 30, a1e8f89 |
| Top B outline | at most 133,920 um2 | 992.468 x 134.73 um, 133,715 um2 | run 29, 5cf09f9 |
| Revision B pins | west, east, south equal; north in order and x | equal at both levels, 9 north pins 10.27 um lower | run 32, a51b31d |
| Top B flat timing | 941 ps, both modes, SS and FF | setup +3.2 ps, hold +5.0 ps at FF | run 32, a51b31d |
| Top B clock boundary cost | at most 28 ps at SS per class | 81.6 ps on the inputs, 72.5 ps spine to spine (open) | run 32, a51b31d |

Open, each with its figure and cause in signoff/pending or in runs/32_release.rst:

* Both tops' sign-offs must be run again from make signoff, with no other
  top-level sign-off beside them; release 1.0 waits for them.
* Revision B's top views were committed after run 32 and no sign-off has
  held them yet.
* Clock boundary cost: the project's clock check now measures the 5% OCV
  cost on the non-common clock path of every boundary class at SS against
  the 28 ps of setup uncertainty (specification, section 9.4). No clk_dsp
  class meets it: regions hang on their own delay chains from the port,
  the engines' 266 ps trees lie behind their pins, and a port's budget on a
  reference register gets no common-path credit. The tree of e0224be brought
  the engine classes from 67.6 ps (run 26) to 43.2 ps (run 28, final).
* The top's own cells (41,643) exceed the specification's 34,000, though
  under the size check's bar.
* Revision B's top is routed, filled and through its own checks (run 32) but not signed off. Its east region starts
  at 64.2% (60% in revision A), and its top rows above the last M8 pair
  hang from M7 over about 12 um.
* The engine's DRC ran on the windows that the sign-off command draws, and
  its power and IR drop rest on the memories' typical-only views and
  stated power, so they are estimates.
* The mutants that survive are listed in runs/10_ci.rst with the reason for
  each. Five of them no input can reach.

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
THREADS threads, four unless make is given another count.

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
