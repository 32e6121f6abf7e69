==========================================
Run 11: engine routed again and signed off
==========================================

Commit b3d8b91 (hand-off at 8955fd2, which only adds the folder it writes
to), ``make final-engine handoff-engine`` in a clean worktree with four
threads, then ``signoff run signoff/cfr_engine.toml --record``, every check
in both modes at the slow and fast corners. This run carries the current
RTL and the two fixes that run 09 called for: a 30% slew margin for repair
at global route, and a 2 um row halo above and below each macro, which
clears the 4 um gap under each pulse store.

1 Flow
======

========================== ============ ============ ============ ============
Figure                     Placed       Clock tree   Global route Detailed
                                                     repaired     route
========================== ============ ============ ============ ============
Standard cells             44,719       47,174       not read     47,497
SLVT cells                 0.0%         0.1%         not read     0.6%
Setup WNS, slow            +16.7 ps     +5.0 ps      +4.7 ps      +28.3 ps
Hold WNS, fast             -0.4 ps      +3.8 ps      +10.0 ps     -1.7 ps
Router markers                                                    0
Stage run time             303 s        264 s        348 s        2,923 s
========================== ============ ============ ============ ============

Global route read -49.0 ps of setup before repair. Detailed routing took
four optimization iterations (3,106, 262, 78, 1 and 0 markers).

2 Sign-off
==========

The run ended in SIGNOFF FAIL after 22 min 42 s: 25 checks passed, rtl and
slack failed, and frozen, antenna, rebuilt, levels, goals, faults and
record had nothing to judge (record wrote its 14 figures to
runs/signoff.csv). Its last lines:

.. code-block:: text

   figures: ... cell_area_um2=6098.1 wire_length_um=1.7238e+05 power_mw=15.505 period_ns=0.941 setup_slack_ns=0.02835 hold_slack_ns=-0.001694 ...
   SIGNOFF FAIL cfr_engine (not signed off): 25 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``rtl`` found 129 of 5,653 registers whose next states differ from the
RTL, among them ``u_delay_line.delay[1][*]``, while 32 registers of the
RTL and 208 of the netlist found no partner. ``equiv`` passed, so the
netlist matches the synthesized one; whether the RTL comparison stumbles
on registers that synthesis merged or renamed is not yet known, and the
item stands in signoff/pending.

Against run 09, electrical now passes (the pass-buffer select is repaired
at global route) and ir passes (no cell stands in the gap under a pulse
store). slack fails on hold by 1.7 ps at FF, on four scan paths from a
delay-line flop to the next flop's scan input:

.. code-block:: text

   fail hold/func/FF: -0.001694 ns (at least 0), u_delay_line/delay[0][543]_reg/QN to u_drain/right_excess[2][29]_reg/SI; 4 of 11201 endpoints miss, by 0.003045 ns in all
   fail hold/shift/FF: -0.001694 ns (at least 0), u_delay_line/delay[0][543]_reg/QN to u_drain/right_excess[2][29]_reg/SI; 4 of 11201 endpoints miss, by 0.003045 ns in all

Hold repair after the tree left 3.8 ps on these paths, and the routed wires
took it. They are to be fixed by an ECO stage on the routed database, which
does not exist yet.

3 Not checked here
==================

The DRC deck ran on 36 of the die's 156 windows. Power and IR drop rest on
the memories' typical-only views and their stated 2.5 and 0.6 mW, so they
are estimates. The top has not read these views, and flat timing across
both levels was not run.
