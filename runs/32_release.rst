=====================================================================
Run 32: four levels from one make signoff, tops' sign-offs killed
=====================================================================

Command
-------

``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean
checkout of a51b31d in an empty build folder, started at 09:50. Every flow
stage and every sign-off step ran from a51b31d. f29cbc0, which changes
only signoff/pending, was pulled into the folder after make had ended, as
make's log showed at that moment.

Beside make, the sign-off command was run on cfr_top alone in a folder of
its own (``signoff run signoff/cfr_top.toml --out build/preview/cfr_top
-j 6``, started about 13:35 on the finished top). With it, the two tops'
sign-offs, the flat timing and the scan simulations ran at once, and the
kernel killed two sign-off processes of about 10 GB each for memory:
make's signoff-top and signoff-top-revb both ended "Killed". The run alone
lasted about two hours, 80 minutes of them in DRC. Lesson: the two tops'
sign-offs need about 20 GB together; no third top-level sign-off may run
beside them.

Results
-------

=================== =============== =============== =============== ===============
Item                cfr_engine      cfr_engine_revb cfr_top         cfr_top_revb
=================== =============== =============== =============== ===============
make sign-off       SIGNOFF PASS,   SIGNOFF PASS,   killed for      killed for
                    29 checks       30 checks       memory after    memory after
                                                    macros          rtl (19 checks
                                                                    passed, none
                                                                    failed)
sign-off run alone  -               -               SIGNOFF FAIL:   not run
                                                    29 passed;
                                                    electrical only
                                                    on the pending
                                                    row that
                                                    covered
                                                    nothing, and
                                                    record against
                                                    run 25's rows
Setup / hold WNS    +30.7 / +5.0 ps +23.4 / +5.2 ps +16.7 / +4.2 ps flat: +3.2 /
                                                                    +5.0 ps
IR drop VDD / VSS   0.373 / 0.381%  0.373 / 0.381%  1.87 / 1.58%    not measured
Power, TT           15.54 mW        15.51 mW        149.9 mW        not measured
die_area_um2        14,332          13,191          143,908         133,715
Own checks          pass            pass            pass; clocks    pass but
                                                    OPEN (8         clocks: 8
                                                    boundary        boundary
                                                    classes on the  classes failed
                                                    pending list)   (no row yet)
=================== =============== =============== =============== ===============

Both engines' databases equal runs 28 and 30 (their views were rebuilt
byte for byte, sign-off's rebuilt check 4 of 4). cfr_top's views equal
those of run 31 byte for byte, so its flow repeats exactly at eight
threads. Revision B's top routed to 0 markers (+3.2 / +0.2 ps on its
routed parasitics) and its ECO stopped on DRT-1231 twice, as in run 31,
and finished in its second retry.

cfr_top, sign-off run alone: lock, rebuilt, size, design, structure,
crossings, equiv, placement, grid, bench, parasitics, slack, corners,
macros, coverage, power, gatesim, routing, lvs, ir, constrained,
exceptions, clocks, sdc, rtl, mutants, drc, levels and goals passed.
Electrical measured no pin over any limit at any corner (worst slew
286.6 ps at SS against 320 ps, at u_spine_3/ret_rec_offset_out[2]_reg/SE),
and failed only because signoff/pending still held the slew row; f29cbc0
removes it. Record failed because runs/signoff.csv holds run 25's top
figures (cell area 9,724.7 recorded, 9,230.3 measured); a run with
--record renews them. A sign-off of cfr_top at f29cbc0 with --record was
started at 16:06 and had not finished when this record was written.

The project's own checks from make (build/signoff_steps), all at a51b31d:

* flat timing, both modes, SS and FF, every engine copy: cfr_top setup
  +16.7 ps, hold +1.5 ps; cfr_top_revb setup +3.2 ps, hold +5.0 ps; pass.
* scan shift: 48 chains and 57,704 flops at each top, 4 chains at each
  engine, pass; the planted cut chain is caught.
* four-state reset simulation (xcheck): pass at both tops.
* Vt mix: SLVT 0.5% of cells at both tops.
* floorplan, channels and scan chains (check-top, check-top-revb): 35 of
  35 each; revision B's pins (check-pins): 9 of 9, north pins 10.27 um
  lower, the planted moved pin caught.
* feed points: both tops' grids match signoff/cfr_top.power.toml.
* clocks: engine insertion and skew pass; the tops' clk_dsp skew passes
  (revision B 76.9 ps at SS). The boundary classes at SS against 28 ps:

======================= ========= ============
Class                   cfr_top   cfr_top_revb
======================= ========= ============
clk_dsp inputs vs ref.  84.0 ps   81.6 ps
spine to spine          75.0 ps   72.5 ps
spine to east           51.5 ps   50.4 ps
spine to engine         43.2 ps   44.9 ps
engine to spine         42.9 ps   44.1 ps
east to spine           40.8 ps   41.0 ps
west and spine          35.5 ps   36.6 ps
======================= ========= ============

Revision A's figures equal run 28's, as its database does. Revision B's
classes now stand in signoff/pending with the same cause (f29cbc0).

Pictures: 32_top_revb_final.png and 32_top_revb_east.png (revision B's
top after the ECO and fill). Revision A's top is the same layout as in
run 31's pictures.

Open after run 32
-----------------

* Neither top has a completed sign-off from make signoff; both must be
  run again from make, with no third sign-off beside them.
* Release 1.0 is not made; no tag is set.
