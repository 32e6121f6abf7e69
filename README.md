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

![cfr_top after its ECO and fill: eight engines over the spine, the east region at the right](runs/37_top_final.png)

The picture shows revision A's top after its ECO and fill: the eight
engine partitions in a row over the spine, the west region at the left
and the east region with the stitcher and host interface at the right. It
was drawn from run 37's final database (crop of the east region:
runs/37_top_east.png; revision B: runs/37_top_revb_final.png).

## Releases

Release 1.1 is commit f5ebe6d, tagged v1.1 (doc/release_notes.rst). Its
layouts, views and sign-off results come from run 36, the release run:
`make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record` from a clean
checkout of 9e90cf0 (runs/36_release.rst). The commits after it are not
released. They mend two RTL faults of release 1.1 (BLOCK_LATE after short
abandoned blocks, and the DSP reset's asynchronous assertion into the
output-port registers), and lay out every level again in run 37.

Release 1.0 is commit f77665d, tagged v1.0, from run 33 (make signoff at
21aaf3a, runs/33_release.rst). In it revision B's top was signed off
only by the sign-off command run alone on run 33's databases, since make
signoff's run of it failed its rebuilt check.

## Status

The design is not signed off. The sign-off command's size check now holds
each level to the specification's plan (26,000 cells an engine, 17,000 of
the top's own), every level misses it, and the four size items stand in
signoff/pending, so the verdict at every level is SIGNOFF OPEN, not PASS.

Run 37 laid out all four levels from the RTL of 3e68db6 in one make from
a clean checkout. Its sign-offs and own checks ran at 18dc081 and
14e16a6, whose changes since 3e68db6 leave the synthesized netlists byte
for byte as they were (runs/37_rtl_mends.rst). The sign-off command gave
SIGNOFF OPEN at cfr_engine (28 checks passed, size open), cfr_engine_revb
(29 passed, size open), cfr_top (27 passed; size, clocks and levels open)
and cfr_top_revb (29 passed; size and levels open). Every rebuilt check
holds the committed views to the rebuilt ones, and the tops' levels
checks read the engines' OPEN as open. The tops' sign-offs ran alone at
14e16a6, after make signoff's runs of them were ended by the OOM killer.
The project's own checks of run 37 pass but for the items in
signoff/pending: the clock boundary classes of both tops, revision B's
clk_dsp skew at FF, the engine's start utilization and the host reset's
assertion into the held request registers. Sign-off's clocks check also
finds one clock pin of revision A's top 0.87 ps over its slew limit at TT
(signoff/pending). The target table below is run 37's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 2.0 samples per cycle | 2 at every level's bench | run 37, 18dc081 |
| Latency | constant, at most 1,200 cycles | 952 in every bench run | run 37, 18dc081 |
| Whole design size | about 225,000 placed cells and 32 SRAMs | 406,147 (revision A) and 408,027 (revision B) placed cells, 32 SRAMs (open) | run 37, 3e68db6 |
| Engine size | plan 26,000 cells; size check at most 39,000 synthesized | 43,326 synthesized without buffers and ties (44,676 in all); 45,111 placed (A), 45,343 (B) (open) | run 37, 3e68db6 |
| Top's own size | plan 17,000 cells; size check at most 25,500 synthesized | 41,717 synthesized without buffers and ties (43,993 in all); 45,259 placed (A), 45,283 (B) (open) | run 37, 3e68db6 |
| Engine A, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +30.6 ps, hold +4.4 ps | run 37, 18dc081 |
| Engine A outline | at most 14,335 um2 | 111.1 x 129 um, 14,332 um2 | run 37, 18dc081 |
| Engine A start utilization | 52% | 52.51% (open; the floorplan check allows 0.5 point) | run 37, 3e68db6 |
| Engine A IR drop | at most 0.5% | VDD 0.384%, VSS 0.433% | run 37, 18dc081 |
| Engine A power, TT | near 2 W/mm2 for the block | 15.52 mW | run 37, 18dc081 |
| Engine B, clk_dsp at SS, 5% OCV | 941 ps, hold at every corner | setup +30.2 ps, hold +5.2 ps | run 37, 18dc081 |
| Engine B outline | at most 13,204 um2 | 111.1 x 118.73 um, 13,191 um2, 57.1% start | run 37, 18dc081 |
| Engine B IR drop | at most 0.5% | VDD 0.373%, VSS 0.381% | run 37, 18dc081 |
| Engine B power, TT | near 2 W/mm2 for the block | 15.53 mW | run 37, 18dc081 |
| Top A outline | at most 144,000 um2 | 992.468 x 145 um, 143,908 um2, 6.8:1 | run 37, 14e16a6 |
| Top A, signed-off timing | 941 ps, hold at every corner | setup +10.8 ps, hold +4.8 ps, every corner and mode | run 37, 14e16a6 |
| Top A flat timing | 941 ps, both modes, SS and FF | setup +10.8 ps, hold +1.0 ps at FF | run 37, 18dc081 |
| Top A IR drop | at most 2.5% | VDD 1.83%, VSS 1.58%, with the engines' power | run 37, 14e16a6 |
| Top A electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 287.0 ps at SS against 320 ps | run 37, 14e16a6 |
| Top A power, TT | near 2 W/mm2 | 149.7 mW with the eight engines | run 37, 14e16a6 |
| Top A clock boundary cost | at most 28 ps at SS per class | 85.3 ps on the inputs against the reference, 76.1 ps spine to spine, 39.4 ps spine to engine (open) | run 37, 18dc081 |
| Top A clock skew | at most 10% of the period | 64.6 ps at SS, 59.7 ps at FF | run 37, 18dc081 |
| Top A clock slew | at most 60 ps at every clock pin (sign-off) | 60.869 ps at TT at 1 of 13,760 pins, SS and FF pass (open) | run 37, 14e16a6 |
| Top B outline | at most 133,920 um2 | 992.468 x 134.73 um, 133,715 um2 | run 37, 14e16a6 |
| Top B, signed-off timing | 941 ps, hold at every corner | setup +23.3 ps, hold +5.0 ps, every corner and mode | run 37, 14e16a6 |
| Top B flat timing | 941 ps, both modes, SS and FF | setup +23.3 ps, hold +0.9 ps at FF | run 37, 18dc081 |
| Top B IR drop | at most 2.5% | VDD 1.94%, VSS 1.64%, with the engines' power | run 37, 14e16a6 |
| Top B electrical | no slew, capacitance or fanout miss | 0 pins over at any corner, worst slew 299.0 ps at SS | run 37, 14e16a6 |
| Top B power, TT | near 2 W/mm2 | 149.8 mW with the eight engines | run 37, 14e16a6 |
| Top B clock boundary cost | at most 28 ps at SS per class | 83.6 ps on the inputs, 72.9 ps spine to spine, 45.1 ps spine to engine (open) | run 37, 18dc081 |
| Top B clock skew | at most 10% of the period | 84.9 ps at SS, 94.5 ps at FF (open) | run 37, 18dc081 |
| Revision B pins | west, east, south equal; north in order and x | equal at both levels, 9 north pins 10.27 um lower | run 37, 18dc081 |
| Revision B netlists | equivalent to revision A's | sign-off's equiv and frozen checks pass at both levels | run 37, 14e16a6 |
| Channels | at most 10 um | 2.084 um, no rows, at both tops | run 37, 18dc081 |
| SLVT share | at most 32% of cells | 0.5% (A) and 0.6% (B) at the tops | run 37, 18dc081 |
| Mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95%, top 100% and 100% | run 37, 18dc081 |

Open after run 37, each with its figure and cause in signoff/pending or
in runs/37_rtl_mends.rst:

* Size at every level. The size check's bars are 39,000 cells an engine
  and 25,500 for the top's own, 1.5 times the specification's plan. The
  engine synthesizes to 43,326 cells without buffers and ties, the top to
  41,717, and the whole design holds 406,147 placed cells in revision A
  against about 225,000 planned (specification, section 12). The
  arithmetic is mapped for delay at 941 ps, and the stitcher alone holds
  34,104 of the top's cells.
* Clock boundary cost at both tops. The project's clock check measures
  the 5% OCV cost on the non-common clock path of every boundary path
  class at SS against the setup uncertainty of 28 ps (specification,
  section 9.4). No clk_dsp class meets it: in run 37 the inputs against
  the reference register cost 85.3 ps in revision A and 83.6 ps in
  revision B, spine to spine 76.1 and 72.9 ps; the hclk classes pass.
  Cause: each region hangs on its own delay chain from the port, the
  engines' 266 ps trees lie behind their pins where no common-path credit
  reaches, and a port's budget on a reference register gets no
  common-path credit. Three attempts missed it (signoff/pending).
  Sign-off's own timing, with its 28 ps uncertainty and 5% derate on
  every path, passes at both tops.
* Revision B's clk_dsp skew at FF: 94.5 ps against 94.1 ps. Spine stage
  4, nearest the clk_dsp pin, is clocked about 20 ps earlier than in
  revision A; the cause in the tree was not traced.
* One clock pin of revision A's top reads 60.869 ps of slew at TT
  against sign-off's 60 ps (SS and FF pass). It is the far end of a gated
  leaf net in the stitcher's pulse copy, one BUFx12f driving 15 flops over
  83.5 um of wire, and no stage repairs clock slew at TT.
* The engine's start utilization is 52.51% against the requirement's 52%,
  just over the half point that the floorplan check allows, since the
  BLOCK_LATE mend added a register to cfr_drain.
* The host reset's assertion reaches the D logic of the 42 held request
  registers (host_address, host_write_data), which have no reset, through
  registers that hresetn clears. If hresetn falls just before an hclk
  edge while the DSP side has a request to take, the request can change
  under it. Mending it changes the host interface's reset scheme.
* Revision B's east region holds 70.2% of its area after routing (65.1%
  in revision A, run 37), and its top rows above the last M8 pair hang
  from M7 over about 12 um. Both levels of revision B route clean, and
  its IR figure includes those rows.
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws (36 of 156).
* Mutants that survive the bench are listed in runs/37_rtl_mends.rst with
  the reason for each; no input can reach them.
* No level has been run with sign-off's release bars (`signoff run
  --release`) on run 37's databases.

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
On this machine (48 GB) the two tops' sign-offs and the own checks do not
fit together: when both tops finish their layout at once, as in run 37,
the OOM killer ends the tops' sign-offs. They then run alone with
`make signoff-top` and `make signoff-top-revb`, one after the other.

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
