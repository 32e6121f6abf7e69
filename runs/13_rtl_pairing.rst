=====================================================
Run 13: register arrays and the RTL comparison
=====================================================

Commit bfe61aa against the same commit with the synthesis change that
a434fd7 then committed, engine only, synthesis and placement with the flow
of each (placement with two OpenROAD threads), then ``signoff run --only
rtl`` on the placed database in a scratch configuration whose files point
at that database and netlist. The clean build of a434fd7 in run 14 placed
at the same +14.3 ps with four threads.

1 Cause
=======

The sign-off RTL comparison of run 11 found 129 registers whose next states
differ and 240 registers without a partner. Its list of open points named
the delay line and the peak detector's magnitude stages:

.. code-block:: text

   differs registers u_delay_line.delay[1][0]
   unmatched registers u_peak_detector.magnitude_stage[2][0]
   only in the RTL: u_peak_detector.magnitude_stage[4][30]
   only in the final netlist: u_delay_line.delay[0][100]_reg

Yosys's memory passes had merged the word ports of eleven register arrays
and widened their words before mapping them to flops ("Widening base width
of memory delay ... by factor 32" in the synthesis log). The flops were then
named after the widened words, so ``delay[0]`` held stages 0 to 31 in 1,024
bits and ``delay[1][b]_reg`` held stage 32. Tracing the netlist showed each
of the 32 bits as one 62-stage chain in the right order, so the logic was
right and only the names misled the comparison, which pairs registers by
name.

2 Fix
=====

Synthesis now maps register arrays to flops before the generic passes, one
word at the array's own width, in the modules that hold them (``memory
-nordff -nowiden``). The flops keep the RTL's names, such as
``delay[61][31]_reg``.

================================ ================== ==================
Figure                           bfe61aa            a434fd7
================================ ================== ==================
Engine cells at synthesis        43,999             44,400
Engine cells placed              44,719             45,132
Setup WNS at placement, slow     +16.7 ps           +14.3 ps
Hold WNS at placement, fast      -0.4 ps            -0.4 ps
``rtl`` on the placed engine     FAIL (640 s)       PASS (413 s)
================================ ================== ==================

With the fix, 5,332 of 5,681 registers were proved equal and the other 349
(multiplier and compare stages) rested on the 64 random runs, which found
no difference. Clocks, resets, outputs and macro inputs passed in full.
The flop count is unchanged at 5,493. The extra 401 cells come from ABC,
whose result moves with the order of its input. A first version that mapped
arrays in every module placed at -19.9 ps, because the two pulse generators
came out of ABC at different delays (1,088.8 and 1,053.4 ps), so the
commands are limited to modules that hold arrays.

3 Not checked here
==================

The top's synthesis changes too (53,017 to 54,129 cells, flops unchanged
at 10,036), and its own ``rtl`` check was not run on this netlist. Only the
``rtl`` check was run on the placed engine. The whole sign-off of the
engine with this fix is run 14.
