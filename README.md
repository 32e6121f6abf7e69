# Arucast-CFR

Arucast-CFR is the crest-factor reduction block of one transmit chain of an
mmWave radio unit, in ASAP7 at 1.0625 GHz (clk_dsp, 941 ps). It takes 16-bit
I/Q samples two per cycle on a 64-bit AXI4-Stream from the channel filter,
cancels every peak above a programmable threshold with a scaled 64-tap
complex pulse, and passes the stream on to DPD after a constant 952 cycles.
The stream is cut into 256-sample blocks that eight identical engine
partitions process in turn, two passes each, and a stitcher repairs the
block edges. An AHB-Lite port on hclk (500 MHz) sets the threshold, loads
the pulse and reads status and counters.

![cfr_top placed: eight engines over the spine, the east region at the right](runs/08_top_place.png)

The picture shows cfr_top placed (run 08): the eight engine partitions in a
row over the spine, the west region at the left and the east region with the
stitcher and host interface at the right.

The design is not signed off. The figures below come from the runs named in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2.000 | run 10 (CI), 776aacf |
| Latency | constant, at most 1,200 cycles | 952 in all 12 runs | run 10 (CI), 776aacf |
| clk_dsp at SS, 5% OCV, at placement | 941 ps, WNS no worse than -47 ps | engine +14.0 ps, top -13.0 ps (ideal clocks) | runs 07 (0e1e547), 08 (38bd308) |
| Hold at FF, at placement | examined | engine -0.4 ps, top -0.3 ps, before hold repair | runs 07, 08 |
| Size | about 225,000 cells, 32 SRAMs | 8 x 44,644 + 53,882 = 411,034 placed cells, 32 SRAMs | runs 07, 08 |
| Top's own cells | at most 34,000 | 53,017 at synthesis (open) | run 08 (38bd308) |
| Engine start utilization | 52% | 52.2% | run 07 (0e1e547) |
| Outline | about 7:1, long axis east-west | 1,000.47 x 140 um, 7.1:1 | run 08 (38bd308) |
| Channels | at most 10 um | 2.084 um, no rows | run 08 (38bd308) |
| SLVT share | at most 32% of cells | 0% (LVT only) at placement | runs 07, 08 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30 and 20 of 20; engine 26 of 30 and 19 of 20 | run 10 (CI), 776aacf |
| Coverage | 90% of lines and branches | top 100% lines, 99.32% branches | run 10 (CI), 776aacf |
| Clock trees, routing, GDS, DRC, LVS, IR drop, power | as the specification | engine routed to GDS: setup +28.3 ps, hold -1.7 ps on 4 scan paths (open), 0 router markers, no DRC beyond stock classes, IR drop and slew within limits; top not routed | run 11 (b3d8b91) |

## Status

Closed: the specification, the reference model and the self-checking
testbench; the RTL of both levels at full size with G = 2; the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
which CI runs; both levels placed by make at 941 ps within the
specification's bound at placement; the engine's floorplan and scan check
in CI, seen to fail on a planted fault.

Open, each with its figure in signoff/pending or above:

* The top's own cells (53,017) exceed the ceiling of 34,000.
* The engine is routed to GDS and went through the whole sign-off (run 11):
  25 checks pass, and two fail. Hold misses by 1.7 ps at FF on four scan
  paths, for want of a post-route ECO stage, and the RTL comparison finds
  129 registers whose next states differ, with its cause not yet known.
  Both stand in signoff/pending. The top has no clock tree or routing yet,
  and `make signoff` does not exist yet.
* The project's own checks of scan shift, the four-state reset simulation,
  the Vt mix, and clock insertion and skew pass on the engine (run 12),
  except the engine's mean insertion at SS, 289.8 ps against the project's
  280 ps. The top's scan shift has not finished, flat timing across the
  hierarchy is not written yet, and none of these checks is in CI.
* The top's feed points in signoff/cfr_top.toml still follow the planned
  824 x 118 um die, not the measured 1,000.47 x 140 um, so its IR-drop run
  must wait for them.
* Revision B has not been started.
* The mutants that survive are listed in runs/10_ci.rst with the reason for
  each. Five of them no input can reach.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: algorithm, pipeline, timing, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every outcome seen at them |
| [doc/integration.rst](doc/integration.rst) | notes for the chip integrator |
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
four threads.

| Target | Result |
|---|---|
| `place-engine` | engine synthesized, floorplanned, scan-stitched and placed |
| `views-engine` | abstract and Liberty of the placed engine, for the early top check in CI |
| `route-engine` | clock tree, timing repair, global and detailed routing, extraction |
| `eco-engine` | hold repair on the routed database with its own parasitics |
| `final-engine` | fill, final database, DEF, netlist and GDS |
| `handoff-engine` | abstract, Liberty per corner (one session each, no drivers), netlist, SPEF and GDS for the top |
| `final-top` | the top from synthesis to GDS on the engine's hand-off views |
| `signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `pictures` | small pictures of the placed levels |

`make signoff` runs every step even when one fails, and fails if any did.
`SIGNOFF_RECORD=--record` renews runs/signoff.csv.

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
| scripts/ | the project's own checks |
| runs/ | run table, run records, layout pictures and report excerpts |
