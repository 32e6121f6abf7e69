=====================================
Run 15: a taller spine, global route
=====================================

Commit 77d1061 with two values of the top's settings changed in a scratch
worktree and not committed: the spine 15 um high instead of 10, and the die
145 um high instead of 140, so that the engines keep their outline and sit
5 um higher. The top was floorplanned and placed on the engine hand-off
views of run 14 and routed globally with the flow's layer adjustments and
ten rounds of congestion repair, as the placed top of run 14 was.

============================== ================ ================
Figure                         Spine 10 um      Spine 15 um
                               (run 14)         (run 15)
============================== ================ ================
Die                            1,001.47 x 140   1,001.47 x 145
Standard cells placed          54,985           54,974
Setup WNS at placement, slow   -27.3 ps         -30.8 ps
Global route overflow          1,911            0
M2 usage                       47.8%            46.3%
M4 usage                       34.9%            30.0%
============================== ================ ================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              536038        248320           46.33%             0 /  0 /  0
   M4              841343        252710           30.04%             0 /  0 /  0
   M6              504092         77586           15.39%             0 /  0 /  0
   Total          4147131        932667           22.49%             0 /  0 /  0

Five more microns of spine give the east-west chains the horizontal tracks
they lack. The change moves the die height, the pin rows of the bump model,
revision B's outline and the floorplan check's targets, and changes the
planned floorplan, so it is left for a run of its own after the same review
as the plan. The tree, repair and detailed routing were not run on it.
