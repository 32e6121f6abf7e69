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
stitcher and host interface at the right. The routed engine of run 14 is in
[runs/14_engine_routed.png](runs/14_engine_routed.png), and the top routed
on its 15 um spine in run 19 in
[runs/19_top_routed.png](runs/19_top_routed.png), and after its ECO and
fill in [runs/19_top_final.png](runs/19_top_final.png); the top routed
with the fixes below in run 25 is in
[runs/25_top_routed.png](runs/25_top_routed.png).

The engine partition is signed off (SIGNOFF PASS in run 14); the top level
is not: its first complete sign-off run (run 19) passed 23 checks and failed
five, each listed in signoff/pending with its cause. The figures below come from the runs named in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 | run 14, a43be3e |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 14, a43be3e |
| clk_dsp at SS, 5% OCV, engine routed | 941 ps | setup +25.4 ps, hold at FF +5.1 ps | run 14, a43be3e |
| clk_dsp at SS, 5% OCV, top at placement | 941 ps, WNS no worse than -47 ps | -108.7 ps with ideal clocks and before timing repair (open; -27.3 ps in run 14) | run 19, 6258c3f |
| clk_dsp at SS, 5% OCV, top after the clock tree | 941 ps | +2.2 ps, hold at FF +2.0 ps, 27 long tree nets split, 2 chains rotated | run 25, c5f7015 |
| clk_dsp at SS, 5% OCV, top at global route | 941 ps | +14.0 ps, hold at FF -10.4 ps, after repair and legalization, no overflow | run 25, c5f7015 |
| clk_dsp at SS, 5% OCV, top routed | 941 ps | +35.3 ps, hold at FF -7.7 ps before the routed ECO, 0 router markers | run 25, c5f7015 |
| clk_dsp, top signed off (sign-off's own parasitics) | 941 ps, hold at every corner | setup +26.2 ps; hold -24.0 ps at FF on 82 endpoints that take a port, -1.7 ps at SS on one (open; the flow's ECO read +4.0 ps) | run 19, 7dfe5e6 |
| Flat timing of the whole hierarchy | 941 ps | setup +22.0 ps; hold -15.6 ps at FF (function), -14.9 ps (shift), at registers that take a port (open); run 19: +26.2, -25.6 and -36.6 ps | run 20, 35f81c5 |
| Size | about 225,000 cells, 32 SRAMs | 8 x 45,132 + 54,985 = 416,041 placed cells, 32 SRAMs | run 14, a43be3e |
| Top's own cells | at most 34,000 | 53,178 at synthesis, 51,217 without buffers and ties (open) | run 17, 9d13411 |
| Engine start utilization | 52% | 52.5% | run 14, a43be3e |
| Outline | about 7:1, long axis east-west | 997.47 x 145 um, 6.9:1 | run 16, 041dbd5 |
| Channels | at most 10 um | 2.084 um, no rows | run 14, a43be3e |
| SLVT share | at most 32% of cells | engine 0.5% routed; top 0.0% placed | run 14, a43be3e |
| Mutants | 85% of 30, 70% of 20 in control | engine check passes in sign-off; top 30 of 30 and 20 of 20 | runs 14 and 10 (776aacf) |
| Coverage | 90% of lines and branches | top 100% lines, 99.32% branches | run 10 (CI), 776aacf |
| Engine IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 14, a43be3e |
| Engine power, TT | near 2 W/mm2 for the block | 15.54 mW, 1.08 W/mm2 of the engine's die (8.53 mW in the SRAMs) | run 14, a43be3e |
| Engine DRC, LVS, RTL comparison | clean | pass; DRC on 36 of 156 windows, 0 markers beyond the stock rule classes | run 14, a43be3e |
| Top routing, GDS | as the specification | global routing without overflow; detailed routing and the ECO with 0 router markers and 0 antenna nets; GDS written | run 19, 6258c3f and 7dfe5e6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (DRC on 300 of 1,500 windows, LVS, equivalence, routing among them), size open, grid, ir, slack, clocks and electrical fail (open) | run 19, 7dfe5e6 |
| `make signoff` from a clean checkout | both levels to GDS, every check | both levels rebuilt to GDS; engine SIGNOFF PASS; top SIGNOFF FAIL with 23 checks passing and grid, ir, slack (hold -3.1 ps at FF), clocks and electrical failing; the own checks pass except flat timing (hold -15.6 ps at FF) (open) | run 20, 35f81c5 |
| Top IR drop | at most 2.5% | not measured: the grid was not one piece (open) | run 19, 7dfe5e6 |
| Top power, TT | near 2 W/mm2 | 149.85 mW, 124.33 mW of it in the eight engines | run 19, 7dfe5e6 |
| Top scan shift | every chain flushed | 48 chains, 57,704 flops, on the final netlist; a cut chain fails | run 19, 7dfe5e6 |

## Status

Closed: the specification, the reference model and the self-checking
testbench; the RTL of both levels at full size with G = 2; the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
which CI runs; the engine partition from RTL to GDS, signed off by the
sign-off command with every check passing (run 14, and again at 041dbd5 in
run 16, where the engine rebuilt from an empty build folder gave the same
netlist, DEF, LEF and Liberty, and the same SPEF and GDS apart from their
dates); the project's own checks on the routed engine, each seen to fail
once on a bad input: flat timing, scan shift, the four-state reset
simulation, the Vt mix and clock insertion and skew.

The RTL freeze candidate is the RTL of commit bd2f8a8. It changed only the
tag pipe since the first candidate (0e1e547), because the top's failing
setup paths of run 14 all ran through the stitcher's region decode. The
die outline measured with it is 997.47 x 145 um (run 16), with the 15 um
spine that the top's global routing needed (runs 14 and 15, design review
section 4). From here an RTL change needs a reason from a report, a review
or a failing test.

Open, each with its figure in signoff/pending or above:

* The top's own cells exceed the ceiling of 34,000 (53,178 at synthesis in
  run 17).
* `make signoff` has run to its end from a clean checkout of 35f81c5
  (run 20, runs/20_clean_signoff.rst): both levels rebuilt to GDS, the
  engine signed off, the top SIGNOFF FAIL on the five checks below, and
  every own check passing except flat timing. It was started with
  THREADS=8, but its stages ran with four OpenROAD threads (the session
  script set four over the command line's until the commit after
  efba6b7), and its engine sign-off step was run by the same make target
  while the top routed. The fixes below came after it.
* Run 25 (runs/25_clean_route.rst) rebuilt both levels from a clean
  checkout of c5f7015 with the fixes below and the tree stage's long-net
  split and chain-end rotation: the engine again SIGNOFF PASS with the
  figures of run 14, and the top routed with no overflow and 0 router
  markers, +35.3 ps and hold -7.7 ps at FF before its ECO. Its ECO stage
  and the sign-off steps did not finish within the run's time, so
  none of the fixes has been judged by the sign-off command yet.
* The top has been taken to GDS and through the whole sign-off (run 19,
  runs/19_top_routed.rst): SIGNOFF FAIL, with 23 checks passing. Five fail,
  each with its cause in signoff/pending: grid (the trimmed M5 straps below
  the engines' pins had lost their via stacks at the die's north edge and
  left pads apart, so the grid is not one piece), ir (not run for that
  reason), electrical (one tie cell drove 140 pins along the die, 9.35 ns of
  slew), slack (hold -24.0 ps at FF at registers that take a port: the ECO
  stage had chosen the ports' reference register before reading the
  parasitics) and clocks (a chain's first flop 90 ps after the mean
  arrival, and three spine clock pins at 67.4 ps of slew at TT). The first
  three have fixes in the flow (13b4432, 0d54347, 8aae741, c6eb339); the
  grid and tie fixes were seen on the floorplan and placement of run 21,
  but have not yet been through routing and sign-off. The ECO fix, run by
  hand on run 19's routed top (run 22, a probe), added 289 hold buffers
  and sign-off's slack check then passed with hold +4.0 ps at FF. Flat timing fails on the same hold misses.
  On the final top its clk_dsp insertion, 565 ps at SS (573 ps in run 20),
  exceeds the project's own 280 ps, and its skew at SS, 129.5 ps (107.5 ps
  in run 20), the project's own 94.1 ps. Placement, timed with ideal clocks before repair, reads
  -108.7 ps against the specification's -47 ps.
* The engine's DRC ran on 36 of its 156 windows, as the sign-off command
  draws them, and its power and IR drop rest on the memories'
  typical-only views and stated power, so they are estimates.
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
| `signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `pictures` | small pictures of the placed levels |

`make signoff` runs the engine's sign-off first, since the top's reads its
result, and then the top's sign-off and the own checks four at a time, each
with its log in build/signoff_steps. It runs every step even when one
fails, and fails if any did. `SIGNOFF_RECORD=--record` renews
runs/signoff.csv.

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
