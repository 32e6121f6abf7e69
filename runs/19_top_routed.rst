=====================================================
Run 19: the top routed without markers
=====================================================

Commit 6258c3f, ``make final-top`` in a worktree of its own from the top's
synthesis on, with the engine of run 14 reused (``make -o`` on the engine's
input stamps). The engine rebuilt from an empty folder at f70d6c0, whose
engine inputs equal this commit's, gave the same netlists, DEF, LEF and
Liberty as run 14, the same SPEF apart from their date lines, and a GDS
that differs only in the dates of its 56 structures. The engine's sign-off
was run again in this worktree: SIGNOFF PASS, 27 checks.

The run has the chains of run 18, ordered by clock net, and a change of
the top's grid. In run 17 every router marker that detailed routing could
not clear lay at an engine's south edge beside a spine M5 strap, which
ended 0.13 um below the engine among its pins. The 129 M5 straps inside
the engines' pin rows (each engine's south pins with 1 um on either side)
now stop 2 um short of the engines, with their via stacks. The rails in
those 2 um are fed from the straps on either side of each pin row, about
22 um away at most.

========================== ============ ============
Figure                     Run 17       Run 19
========================== ============ ============
Clock stage WNS, slow      +1.5 ps      +6.1 ps
Hold buffers of the tree   4,490        1,353
Global route WNS, slow     +3.6 ps      +7.0 ps
Global route hold, fast    0.0 ps       -6.9 ps
Global route overflow      0            0
Detailed routing passes    64           7
Violations after pass 1    18,367       17,886
Violations after pass 4    304          78
Router markers at the end  211          0
Antenna nets               0            0
Routed WNS, slow           +34.2 ps     +26.2 ps
Routed hold, fast          -6.9 ps      -3.4 ps
(before the ECO)
Cells after routing        61,531       58,219
Route stage run time       3 h 40 min   1 h 55 min
========================== ============ ============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 78.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   setup WNS, slow                    26.2 ps
   hold WNS, fast                     -3.4 ps
   router markers                        0
   antenna nets                          0

Global routing used 47.2% of M2 and 31.2% of M3, as in run 17. The
picture of the routed top is runs/19_top_routed.png.

The ECO stage of run 17 had stopped in detailed routing with DRT-1231 (a
pin without an access point) on a spine flop that hold repair had not
touched. The ECO stage now routes the nets of such a cell again and
restarts, and this run's ECO stage was started on commit 7dfe5e6, which
differs from 6258c3f in that stage's script and in documents only. It
inserted 129 hold buffers and routed 258 nets again. Its first detailed
routing pass ended with 113 violations, and the second was at 90% with 40
when the runs were stopped, so the run has no ECO database, GDS,
IR-drop run or sign-off run. No DRT-1231 had come up by then.

The restart itself was tried on run 17's routed database in a scratch
folder with the same script. DRT-1231 came at 40% of the first pass on
the same flop as before, that flop's nets were routed again, and the
second detailed routing went past 40% of its first pass without DRT-1231
(3,419 violations at that point) when the runs were stopped. How that
routing ends is not known.
