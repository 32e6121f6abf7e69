=================
Arucast-CFR runs
=================

Runs up to 27 were made with four OpenROAD threads from the commit named:
runs 20, 24, 25 and 26 were started with THREADS=8, 8, 12 and 8, but the
flow's session script set four threads over the command line's until
42cb31f, so their stages ran with four as well. Run 28 ran with eight. Each run was made
in an empty build folder unless the record says otherwise. Timing is at
941 ps with 5% OCV (10% on the SRAMs) and 28 ps of setup uncertainty, setup
at the slow corner and hold at the fast one. Placement rows are timed with
ideal clocks before hold repair, global-route rows after repair on
global-route parasitics, and the engine's routed rows (09, 11, 14, 16) on
extracted parasitics after hold repair. The top's routed rows (17, 19) are
timed on extracted parasitics before the ECO's hold repair, and its sign-off
rows by the sign-off command on its own parasitics (hold at FF). The DRC column
counts sign-off's markers beyond the stock block's classes, and for runs
17 and 19 the router's own markers.

The table lists each run that decided something, failed ones too.

==== ======= ========== ========== ========= =========== ======== ======== ======= =========== ===================================
Run  Commit  Level      Stage      WNS (ps)  TNS (ps)    Hold     Overflow DRC     Cell area   Record
                                                         (ps)                      (um2)
==== ======= ========== ========== ========= =========== ======== ======== ======= =========== ===================================
01   before  cfr_engine placement  -4.9      -10.8       -0.1     not run  not run 5,800       guard found unconnected supply pins
     91fbf74                                                                                   (01_engine_guard.rst)
02   91fbf74 cfr_engine placement  +9.0      0           -4.5     not run  not run 5,800       pins crowded at one end
                                                                                               (02_engine_pins.rst)
03   2f30560 cfr_engine placement  +17.4     0           -0.5     not run  not run 5,793       pins centred (03_engine_place.rst)
04   91fbf74 cfr_top    placement  -638.2    -32,378     -0.3     not run  not run 14,392      first stitcher too large; scan_en
                                                                                               nets unbuffered
                                                                                               (04_top_first_stitcher.rst)
05   c52952e cfr_engine placement  +12.0     0           -0.6     not run  not run 5,831       record slots from word 0; scan_en
                                                                                               released only for repair
                                                                                               (05_engine_rework.rst)
06   c52952e cfr_top    placement  -252.2    -55,018     -0.4     not run  not run 8,920       stitcher selects too deep
                                                                                               (06_top_rework.rst)
07   0e1e547 cfr_engine placement  +14.0     0           -0.4     not run  not run 5,827       both levels placed at 941 ps
07   0e1e547 cfr_top    placement  -32.0     -469        -0.4     not run  not run 9,040       (07_both_placed.rst)
08   38bd308 cfr_top    placement  -13.0     -121        -0.3     not run  not run 9,042       engines on their pin grid
                                                                                               (08_top_grid.rst)
09   before  cfr_engine sign-off   +29.1     0           +4.6     0        0       not read    routed to GDS; sign-off failed rtl,
     1add382                                                                                   electrical, ir and record
                                                                                               (09_engine_route.rst)
10   1df9c51 both       CI         n/a       n/a         n/a      n/a      n/a     n/a         CI passed in 11 min (10_ci.rst)
11   b3d8b91 cfr_engine sign-off   +28.3     0           -1.7     0        0       6,098       routed again; rtl and slack fail
                                                                                               (11_engine_signoff.rst)
12   11c7c90 both       own checks n/a       n/a         n/a      n/a      n/a     n/a         scan, four-state, Vt, clock checks
                                                                                               (12_own_checks.rst)
13   a434fd7 cfr_engine placement  +14.3     0           -0.4     not run  not run 5,861       register arrays mapped unwidened;
                                                                                               rtl passes (13_rtl_pairing.rst)
14   a43be3e cfr_engine sign-off   +25.4     0           +5.1     0        0       6,121       SIGNOFF PASS (14_full_pass.rst)
14   b56c61f cfr_top    global     -42.9     -1,225      -4.5     7,370    not run 9,804       tree built; global route failed in
                        route      (tree)    (tree)      (tree)                                the spine (14_full_pass.rst)
15   77d1061 cfr_top    global     -30.8     not read    not read 0        not run not read    15 um spine routes globally
                        route                                                                  (15_spine_probe.rst)
16   041dbd5 cfr_engine make only  +25.4     0           +5.1     0        0       6,121       engine rebuilt from an empty folder
                                                                                               equals run 14; SIGNOFF PASS again
16   041dbd5 cfr_top    global     -82.6     -3,474      +0.1     0        not run 9,907       tree -29.1 ps; legalization after
                        route                                                                  repair cost 93 ps; stopped at the
                                                                                               -60 ps floor (16_top_spine.rst)
17   9d13411 cfr_top    detailed   +34.2     0           -6.9     0        211     9,916       density 0.70; tree +1.5 ps; global
                        route                            (before                               route +3.6 ps; 211 router markers at
                                                         ECO)                                  the engines' pins (17_top_density.rst)
18   f70d6c0 cfr_top    global     +5.9      0           -3.7     0        not run 9,678       chains by clock net: 1,353 hold
                        route                                                                  buffers in the tree instead of 4,490
                                                                                               (18_top_scan_order.rst)
19   6258c3f cfr_top    detailed   +26.2     0           -3.4     0        0       9,681       M5 straps stop 2 um below the
                        route                            (before                               engines' pins; 0 router markers
                                                         ECO)                                  after 7 passes (19_top_routed.rst)
19   7dfe5e6 cfr_top    sign-off   +26.2     0           -24.0    0        0       9,690       ECO 0 markers; sign-off fails grid,
                                                                                               ir, slack, clocks, electrical
                                                                                               (19_top_routed.rst)
20   35f81c5 both       make       +22.0     0           -3.1     0        0       9,690       clean checkout, THREADS=8: engine
                        signoff                                                                SIGNOFF PASS; top fails grid, ir,
                                                                                               slack, clocks, electrical; flat
                                                                                               timing fails (20_clean_signoff.rst)
21   8aae741 cfr_top    placement  -108.7    -9,955      -0.5     not run  not run 9,071       grid stacks trimmed only where cut;
                                                                                               a tie cell per load
                                                                                               (21_top_fixes_placed.rst)
22   c6eb339 cfr_top    sign-off   +26.2     0           +4.0     0        0       not read    probe: ECO fix on run 19's routed
     (probe)            (slack                                                                 top; slack passes
                        only)                                                                  (22_top_eco_probe.rst)
23   5dd71e1 cfr_top    tree       not read  not read    not read not run  not run not read    probe on run 20's placement: 10
     (probe)            stage                                                                  long tree nets split, 1 chain
                        only                                                                   rotated (23_top_clock_probe.rst)
24   d4a755e cfr_top    detailed   +14.0     not read    -10.4    0        not run not read    tree fixes from make (THREADS=8);
                        route      (global               (global                               27 nets split, 2 chains rotated;
                        (cut off)  route)                route)                                machine stopped in detailed routing
                                                                                               (24_top_cut_off.rst)
25   c5f7015 cfr_engine make       +25.4     0           +5.1     0        0       6,121       clean checkout, THREADS=12: engine
                        signoff                                                                SIGNOFF PASS, figures of run 14
25   c5f7015 cfr_top    detailed   +35.3     0           -7.7     0        0       9,708       fixes from make: 27 tree nets split,
                        route                            (before                               2 chains rotated; 0 router markers
                                                         ECO)                                  (25_clean_route.rst)
25   c5f7015 cfr_top    make       +37.0     0           -14.9    0        0       9,725       ECO routed the die again after
                        signoff                          (SS)                                  DRT-1231; grid and clocks fixed;
                                                                                               size, ir, slack, electrical open
                                                                                               (25_clean_route.rst)
26   efba6b7 cfr_top    placement  -39.4     -288        -0.2     not run  not run 8,440       top mapped by &nf: 41,643 cells
                                                                                               without buffers and ties; OOM killed
                                                                                               its first routing (26_top_nf.rst)
26   efba6b7 cfr_top    make       +7.4      0           +4.6     0        0       9,249       size, grid, slack, clocks pass;
                        signoff                                                                electrical and ir open; levels:
                                                                                               engine sign-off not in its folder
                                                                                               (26_top_nf.rst)
27   63db873 cfr_top    ECO        +35.3     0           +1.7     0        0       not read    probes: ECO in a new session on
     (probe)            (probe)                                                                run 25's routed top, 0 markers;
                                                                                               test_mode repaired; rows cut under
                                                                                               the engines (27_flow_probes.rst)
28   a1e8f89 cfr_engine make       +30.7     0           +5.0     0        0       6,121       clean checkout, THREADS=8; ECO
                        signoff                                                                started again after GRT-0116;
                                                                                               SIGNOFF PASS (28_closure.rst)
28   a1e8f89 cfr_top    placement  -22.6     -167        -0.3     not run  not run 8,443       frozen outline, rows under the
                                                                                               engines cut, test_mode repaired
28   a1e8f89 cfr_top    clock      +4.8      0           -0.9     not run  not run not read    engines fed from their facing
                        tree                                                                   stages; no chain rotated;
                                                                                               boundary cost 74.4 ps
28   a1e8f89 cfr_top    detailed   +16.7     0           -17.9    0        0       not read    no chain rotated; 0 router
                        route                            (before                               markers in 5,043 s
                                                         ECO)
28   a1e8f89 cfr_top    sign-off   +16.7     0           +2.9     0        0       not read    ECO 83 hold buffers; slack, ir
                        (part)                                                                 (1.87%), clocks, sdc, levels pass;
                                                                                               electrical 8 pins; flat timing
                                                                                               passes in both modes
29   5cf09f9 cfr_engine clock      -0.3      -0.3        +6.4     not run  not run not read    revision B on revision A's
     (probe) _revb      tree                                                                   netlist: 111.1 x 118.73 um,
                                                                                               57.1% start (29_revb_probe.rst)
29   5cf09f9 cfr_top    placement  -10.9     -30.4       -0.6     not run  not run not read    992.468 x 134.73 um; pins equal
     (probe) _revb                                                                             to revision A's, north 10.27 um
                                                                                               lower
30   a1e8f89 cfr_engine make       +23.4     0           +5.2     0        0       6,099       revision B's engine from make:
             _revb      sign-off                                                               SIGNOFF PASS, equivalent to
                                                                                               revision A's netlist
                                                                                               (30_revb_engine.rst)
30   a1e8f89 cfr_top    clock      +2.9      0           +0.1     not run  not run not read    revision B's top on its routed
             _revb      tree                                                                   engine: 6 chains rotated
                                                                                               (30_revb_engine.rst)
31   f9596cd cfr_engine make       +30.7     0           +5.0     0        0       6,121       databases of run 28 bit for bit;
                        signoff                                                                SIGNOFF PASS, rebuilt 4 of 4
                                                                                               (31_release.rst)
31   f9596cd cfr_engine make       +23.4     0           +5.2     0        0       6,099       databases of run 30 bit for bit;
             _revb      signoff                                                                SIGNOFF PASS, rebuilt 4 of 4
31   f9596cd cfr_top    ECO        +16.7     0           +4.2     0        0       not read    ECO slew repair from make: 19
                                                                                               buffers on 21 nets; views written;
                                                                                               machine shut down before the
                                                                                               sign-off
31   f9596cd cfr_top    detailed   +4.1      0           +1.6     0        0       not read    east region 70.2%; ECO stopped
             _revb      route                                                                  twice by DRT-1231, cut off in its
                                                                                               retry
32   a51b31d cfr_engine make       +30.7     0           +5.0     0        0       6,121       SIGNOFF PASS, views rebuilt byte
                        signoff                                                                for byte (32_release.rst)
32   a51b31d cfr_engine make       +23.4     0           +5.2     0        0       6,099       SIGNOFF PASS
             _revb      signoff
32   a51b31d cfr_top    sign-off   +16.7     0           +4.2     0        0       9,230       29 checks pass; electrical fails
                        (alone)                                                                only on a stale pending row; make's
                                                                                               sign-off killed for memory
32   a51b31d cfr_top    make       +3.2      0           +5.0     0        0       not read    own checks pass but clocks;
             _revb      signoff                                                                sign-off killed for memory after 19
                                                                                               passed checks
33   21aaf3a cfr_engine make       +30.7     0           +5.0     0        0       6,121       SIGNOFF PASS, 29 checks, views
                        signoff                                                                rebuilt byte for byte
                                                                                               (33_release.rst)
33   21aaf3a cfr_engine make       +23.4     0           +5.2     0        0       6,099       SIGNOFF PASS, 30 checks, views
             _revb      signoff                                                                rebuilt byte for byte
33   21aaf3a cfr_top    make       +16.7     0           +4.2     0        0       9,230       SIGNOFF PASS, 30 checks, views
                        signoff                                                                rebuilt byte for byte; own checks
                                                                                               pass, clocks open (pending)
33   21aaf3a cfr_top    make       +4.0      0           +5.0     0        0       9,248       SIGNOFF FAIL: 30 passed, rebuilt
             _revb      signoff                                                                failed (Liberty differs from run
                                                                                               32's); own checks pass, clocks open
                                                                                               (pending)
33   f9f7bd0 cfr_top    sign-off   +4.0      0           +5.0     0        0       9,248       SIGNOFF PASS, 32 checks: rebuilt 4
             _revb      (alone)                                                                of 4 on run 33's committed views,
                                                                                               record 18 of 18
34   3aaf0ab cfr_engine make       +30.7     0           +5.0     0        0       6,121       SIGNOFF PASS, 29 checks, every
                        signoff                                                                stage database equal to run 33's
                                                                                               (34_placement_repeat.rst)
34   3aaf0ab cfr_engine make       +23.4     0           +5.2     0        0       6,099       SIGNOFF PASS, 30 checks, every
             _revb      signoff                                                                stage database equal to run 33's
34   3aaf0ab cfr_top    make       +16.7     0           +4.2     0        0       9,230       SIGNOFF PASS, 30 checks, every
                        signoff                                                                stage database equal to run 33's;
                                                                                               own checks not run (they wait for
                                                                                               every level)
34   3aaf0ab cfr_top    placement  +5.0      0           -0.6     not run  not run 8,449       six cells' orientation differ from
             _revb                                                                             run 33's after mirroring; stopped
                                                                                               in routing
35   e984130 cfr_top    ECO        +7.5      0           +5.0     not run  0       9,248       placement in two sessions; router
             _revb                                                                             markers 0, two new starts after
                                                                                               DRT-1231; Liberty committed
                                                                                               (07f1f01)
35   07f1f01 cfr_top    sign-off   +7.5      0           +5.0     0        0       9,248       SIGNOFF PASS, 32 checks: rebuilt 4
             _revb      (alone)                                                                of 4 on run 35's committed views,
                                                                                               record 18 of 18; revision B's own
                                                                                               checks pass but clocks (pending);
                                                                                               check-pins not run
36   9e90cf0 cfr_engine make       +30.7     0           +5.0     0        0       6,121       SIGNOFF PASS, 29 checks; every
                        signoff                                                                stage database equal to run 34's
                                                                                               (36_release.rst)
36   9e90cf0 cfr_engine make       +23.4     0           +5.2     0        0       6,099       SIGNOFF PASS, 30 checks; every
             _revb      signoff                                                                stage database equal to run 34's
36   9e90cf0 cfr_top    make       +16.7     0           +4.2     0        0       9,230       SIGNOFF PASS, 30 checks; every
                        signoff                                                                stage database equal to run 34's;
                                                                                               own checks pass, clocks open
                                                                                               (pending)
36   9e90cf0 cfr_top    make       +7.5      0           +5.0     0        0       9,248       SIGNOFF PASS, 31 checks, rebuilt 4
             _revb      signoff                                                                of 4 on run 35's committed views;
                                                                                               every stage database equal to run
                                                                                               35's; own checks pass, clocks open
                                                                                               (pending)
36   9e90cf0 cfr_engine sign-off   +30.7     0           +5.0     0        0       6,121       SIGNOFF PASS, 30 checks, record 16
                        --release                                                              of 16 against run 36's figures
36   9e90cf0 cfr_engine sign-off   +23.4     0           +5.2     0        0       6,099       SIGNOFF PASS, 31 checks, record 16
             _revb      --release                                                              of 16 against run 36's figures
37   3e68db6 cfr_engine ECO        +30.6     0           +4.4     0        0       6,115       BLOCK_LATE and DSP reset mends;
                                                                                               make handoff handoff-revb from a
                                                                                               clean checkout (37_rtl_mends.rst)
37   3e68db6 cfr_engine ECO        +30.2     0           +5.2     0        0       6,149       same make
             _revb
37   3e68db6 cfr_top    ECO        +10.8     0           +4.8     0        0       9,230       same make; router markers 0
37   3e68db6 cfr_top    ECO        +23.3     0           +5.0     0        0       9,254       same make; router markers 0, no
             _revb                                                                             DRT-1231 restart
37   18dc081 cfr_engine make       +30.6     0           +4.4     0        0       6,115       SIGNOFF OPEN, 28 passed, size open;
                        signoff                                                                own checks pass but the start
                                                                                               utilization (pending)
37   18dc081 cfr_engine make       +30.2     0           +5.2     0        0       6,149       SIGNOFF OPEN, 29 passed, size open
             _revb      signoff
37   14e16a6 cfr_top    sign-off   +10.8     0           +4.8     0        0       9,230       SIGNOFF OPEN, 27 passed; size,
                        (alone)                                                                clock slew at TT and levels open;
                                                                                               own checks pass but clocks and
                                                                                               resets (pending)
37   14e16a6 cfr_top    sign-off   +23.3     0           +5.0     0        0       9,254       SIGNOFF OPEN, 29 passed; size and
             _revb      (alone)                                                                levels open; own checks pass but
                                                                                               clocks (skew at FF) and resets
                                                                                               (pending)
38   c2b7776 cfr_top    clock      n/a       n/a         n/a      n/a      n/a     n/a         clock stage alone on run 37's
             and _revb  trials                                                                 placement: east and gate taps,
                                                                                               west halves, mean target
                                                                                               (38_host_reset_clock.rst)
38   3b68a62 cfr_engine ECO        +27.2     0           +3.8     0        0       6,130       host reset mend, clock taps, core
                                                                                               rows; make signoff from a clean
                                                                                               checkout (38_host_reset_clock.rst)
38   3b68a62 cfr_engine ECO        +30.9     0           +5.0     0        0       6,118       same make; one DRT-1231 restart
             _revb
38   3b68a62 cfr_top    ECO        +17.4     0           +4.8     0        0       9,252       same make; router markers 0
38   3b68a62 cfr_top    ECO        +11.4     0           +4.6     0        0       9,258       same make; router markers 0; grid
             _revb                                                                             check failed on a VSS island at
                                                                                               17ad705
38   6c34353 cfr_engine make       +27.2     0           +3.8     0        0       6,130       SIGNOFF OPEN, 28 passed, size open;
                        signoff                                                                start utilization 52.4%
38   6c34353 cfr_engine make       +30.9     0           +5.0     0        0       6,118       SIGNOFF OPEN, 29 passed, size open
             _revb      signoff
38   6c34353 cfr_top    make       +17.4     0           +4.8     0        0       9,252       SIGNOFF OPEN, 28 passed; size and
                        signoff                                                                levels open; own checks pass but
                                                                                               the boundary classes (pending)
38   6c34353 cfr_top    make       +11.4     0           +4.6     0        0       9,258       SIGNOFF OPEN, 29 passed; size and
             _revb      signoff                                                                levels open; own checks pass but
                                                                                               the boundary classes (pending)
39   90731f1 cfr_engine ECO        +27.2     0           +3.8     0        0       6,130       write data mend; make signoff from
                                                                                               a clean checkout; engines equal run
                                                                                               38's (39_write_data.rst)
39   90731f1 cfr_engine ECO        +30.9     0           +5.0     0        0       6,118       same make
             _revb
39   90731f1 cfr_top    ECO        +2.4      0           +4.8     0        0       9,275       same make; router markers 0;
                                                                                               sign-off failed only rebuilt
39   90731f1 cfr_top    ECO        +1.3      0           +4.9     0        0       9,281       same make; router markers 0;
             _revb                                                                             sign-off failed only rebuilt
39   d7e8a88 cfr_engine make       +27.2     0           +3.8     0        0       6,130       SIGNOFF OPEN, 28 passed, size open
                        signoff
39   d7e8a88 cfr_engine make       +30.9     0           +5.0     0        0       6,118       SIGNOFF OPEN, 29 passed, size open
             _revb      signoff
39   d7e8a88 cfr_top    make       +2.4      0           +4.8     0        0       9,275       SIGNOFF OPEN, 28 passed; size and
                        signoff                                                                levels open; own checks pass but
                                                                                               the boundary classes (pending), two
                                                                                               above run 38's
39   d7e8a88 cfr_top    make       +1.3      0           +4.9     0        0       9,281       SIGNOFF OPEN, 29 passed; size and
             _revb      signoff                                                                levels open; own checks pass but
                                                                                               the boundary classes (pending), six
                                                                                               above run 38's
39   d7e8a88 cfr_top    clock      n/a       n/a         n/a      n/a      n/a     n/a         clock stage alone on run 39's
             and _revb  trials                                                                 placement: balance target held, or
                                                                                               counts rounded down; not kept
==== ======= ========== ========== ========= =========== ======== ======== ======= =========== ===================================

Layout pictures: 07_engine_place.png (run 07), 08_top_place.png (run 08),
11_engine_routed.png (run 11), 14_engine_routed.png (run 14),
16_top_clock.png and 17_top_clock.png (runs 16 and 17, the top after the
clock stage), 17_top_routed.png and 19_top_routed.png (runs 17 and 19,
routed), 19_top_final.png (run 19, after the ECO and fill),
25_top_routed.png (run 25, routed before its ECO), 25_top_final.png (run
25, after the ECO and fill), 26_top_final.png (run 26, after the ECO and
fill), 28_top_routed.png and 28_top_final.png (run 28, routed and after
the ECO and fill) with the crops 28_top_east.png and
28_top_engine_pins.png, 31_top_final.png (run 31, after the ECO and
fill) with the crops 31_top_east.png and 31_top_engine_pins.png (run 33's
final database draws 31_top_final.png and 31_top_east.png byte for byte),
32_top_revb_final.png and 32_top_revb_east.png (run 32, revision B's top
after the ECO and fill), 33_top_revb_final.png and 33_top_revb_east.png
(run 33, the same), 37_top_final.png and 37_top_east.png (run 37, revision A's top after the ECO and fill) and 37_top_revb_final.png (run 37, revision B's top), 38_top_final.png and 38_top_east.png (run 38, revision A's top after the ECO and fill, at 6c34353) and 38_top_revb_final.png (run 38, revision B's top), 39_top_final.png and 39_top_east.png (run 39, revision A's top after the ECO and fill) and 39_top_revb_final.png (run 39, revision B's top). IR maps by scripts/ir_map.py from sign-off's
voltage files: 26_ir_map.png (run 26), 28_ir_probe_map.png (run 26's
routed top with the grid of 5a52fce), 28_ir_map.png (run 28) and
33_ir_map_revb.png (run 33, revision B's top).
signoff.csv holds the figures that the sign-off command recorded in run 39,
from make signoff at d7e8a88.
