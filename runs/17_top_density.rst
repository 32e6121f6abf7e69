===================================================
Run 17: the top at a placement density of 0.70
===================================================

Commit 9d13411, ``make final-top`` in the worktree of run 16, from the
top's synthesis on, since the density is one of the top's settings. The
engine is that of run 16. The only change is the placement density of the
top, 0.70 instead of 0.78, after legalization in the stitcher's packed core
had cost run 16 93 ps of setup at global route.

========================== ============ ============ ============
Figure                     Run 16       Run 17       Run 17
                           global route clock tree   global route
========================== ============ ============ ============
Standard cells             61,225       60,062       61,531
Setup WNS, slow            -82.6 ps     +1.5 ps      +3.6 ps
Setup TNS, slow            -3,474 ps    0            0
Hold WNS, fast             +0.1 ps      -0.4 ps      0.0 ps
Hold buffers in the stage  2            4,490        540
Fullest 10 um bin          97%          89%          n/a
Largest legalization move  9.3 um       n/a          4.8 um
Global route overflow      0                         0
Antenna violations         0                         0
Stage run time             2,204 s      870 s        1,616 s
                                                     before routing
========================== ============ ============ ============

After placement the fullest bins of the stitcher's core held 75 to 76%
instead of 84%, and the tree's hold buffers took them to 89% instead of
97%. The clock stage then ended at +1.5 ps (run 16: -29.1 ps), and repair
on the global routes held its gains through legalization (+6.6 ps before
the hold buffers, +3.6 ps after). Placement itself, timed with ideal clocks
and before any timing repair, read -108.7 ps, against -74.5 ps in run 16,
which is further from the specification's bound at placement (-47 ps).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              532371        254675           47.84%             0 /  0 /  0
   M4              836827        264050           31.55%             0 /  0 /  0
   M6              500811         88592           17.69%             0 /  0 /  0
   Total          4124776        996359           24.16%             0 /  0 /  0
   setup WNS, slow                     3.6 ps
   hold WNS, fast                      0.0 ps

The project's clock check on the clocked top read a mean clk_dsp insertion
of 571.9 ps at SS and 368.9 ps at FF and a skew of 96.7 ps at SS (62.7 ps
at FF), against its own 280 ps and 94.1 ps, both in signoff/pending.

Of the 3,165 chains of hold buffers that the tree of run 16 left, 2,679 end
on a scan input, and about 2,400 of those in the stitcher's clock-gated
stores (pulse taps 963, tail buffer 759, head buffer 675). The chains pass
between flops behind different clock gates, whose branches the tree does
not balance against each other, so each such step needs its own delay.
In the placed top of this run, 4,325 of the 13,744 scan steps join flops on
different clock nets, 3,621 of them between two of the stitcher's clock
gates, since the chains are stitched by location. Ordering the chains by
clock branch, or balancing the gated branches, would remove most of those
steps. Neither was tried in this run.

A scratch variant of this commit with the east region sized for 55% rather
than 60% (a die 1,004.47 um wide, not committed) reached +7.3 ps after the
tree with 3,701 hold buffers, and was stopped at global routing, since the
committed outline had met the floor.

Detailed routing started after the floor check. The session that started
it stopped during its second pass, so the route stage was run again from
the tree's database (the same global routes and repair, +3.6 ps and
0.0 ps). Its first pass ended with 18,367 violations, most of them on M2
and M3 (end-of-line keep-out 4,683 on M2, shorts 1,110 on M2 and 410 on
M3), and the seventh with 138. The router then ran to its limit of 64
passes without clearing them, and the route stage took 3 h 40 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 211.
   Viol/Layer          M4     V4     M5
   CutSpcTbl            0     38      0
   Metal Spacing       40      0     32
   Short                0      0     30
   eolKeepOut          40      0     31

Every one of the markers lies at an engine's south edge (y = 14.8 to
15.0 um), 202 of them between a net on an engine's pin and VDD. The
spine's M5 straps ended 0.13 um below the engines, and where a strap lay
among an engine's south pins (M3 and M5, 0.288 um apart, over 40 um in the
middle of each engine) the router could not leave the pins beside it. Run
19 stops those straps 2 um short of the engines.

The routed database, timed on its own extracted parasitics:

.. code-block:: text

   setup WNS, slow                    34.2 ps
   hold WNS, fast                     -6.9 ps
   hold TNS, fast                    -28.7 ps
   router markers                      211
   antenna nets                          0

The project's scan shift (``make scan-top`` with the routed database)
flushed every chain of the routed top together with the engine's routed
netlist, and the planted cut failed its own chain only:

.. code-block:: text

   scan_shift: PASS cfr_top, 48 chains, 57704 flops
   scan_shift: planted cut_chain caught, only chain 32 differs

The picture of the routed top is runs/17_top_routed.png. The ECO stage of
this run was started after the route stage and had repaired hold with 263
buffers when this record was written. The run has no GDS or sign-off run,
since run 19 replaces it.
