=====================================================================
Run 28: the closure fixes from make, engine signed off again
=====================================================================

make signoff was started from a clean checkout of 5a52fce in an empty
build folder, with THREADS=8, the first run whose OpenROAD stages really
used eight threads. The engine's ECO stopped on GRT-0116 (below), and
make was started again in the same folder after afee849, with the engine's
report and the top's GDS as its goals, so that revision B did not join
it. While the engine routed and its ECO ran, the checkout was moved
forward to a1e8f89, whose changes reach only stages that had not run yet.
Every stage therefore ran on inputs whose content equals a1e8f89's, and
the top's synthesis ran again because its setup file had changed. Revision
B's engine was started beside the top in the same folder (run 30).

Engine
------

The engine was rebuilt from its synthesis with the port budgets hung on
the register that its tree stage recorded (u_delay_line/delay[39][5]_reg)
and signed off again with every check passing. Its ECO first stopped in
the incremental global route after 16 hold buffers::

   eco: 55 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

The stage's own global route had no overflow on any layer. The incremental
route counts the routed wires against its capacity, and afee849 lets it end
congested for the detailed router to settle, which then ended with 0
violations.

=============================== ================== ==================
Engine figure                   Run 25 (c5f7015)   Run 28 (a1e8f89)
=============================== ================== ==================
Verdict                         SIGNOFF PASS       SIGNOFF PASS, 28
                                                   checks
Setup WNS, SS (sign-off)        +25.4 ps           +30.7 ps
Hold WNS (sign-off)             +5.1 ps            +5.0 ps
IR drop, VDD / VSS              0.373% / 0.381%    0.373% / 0.381%
Power, TT                       15.54 mW           15.54 mW
die_area_um2 goal               not set            14,332 of 14,335
Stage times, 8 threads          not comparable     place 573 s, clock
                                (4 threads)        265 s, route 2,248 s,
                                                   ECO 1,143 s
=============================== ================== ==================

Outline
-------

The top's width was derived from the east region's cell area. The frozen
outline is now given as numbers (992.468 x 145 um, flow/cfr_top/setup.tcl),
the east region takes the 79.0 um that the engines leave, and the
floorplan stops if its units would exceed 60% there (59.6% in this run).
The floorplan check holds the outline, the engines' size, each engine's
place (10.08 um plus 113.184 um steps, y = 15 um) and the 2.084 um
channels to these numbers. On this run's placement it passed 35 items, and
a planted engine moved by 0.144 um failed engines/row and channels/blocked.

Port budgets on one reference
-----------------------------

Each session chose the register nearest the mean clock arrival for itself,
from its own parasitics and corners: in run 26 the ECO repaired hold
against u_stitcher/u_pulse.g_tap[1].value[22]_reg and the flat view checked
it against u_spine_1/cfg_data_out[12]_reg. The tree stage now records its
choice (port_reference.tcl), and routing, the ECO, the views, the flat
script, the clock check and sign-off (through its mode variables) read it.
This run's top recorded u_stitcher/u_pulse.g_tap[62].value[1]_reg for
clk_dsp and u_host/host_write_data[15]_reg for hclk.

Probes on run 26's final databases, before this run's top reached them:

======================================== ================ ================
Check                                    Own reference    Recorded
                                         (runs 25, 26)    reference
======================================== ================ ================
Engine sdc and slack, sign-off           pass, +25.4 ps   pass, +25.4 ps,
                                                          hold +5.1 ps
Top flat timing, function, hold at FF    -9.9 ps, 9       -0.04 ps, 1
                                         endpoints        endpoint
Top flat timing, shift, hold at FF       -3.3 ps, 3       -0.04 ps, 1
                                         endpoints        endpoint
Top flat timing, function, setup at SS   +5.4 ps          +6.0 ps
======================================== ================ ================

The endpoint left is u_engine_7/u_capture/word_data[36]_reg/SI, behind the
port scan_in[30], where sign-off on the engine's model passed. While the
top's ECO repairs hold, the engines' clock pins now carry 13 ps of hold
uncertainty instead of the SDC's 8 (7eda19f).

IR drop
-------

Sign-off's IR map of run 26 (runs/26_ir_map.png, by scripts/ir_map.py)
shows two places over the limit. The spine's rows under the engines' pins,
13.2 to 14.9 um, dropped up to 35.4 mV on VDD: their rails were fed only
from the channels' straps, and those rows hold no cells since 63db873. The
east region's rows above 130 um dropped up to 19.6 mV on VDD (2.8%) and
16.6 mV on VSS. They hung from M7 over 17 um above the last M8 pair
(125.7 um), and each bump pad fed one M9 strap of its rail 40 um away.

M8 now steps 19.2 um up to 141.7 um, and a mirrored M9 pair under each pad
column lets every pad feed two straps of its rail (5a52fce). M8 and M9
carry no signals at the top. The new M8 and M9 shapes and their vias were
copied onto run 26's routed top, and sign-off's ir check ran on it alone
(runs/28_ir_probe_map.png). That run read the engine's own sign-off, so
the engines' power was included, which run 26's was not.

===================================== ============ ============ ===========
Region, worst drop                    Run 26, VDD  Probe, VDD   Probe, VSS
===================================== ============ ============ ===========
Spine rows under the engines' pins    35.4 mV      38.2 mV      34.8 mV
(emptied since 63db873)
East region                           19.6 mV      12.8 mV      11.4 mV
Spine below 13 um                     5.0 mV       6.8 mV       6.8 mV
West region                           8.5 mV       8.1 mV       9.5 mV
===================================== ============ ============ ===========

With those rows empty, the worst remaining drop of the probe is 12.8 mV,
1.83% of 0.7 V against 2.5%. This run's routed top has not been through
sign-off yet.

Clock tree and boundary cost
----------------------------

The project's limit of 280 ps on the top's mean insertion stood for 5%
derates on boundary paths within the 28 ps of setup uncertainty. It was
measured where it arises, on the non-common clock path of each class of
boundary path at SS (scripts/clock_paths.tcl), on run 26's final database
and at the clock stage on run 26's placement before and after the tree
changes of e0224be:

================================= ====== ============== ========== ==========
Class                             Pairs  Run 26 routed  Clock      Clock
                                         worst / typ.   stage,     stage,
                                         (ps)           before     after
================================= ====== ============== ========== ==========
spine to engine                   1,128  67.6 / 34.9    67.5       42.0
engine to spine                   1,024  67.2 / 34.9    67.3       41.7
spine to spine                    1,910  79.4 / 62.5    79.9       75.0
spine to east                     3,280  55.9 / 43.4    55.2       50.5
east to spine                     38     58.8 / 44.9    57.5       41.1
west to spine                     137    42.7           42.5       36.0
hclk register to register         2,176  8.1 / 7.3      6.7        6.7
hclk inputs against reference     54     15.9 / 15.6    15.4       15.4
clk_dsp inputs against reference  88     90.9 / 87.6    90.5       87.3
================================= ====== ============== ========== ==========

The engine classes include 5% of the engine view's 266.4 ps insertion,
which lies behind its pin, out of reach of the top's derates and of
reconvergence removal. Each region hangs on its own delay chain from the
port, so the clocks of a boundary path share almost nothing (480 to
1,230 ps of non-common path), and OpenSTA credits no common path to a
port's budget on a reference register. The changes feed each engine's pin
from its facing spine stage's clock path and aim the balance at the latest
region without delay buffers. A longer trunk step with larger buffers
improved the spine and west classes by 3 to 6 ps but made engine 0 worse
(47 ps) and raised skew at FF to up to 94 ps, so it was dropped. At the
clock stage the mean insertion at SS went from 575 to 549 ps and the skew
from 90.1 to 55.0 ps. scripts/check_clocks.tcl now checks every class
against 28 ps (specification, section 9.4), and a planted leaf of 12
buffers ahead of an hclk port register (15.9 to 32.6 ps) is caught. No
clk_dsp class meets the budget. In this run the top's tree fed every
engine from its facing stage, and the stage ended with setup +4.8 ps and
hold -0.9 ps at FF before routing. The clock check on this run's tree,
with placement parasitics, read:

================================= ================ =======================
Figure                            Run 28, clock    Note
                                  stage
================================= ================ =======================
clk_dsp insertion, SS             525.3 / 546.5 /  min / mean / max
                                  581.8 ps
clk_dsp skew, SS and FF           56.5 ps, 49.3 ps at most 94.1 ps
spine to spine                    74.4 ps          over 28 ps
clk_dsp inputs against reference  85.3 ps          over 28 ps
spine to east, east to spine      51.1, 41.5 ps    over 28 ps
spine to engine, engine to spine  41.9, 41.5 ps    over 28 ps
west to spine, spine to west      35.7, 35.7 ps    over 28 ps
hclk classes                      15.3 ps at most  pass
================================= ================ =======================

Scan chain rotation
-------------------

Run 26 rotated the chain of scan_in[35] onto 726 um of new wire, whose
first flop's path from its port read -212.4 ps after the tree. A rotation
now adds at most 400 um, counted as the new connections less the ones they
replace. A chain whose pairs all add more stays as it is where its ends lie
within 5% of the period at SS and FF, and the stage stops otherwise. On
run 26's tree the chain of scan_in[34] rotated with 324 um and that of
scan_in[35] stayed (36.8 ps at SS). In this run no chain ended more than
30 ps from the mean, so none was rotated.

Top routing
-----------

The top routed globally without overflow and, after repair on the global
route's parasitics, read setup +5.3 ps and hold +5.0 ps. Detailed routing
ended with 0 violations and 0 antenna violations, and
the stage took 5,043 s with eight threads (8,624 s with four in run 26).
On the extracted parasitics, before the ECO's hold repair:

=============================== ================== ==================
Top figure                      Run 26 (efba6b7)   Run 28 (a1e8f89)
=============================== ================== ==================
Setup WNS at placement          -39.4 ps           -22.6 ps
Setup WNS after the tree        not read           +4.8 ps
Setup WNS at global route       not read           +5.3 ps
Setup WNS routed, before ECO    -25.4 ps           +16.7 ps
Hold WNS routed, before ECO     not read           -17.9 ps
Router markers                  0                  0
Chains rotated (new wire)       2 (452, 726 um)    0
=============================== ================== ==================

Run 26's routed setup miss was the first flop of the rotated chain of
scan_in[35]; with no rotation the routed top has none.
runs/28_top_routed.png shows the routed top.

The ECO repaired hold with the engines' pins at 13 ps of hold uncertainty:
83 hold buffers, 153 cells added or resized and 304 nets routed again. Its
detailed routing ended with 0 violations in the first session, with no
pin left without access, and the stage took 2,297 s. On the ECO's own
extraction it read setup +16.7 ps and hold +2.9 ps at FF. Fill and GDS
followed. runs/28_top_final.png shows the final top, runs/28_top_east.png
its east region and runs/28_top_engine_pins.png engine 3's row of south
pins over the spine, with the empty strip of cut rows between them.

Electrical
----------

In run 26 the test_mode port drove 102 clock gates' SE pins over 974 um
through one BUFx4 (4.13 ns at SS), because case analysis hid the net from
repair_design. Placement and routing now release test_mode for repair as
they release scan_en. On this run's tree, timed with placement parasitics,
the port drives one buffer (test_mode_port_buffer6108, BUFx10) and no
clock gate's SE pin is over the limit. 37 data pins were over 320 ps by
7.3 ps at most before the routing stage's repair; sign-off's electrical
check has not read this run's top yet.

Levels and record
-----------------

make signoff now starts the engine's sign-off as soon as its views exist,
beside the top's flow, and the top's sign-off depends on the engine's
report, so that the top's levels check reads the engine's own result for
the same GDS and its power and IR figures include the engines. In this run
the engine's sign-off took 25 minutes beside the top's placement, and
recorded its figures in runs/signoff.csv (engine rows).

Checks on the final top
-----------------------

The top's final database was judged by part of the sign-off command, run
by hand with `--only power,ir,electrical,slack,levels,goals,clocks,sdc`
and its own output folder, and by the project's own checks from make:

=============================== ================== ==================
Check                           Run 26 (efba6b7)   Run 28 (a1e8f89)
=============================== ================== ==================
slack (sign-off)                setup +7.4 ps,     pass, 39 items:
                                hold +4.6 ps       setup +16.7 ps,
                                                   hold +2.9 ps
ir (sign-off)                   VDD 5.06%,         VDD 1.87%
                                VSS 4.68%          (13.1 mV), VSS
                                                   1.58% (11.1 mV)
electrical (sign-off)           111 pins, 4.13 ns  8 pins, 340.5 ps
                                (test_mode)        (spine nets)
levels (sign-off)               fail, no engine    pass
                                report
power, TT (sign-off)            25.59 mW without   149.88 mW with
                                the engines        the engines
clocks, sdc (sign-off)          pass               pass
flat timing, function and       setup +5.4 ps,     pass in both:
shift                           hold -9.9 ps and   setup +16.7 ps,
                                -3.3 ps            hold +0.3 ps
clock check, skew SS / FF       90.3 ps / not      85.9 ps / 79.0 ps
                                read
clock check, boundary classes   not measured       8 open, worst
                                                   84.0 ps
scan shift, top (final)         48 chains pass     48 chains, 57,704
                                                   flops pass
Vt mix, top (final)             SLVT 0.5%          SLVT 0.5%
four-state reset simulation     pass               pass
feed points, planted fault      pass, caught       pass, caught
floorplan check, planted fault  34 items           35 items, moved
                                                   engine caught
=============================== ================== ==================

The ir check failed only because its pending row no longer covered a
miss; that row and the flat timing row are removed. The worst drop is now in the east region's
north rows (runs/28_ir_map.png)::

   VDD: worst 13.1 mV (1.87%) over 550825 pins, limit 17.5 mV
         135.27       13.1      979.9  clkbuf_5_31__f_clk_dsp_east_regs
   VSS: worst 11.1 mV (1.58%) over 550825 pins, limit 17.5 mV

The goals check reported an error in this partial run, because the
figures that it reads (bench, size) come from checks that were left out.

The eight slew misses are spine nets that the routing stage had repaired
with a 30% margin on global-route parasitics. On this run's ECO database
with its own extraction, repair_design with a 10% margin put 19 buffers on
21 nets and took the worst of them to 187.5 ps. The ECO does that since
e4ddc68, which no run has carried yet.

Not run on this run's top: the rest of the sign-off command (lock,
design, bench, coverage, mutants, gatesim, size, equivalence, RTL
comparison, structure, crossings, placement, macros, grid, routing,
antenna, DRC, LVS, corners, parasitics, constrained, exceptions, record),
the top's views of make handoff, and revision B's top after its tree.
