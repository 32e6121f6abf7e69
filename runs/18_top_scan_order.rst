=====================================================
Run 18: the top's scan chains ordered by clock net
=====================================================

Commit f70d6c0, ``make final-top`` in a worktree of its own, from the top's
synthesis on, with the engine of run 14 reused (``make -o`` on the engine's
input stamps, since flow/scan.tcl is one of its inputs). The engine's
order does not change: the stitch with its link step left out gives the
engine's chain report byte for byte as before, and the engine rebuilt from
an empty folder at this commit is compared in run 19.

The top's chains were stitched by location alone, so the stitcher's clock
gated stores (pulse taps, head and tail buffers), which lie interleaved in
strips 5 to 10 um wide, alternated clock nets along a chain. With
level_scan_by_clock set for the top, each chain's strip is ordered one
clock net at a time, each net in a serpentine and the nets in the order of
the nearest end. The netlist parser that finds synchronizers also read the
top module's name wrongly (``cfr_top(s_axis_tdata,``), so no synchronizer
was found at the top. It now is, and the hclk chain ends on a host
register instead of the read acknowledge synchronizer's second stage.

========================== ============ ============
Figure                     Run 17       Run 18
========================== ============ ============
Shift steps across nets    4,325        186
                           of 13,744    of 13,744
Placement WNS, slow        -108.7 ps    -108.7 ps
Placement TNS, slow        -7,903.6 ps  -9,954.8 ps
Clock stage WNS, slow      +1.5 ps      +6.1 ps
Clock stage hold, fast     -0.4 ps      +0.6 ps
Hold buffers of the tree   4,490        1,353
Cells after the tree       60,062       56,941
East region utilization    66.3%        64.4%
Global route WNS, slow     +3.6 ps      +5.9 ps
Global route hold, fast    0.0 ps       -3.7 ps (TNS -19.0 ps)
Hold buffers at global     540          337
route
Cells at global route      61,531       58,204
Global route overflow      0            0
========================== ============ ============

The shift steps are counted by the stitch itself (flops less chains). The
chains' Manhattan length rose from 37.9 to 48.2 mm, most of it because
each clock net is walked on its own, and the placement TNS from the longer
scan nets was repaired in the clock stage (25 resizes and one buffer).
Placement WNS is the same path as in run 17.

.. code-block:: text

   scan: 186 of 13744 shift steps join flops on different clock nets
   [INFO RSZ-0032] Inserted 1353 hold buffers.
   setup WNS, slow                     6.1 ps
   hold WNS, fast                      0.6 ps

Detailed routing was started and then stopped, since run 17's detailed
routing had shown by then that the spine's M5 straps block the engines'
pins (run 19), and this floorplan has the same straps. The hold miss at
global route (-3.7 ps) is left to the routed ECO stage, which this run did
not reach. No sign-off check ran on this run.
