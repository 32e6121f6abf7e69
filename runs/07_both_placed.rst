=========================================
Run 07: both levels placed at 941 ps
=========================================

Commit 0e1e547, ``make place-top`` in a clean worktree, four threads. The
engine's synthesis, placement and views were built at commit bf27500, whose
engine sources and flow files are the same as 0e1e547's, so make's content
stamps kept them. Top placement took 1,075 s.

1 Result
========

================================ ================ ==================
Figure                           cfr_engine       cfr_top
================================ ================ ==================
Cells at synthesis               43,999           53,017 own
of which the stitcher                             40,647
Standard cells placed            44,644           53,875
Cell area placed                 5,827 um2        9,040 um2
Outline                          111.1 x 129 um   999.8 x 140 um
Start utilization                52.2%            east region 62.0%
Setup WNS / TNS, slow            +14.0 ps / 0     -32.0 ps / -469 ps
Hold WNS / TNS, fast             -0.4 ps / -2.3   -0.4 ps / -0.7 ps
Floorplan check                  28 of 28         not run
SLVT cells                       0%               0%
================================ ================ ==================

The whole design holds 8 x 44,644 + 53,875 = 411,027 placed cells and 32
SRAMs. The east region is 87.0 um wide, and the die is 7.1:1.

The top's 20 failing endpoints are the head lane's new tap-select
registers, which the selects decoded a cycle early now feed:

.. code-block:: text

   u_stitcher/u_head.tap_select[24]_reg/D (SDFHx1_ASAP7_75t_L)  883.12  915.11  -31.99 (VIOLATED)
   u_stitcher/u_head.tap_select[21]_reg/D (SDFHx1_ASAP7_75t_L)  883.35  915.16  -31.81 (VIOLATED)

Against run 06 the worst slack rose from -252.2 to -32.0 ps and the total
from -55,018 to -469 ps. The specification's bound at placement is -47 ps,
which both levels meet.

2 Not checked here
==================

The top's floorplan check (scripts/check_floorplan.py cfr_top, run by hand
on this database) failed 5 of 34 items: the engines stood off their
nominal pitch by up to 0.104 um, so the channels were 1.940 and 2.084 um,
and the check lost eight of the top's scan chains after eight repeaters.
Run 08 records the fixes. Hold repair, clock trees, routing and every later stage
were not run at the top. The engine's own routing is recorded separately.
