=====================================================
Run 22: the ECO fix on run 19's routed top (probe)
=====================================================

A probe, not a make run: the ECO stage's script of commit c6eb339 (the
SDC read again on the routed parasitics, so that the ports' budgets start
at the register that sign-off takes) was run by hand on copies of run 19's
routed top (route.odb and route.spef of 6258c3f), with run 19's engine
views, four threads, in a scratch folder; then the finish stage's script
of c6eb339 on its result, and the sign-off command with
``--only slack,electrical`` in a worktree at bf496fd whose build folder
held that result, run 19's engine and run 19's engine sign-off.

ECO stage::

   eco: port budgets of clk_dsp start at u_stitcher/u_pulse.g_tap[60].value[21]_reg/CLK
   hold WNS, fast (before repair)   -24.1 ps, 228 endpoints
   cells added or resized              289     (129 in run 19)
   nets routed again                   574
   router markers                        0     (detailed routing: 382, 5, 0 violations)
   routing restarts                      0
   setup WNS, slow                    26.2 ps
   hold WNS, fast                      4.0 ps
   stage run time                     3564 s

Sign-off (SIGNOFF FAIL, as a run with --only is no sign-off):

.. code-block:: text

   figures: setup_slack_ns=0.026156 hold_slack_ns=0.003988
   hold at SS / TT / FF, func and shift: +4.2 / +6.3 / +4.0 ps
   FAIL  slack    39 of 40 items passed
         fail pending/hold/*: nothing fails under the pending row cfr_top:slack:hold/*: remove the row
   OPEN  electrical  slew: 493 pins over, worst 9.354 ns (the tie net, fixed at placement since 0d54347)

So with the ECO fix every setup and hold item of the sign-off command's
slack check passes on this database, where run 19 missed hold by 24.0 ps
at FF on 82 endpoints. The slack row stays in signoff/pending until a run
from make carries the fix. The other checks were not run on this database.
