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
fill in [runs/19_top_final.png](runs/19_top_final.png); the top of run
25, from a clean checkout with the fixes below, routed is in
[runs/25_top_routed.png](runs/25_top_routed.png) and final in
[runs/25_top_final.png](runs/25_top_final.png).

The engine partition is signed off (SIGNOFF PASS in run 14, and again in
run 25); the top level is not: its latest sign-off run (run 26) passed 22
checks; ir and electrical stay open, listed in signoff/pending with their
causes, and the fixes for both (63db873) have not yet been run from make. The figures below come from the runs named in
[runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 | run 14, a43be3e |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 14, a43be3e |
| clk_dsp at SS, 5% OCV, engine routed | 941 ps | setup +25.4 ps, hold at FF +5.1 ps | run 14, a43be3e |
| clk_dsp at SS, 5% OCV, top at placement | 941 ps, WNS no worse than -47 ps | -39.4 ps with ideal clocks and before timing repair, the top mapped by &nf (-108.7 ps in runs 19 to 25) | run 26, efba6b7 |
| clk_dsp at SS, 5% OCV, top after the clock tree | 941 ps | +2.2 ps, hold at FF +2.0 ps, 27 long tree nets split, 2 chains rotated | run 25, c5f7015 |
| clk_dsp at SS, 5% OCV, top at global route | 941 ps | +14.0 ps, hold at FF -10.4 ps, after repair and legalization, no overflow | run 25, c5f7015 |
| clk_dsp at SS, 5% OCV, top routed | 941 ps | +35.3 ps, hold at FF -7.7 ps before the routed ECO, 0 router markers | run 25, c5f7015 |
| clk_dsp, top signed off (sign-off's own parasitics) | 941 ps, hold at every corner | setup +7.4 ps, hold +4.6 ps, every corner and mode (run 25: hold -14.9 ps at SS after the ECO's second routing) | run 26, efba6b7 |
| Flat timing of the whole hierarchy | 941 ps | setup +5.4 ps; hold -9.9 ps at FF in function and -3.3 ps in shift at scan flops inside engines 0, 6 and 7 (open) | run 26, efba6b7 |
| Size | about 225,000 cells, 32 SRAMs | 8 x 45,132 + 54,985 = 416,041 placed cells, 32 SRAMs | run 14, a43be3e |
| Top's own cells | at most 34,000 | 43,921 at synthesis, 41,643 without buffers and ties (open; under the size check's 51,000; 51,217 in runs 17 to 25) | run 26, efba6b7 |
| Engine start utilization | 52% | 52.5% | run 14, a43be3e |
| Outline | about 7:1, long axis east-west | 992.47 x 145 um, 6.8:1 (997.47 x 145 um in runs 16 to 25) | run 26, efba6b7 |
| Channels | at most 10 um | 2.084 um, no rows | run 14, a43be3e |
| SLVT share | at most 32% of cells | engine 0.5% routed; top 0.0% placed | run 14, a43be3e |
| Mutants | 85% of 30, 70% of 20 in control | engine check passes in sign-off; top 30 of 30 and 20 of 20 | runs 14 and 10 (776aacf) |
| Coverage | 90% of lines and branches | top 100% lines, 99.32% branches | run 10 (CI), 776aacf |
| Engine IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 14, a43be3e |
| Engine power, TT | near 2 W/mm2 for the block | 15.54 mW, 1.08 W/mm2 of the engine's die (8.53 mW in the SRAMs) | run 14, a43be3e |
| Engine DRC, LVS, RTL comparison | clean | pass; DRC on 36 of 156 windows, 0 markers beyond the stock rule classes | run 14, a43be3e |
| Top routing, GDS | as the specification | global routing without overflow; detailed routing with 0 router markers; the ECO's second routing left 26, which sign-off's routing and DRC checks pass; 0 antenna nets; GDS written | run 25, c5f7015 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC on 300 of 1,500 windows, LVS, equivalence, RTL comparison, routing, slack among them); size, grid, slack and clocks fail only on pending rows no longer needed; ir and electrical open; levels fails because the engine's own sign-off was not in the run's build folder | run 26, efba6b7 |
| `make signoff` from a clean checkout | both levels to GDS, every check | both levels rebuilt to GDS; engine SIGNOFF PASS; top SIGNOFF FAIL as above; the own checks pass except flat timing (hold -14.9 ps at SS) (open) | run 25, c5f7015 |
| Top IR drop | at most 2.5% | VDD 4.86%, VSS 5.00%, in the spine's rows above the trimmed straps (open; run 26, without the engines' own power: 5.06% and 4.68%) | run 25, c5f7015 |
| Top power, TT | near 2 W/mm2 | 150.11 mW, 124.32 mW of it in the eight engines | run 25, c5f7015 |
| Top scan shift | every chain flushed | 48 chains, 57,704 flops, on the final netlist; a cut chain fails | run 25, c5f7015 |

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
die outline measured with it is 992.47 x 145 um since the top's mapping
of efba6b7 (run 26; 997.47 x 145 um in runs 16 to 25), with the 15 um
spine that the top's global routing needed (runs 14 and 15, design review
section 4). From here an RTL change needs a reason from a report, a review
or a failing test.

Open, each with its figure in signoff/pending or above:

* Run 25 (runs/25_clean_route.rst) is the latest `make signoff` from a
  clean checkout (c5f7015): both levels rebuilt to GDS, the engine again
  SIGNOFF PASS with the figures of run 14, and the top SIGNOFF FAIL with 23
  checks passing (DRC on 300 of 1,500 windows, LVS, equivalence, RTL
  comparison, routing, gate-level simulation and power among them). The
  fixes of runs 19 to 24 hold: the grid is one piece, the port skew and the
  spine clock slews pass, and grid and clocks fail only because their
  pending rows were no longer needed. Four stay open: size (51,217 cells
  against 51,000, this run's netlist being that of runs 17 to 20), ir (VDD
  4.86% and VSS 5.00% against 2.5%, the top's first IR measurement),
  electrical (the test_mode net, one BUFx4 over 974 um to 102 clock gates'
  SE pins, 4.34 ns of slew) and slack (hold -14.9 ps at SS and -4.4 ps at
  FF on spine registers). Every own check passes except flat timing, which
  fails on the same hold misses. The run was started with THREADS=12, but
  its stages ran with four OpenROAD threads, as did those of runs 20, 24
  and 26: the session script set four over the command line's until
  42cb31f.
* Causes and fixes after run 25 (63db873), each probed by hand (run 27,
  runs/27_flow_probes.rst) and none yet run from make: the top's hold
  misses came from the ECO stage's detailed routing, which stopped on a pin
  without an access point (DRT-1231) and, started again in the same
  session, routed the whole die again after the hold repair and left 26
  router markers; the stage now routes again in a new session, which on
  run 25's routed top ended with 0 markers and hold +1.7 ps at FF in the
  flow's own timing. The
  test_mode net was hidden from repair_design by case analysis; placement
  and routing now release it as they release scan_en (on run 25's
  placement, repair_design then put 10 buffers on it and left no slew
  violation). The IR drop sits in the spine's rows between the trimmed M5
  straps' ends and the engines (13.2 to 14.9 um), whose rails were fed only
  from the channels' straps, 123 um apart; those rows now carry a
  placement blockage, and every other row dropped at most 16.5 mV (2.4%)
  in run 25.
* Since efba6b7 the top is mapped by &nf instead of map -B 0.9: 41,643
  cells without buffers and ties at synthesis. The sign-off size check,
  run alone on that netlist (`--only size`), passed its cell count (at
  most 51,000) and failed only on the pending row that it no longer
  needed, since removed. The count is still
  above the specification's ceiling of 34,000 for the top's own cells; its
  placement reads -39.4 ps with ideal clocks before repair, against the
  specification's -47 ps (-108.7 ps before). Run 26 (runs/26_top_nf.rst)
  built the top with it from make, on run 25's engine: routed with 0
  markers, ECO without restart, and sign-off's size, grid, slack (setup
  +7.4 ps, hold +4.6 ps) and clocks checks passing; electrical and ir stay
  open with the causes above, and levels failed because the engine's own
  sign-off was not in that run's build folder, which also left the
  engines out of its power (25.59 mW) and IR figures. Flat timing fails
  on hold at scan flops inside three engines (-9.9 ps at FF); the worst
  path starts at the port scan_in[30], whose budget the flat session
  hangs on another reference register than the ECO stage did.
* The top's clk_dsp insertion, 582.1 ps at SS (run 26), exceeds the
  project's own 280 ps: the top's flops are balanced with the engines'
  flops, which sit 266 ps behind their pins, at the end of a 500 um trunk.
  Its skew at SS, 90.3 ps in run 26, passes the project's 94.1 ps (116.9 ps
  in run 25).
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
