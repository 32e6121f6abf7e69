=================================================
Run 16: the top on a 15 um spine, to global route
=================================================

Commit 041dbd5, ``make final-top`` in a clean worktree with four threads,
which stopped at the route stage's setup floor. The run carries four changes
since run 14: the 15 um spine and 145 um die (6beee3f, reviewed in section 4
of the design review), the tag pipe's early decode of the edge regions
(bd2f8a8), clock nets named apart from their buffers (dc643b5) and the move of
grouped cells onto the grid before legalization (041dbd5). The engine's build
folder of run 14 was copied into the worktree, and make redid none of its
stages, because none of their stamped inputs had changed. The sign-off command
ran on the engine again from that worktree, at 041dbd5, with the same result
as in run 14.

1 Engine rebuilt from an empty folder
=====================================

To show that the copied engine is the one that the committed files give, a
fresh clone at 6beee3f, whose engine inputs equal those of 041dbd5, ran
``make final-engine handoff-engine`` from an empty build folder (1 h 44 min).
Its outputs were compared with run 14's:

========================== =============================================
File                       Against run 14
========================== =============================================
synth.v, final.v, final.def identical
hand-off LEF, Liberty (3)  identical
eco.spef                   identical apart from the ``*DATE`` line
final.gds                  identical apart from the library and structure
                           dates (SHA-1 with dates zeroed: 57d2528bab4c)
========================== =============================================

The engine's sign-off at 041dbd5 read the same figures as run 14 and
passed (SIGNOFF PASS, 27 checks, 20 min), with the top's bench now at the
new RTL.

2 Tag pipe decode
=================

In run 14 every one of the 55 setup paths that failed after the clock tree
ran from tag_word through the region compare (tag_word < 16) and the
correction select into the stitcher's line[1] and sample_1 registers. The
tag pipe now registers the head and tail flags from its previous stage. A
simulation assertion compares them with the word in every cycle. With the
head flag decoded as word < 15, it fired in every bench test:

.. code-block:: text

   %Error: cfr_top_tag_pipe.sv:63: Assertion failed in cfr_tb.dut.u_tag_pipe: tag pipe: edge flags 0 0 disagree with word 15

The top's bench (16 of 16), coverage and mutants (2 of 2 items) passed on
the new RTL, as did CI at dc643b5 (893 s).

3 Legalization after the tree
=============================

The first clock stage of this run stopped in the legalizer with every region
at 10 to 65% utilization:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4248 hold buffers.
   fences: 5763 added cells join the region that holds them
   [ERROR DPL-0017] cannot place instance u_spine_4/_0812_.

The same database legalized without the hold buffers, and failed with the
regions' edges moved onto the site grid, with the cell moved, with every
other cell locked and with a larger displacement limit, each time on another
cell near a region's edge. The legalizer's debug output showed the cause:
it took the cell's legal point on the region's outer edge, outside the site
and row bounds of its own search, which then ended at once:

.. code-block:: text

   [DEBUG DPL-place] diamond move u_spine_4/_0812_ (461700, 14040) to (8541, 54)
   [DEBUG DPL-place] Diamond search u_spine_4/_0812_ (8541, 54) bounds (8542-9040, 0-52)

Hold repair leaves its buffers off the site and row grid. Before each
detailed_placement of the top, every movable cell of a region is now moved
to the nearest site and row inside it, and the same database then legalized
and passed check_placement. The clock stage was run again with that change.

Verilator refused the clocked top's netlist in the scan shift check, since
each trunk and delay buffer of the top's tree drove a net of its own name
('Instance has the same name as variable: clk_dsp_delay_east_1'), which
Verilog does not allow in one module. The nets were renamed (dc643b5), and
the scan shift of the clocked top of this run passed: 48 chains, 57,704
flops, in 7 min, most of it Verilator's build.

4 The top to global route
=========================

The tree and its repair now end 14 ps better than in run 14, and global
routing has no overflow:

========================== ============ ============ ============
Figure                     Placed       Clock tree   Global route
========================== ============ ============ ============
Standard cells             54,042       59,672       61,225
Setup WNS, slow            -74.5 ps     -29.1 ps     -82.6 ps
Setup TNS, slow            -3,780 ps    -704 ps      -3,474 ps
Hold WNS, fast             -0.3 ps      -1.5 ps      +0.1 ps
East region utilization    62.0%        66.2%        66.6%
Global route overflow                                0
Stage run time             1,573 s      1,247 s      2,204 s
========================== ============ ============ ============

Placement is timed with ideal clocks and without timing repair, which the
clock stage does. The tree put the regions' mean arrivals between 617.2
and 642.9 ps at SS and the engine pins between 341.4 and 396.2 ps against
a target of 368.3 ps. Its repair reached +5.5 ps before the hold buffers
(4,119) and -29.1 ps after their legalization, on the same line[1] paths,
which now start at the tag pipe's first flag.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              532647        252817           47.46%             0 /  0 /  0
   M4              836827        277264           33.13%             0 /  0 /  0
   M6              500811         99282           19.82%             0 /  0 /  0
   Total          4125052       1025706           24.87%             0 /  0 /  0

On the global routes, repair added 1,019 buffers for slew and brought setup
to +10.6 ps. Legalizing them and two hold buffers then moved 2,999 cells,
some by up to 9.3 um, and setup fell to -82.6 ps, below the stage's floor
of -60 ps, so detailed routing was not started:

.. code-block:: text

   u_stitcher/line[1][61]_reg/D (SDFHx1_ASAP7_75t_L) 1477.11 1559.70  -82.59 (VIOLATED)
   Error: route.tcl, 79 route: setup WNS -82.5945981578104 ps at global route is below -60 ps, so detailed routing is not started

The worst path now runs from the stitch buffers' quarter select through its
fan-out (an INVx1 at 233 ps of slew) into the same registers. The cells that
moved furthest sit in the stitcher's core, at x = 954 to 984 um and y = 80
to 130 um. There, 10 um bins held 84% of cell area after placement at a
density target of 0.78, and 93 to 97% after the tree, with 50 to 210 hold
buffers each, against a median of 66%. The placement density was lowered to
0.70 (9d13411), so that those bins keep room for the buffers, and the top
was run again as run 17.

Not run in this run: detailed routing, the ECO stage, GDS and the sign-off
of the top. The floorplan and scan check passed 34 of 34 items on the
placed top.
