=====================================================
Run 21: the grid and tie fixes, to placement
=====================================================

Commit 8aae741 (the floorplan at 0d54347, whose top files are the same),
``make final-top -o build/flow/cfr_engine/eco.inputs`` in a worktree of
its own, with the engine of run 19 copied in and kept (its ECO stage not
redone for c6eb339's change to the ECO script). The top was synthesized
again because its settings file changed; the engine's placement ran again
because the placement script changed, and gave a database with the same
content, so no later engine stage ran. The run was stopped after
placement to leave the cores to run 20.

It tests two fixes from run 19's sign-off (runs/19_top_routed.rst).

Grid. The floorplan stage now prints::

   grid: 129 M5 straps stop 2 um below the engines' pins; 1418 vias and 451 pads of their stacks removed

Read from the floorplan database at x = 43.9 to 44.4 um: between 13 and
15 um (the trimmed part below u_engine_0) no via or M3 pad of the strap
is left, and the strap's stacks at the north edge (144.2 and 144.4 um,
with their M5-M6 vias) are there, which run 19 had lost. Whether the
grid is one piece is judged only by the sign-off command's grid check,
which needs the routed top; it has not been run on this floorplan.

Ties. Placement added 154 TIELO and 83 TIEHI cells (RSZ-0042), one for
each load: every tie cell of the placed top drives one pin, at most
2.3 um away (read from the database). In run 19 one TIELO cell drove 140
pins over 968 um. The first placement at 0d54347 stopped with EST-0104,
since the split ran after the parasitics were estimated; 8aae741 splits
first.

================================ ============ ============
Figure                           Run 19       Run 21
================================ ============ ============
Placed standard cells            54,080       54,310
Placement WNS, slow (ideal)      -108.7 ps    -108.7 ps
Placement hold, fast             -0.5 ps      -0.5 ps
================================ ============ ============

Not run: clock tree, routing, ECO with c6eb339's reading of the port
budgets, GDS and sign-off. The first full run at these commits is still
to come.
