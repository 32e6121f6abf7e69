=====================================================================
Run 26: the top mapped by &nf, from make
=====================================================================

Commit efba6b7, in a worktree whose build folder began with a copy of run
25's engine folder (``cp -a``, dates kept) and nothing of the top. The
top's synthesis script changed at efba6b7 (the top maps with &nf,
flow/abc_nf.script); the engine's stages did not, and make redid only the
engine's synthesis, because flow/synth.tcl changed, which wrote the same
netlist byte for byte (sha1 db50f41), so every later engine stage and its
hand-off views stand as run 25 made them. The top's synthesis, floorplan
and placement were made by ``make place-top THREADS=4`` as a probe at the
files of efba6b7 (the probe's script comment differs only), and then::

   make -j2 signoff SIGNOFF_FIRST= THREADS=8 SIGNOFF_RECORD=--record

which redid the top's synthesis (same netlist, since only a comment of
flow/abc_nf.script had changed) and went on from the tree stage. Every
OpenROAD stage ran with four threads (the session script set four). The
engine's sign-off is run 25's.

Synthesis and placement
-----------------------

=================================== ============ ============
Figure                              Run 25       Run 26
                                    map -B 0.9   &nf
=================================== ============ ============
Synthesized cells                   53,178       43,921
without buffers and ties            51,217       41,643
of which the stitcher               (40,810)     31,987
East region width                   84.0 um      79.0 um
Die                                 997.47 um    992.47 um
Placed standard cells               54,310       45,158
Placement WNS / TNS (ideal)         -108.7 /     -39.4 /
                                    -9,955 ps    -288 ps
Placement stage run time            1,332 s      805 s
Tree stage WNS / hold               +2.2 / +2.0  -212.4 / -1.3
Tree nets split                     27           20
Chains rotated                      2            2
Global route before repair          -28.1 /      -26.1 / -2.8
                                    -13.8
Global route WNS / hold             +14.0 /      +5.4 / +5.0
                                    -10.4
Global route overflow               0            0
Cells after global route            58,564       49,998
=================================== ============ ============

The sign-off size check, run alone on this netlist (``signoff run
signoff/cfr_top.toml --only size``), counted 43,921 synthesized cells and
passed the count (at most 51,000 without buffers and ties); it failed
only on the pending row cfr_top:size, which it no longer needed and which
was then removed.

The tree stage's -212.4 ps is one scan path: it rotated the chain of
scan_in[35] (ends +35.2 and +1.7 ps off the mean clk_dsp arrival of
613.6 ps, then +1.5 and +2.6 ps), which left 726 um of wire from the
port's buffers to the chain's new first flop,
u_stitcher/u_pulse.g_tap[52].value[15]_reg/SI, with 967 ps of slew. The
routing stage's repair_design, with scan_en released, buffered it: the
top at global route reads +5.4 ps and hold +5.0 ps at FF, after repair.

Detailed routing
----------------

The first routing stage was killed by the machine's out-of-memory killer
at 60% of its first pass (9,436 markers then), together with a probe of
the ECO stage on run 25's database, while run 25's sign-off steps ran: two
routers of about 10 GB each, a third OpenROAD session and the sign-off's
own tools passed the machine's 47 GiB. make was started again with the
same command; it redid the routing stage from the tree stage's database,
and the global route figures above came out the same.

The second routing stage took 8,624 s (pin access, then eight passes of
the detailed router: 16,924, 2,469, 1,648, 57, 9, 9, 9 and 0 markers),
and left 49,998 cells, 0 markers and no antenna net. On its extracted
parasitics the top reads setup -25.4 ps on one endpoint and hold -3.3 ps
at FF, before the ECO stage. The setup endpoint is the rotated chain's
first flop, u_stitcher/u_pulse.g_tap[52].value[15]_reg/SI; the rotation
of scan_in[35]'s chain added 726 um of wire in all (from the port's
driver to that flop, from the old last flop to the old first, and from
the new last flop to scan_out[35]). Among the flop pairs
within 15 ps of the mean clock arrival, the tree stage's rotation takes
the one that adds the least wire, but it sets no bound on that wire and
does not time the new first flop's input. This is a weakness of the
rotation step as written.

ECO and finish
--------------

The ECO stage (the script of efba6b7, which starts detailed routing again
in the same session after DRT-1231; it was not needed here) read the SDC
again on the routed parasitics, which took
u_stitcher/u_pulse.g_tap[1].value[22]_reg as the clk_dsp ports' reference
register: setup +6.0 ps and hold -3.3 ps at FF before repair, on the
same database and parasitics on which the routing stage, with the
reference register that it chose when it read the SDC, had read
-25.4 ps; which register that stage took was not read.
It found 104 hold endpoints, inserted 99 hold buffers, routed 197 nets
again in four passes (98, 6, 10 and 0 markers) with no restart, and ended
at setup +6.0 ps and hold +4.6 ps at FF in the flow's own timing, 50,097
cells and 0 markers, in 3,346 s. The finish stage took 64 s.

runs/26_top_final.png is the final top, drawn by flow/lib/picture.tcl
from this run's final.odb at 960 pixels: the east region is 5 um
narrower than run 25's (runs/25_top_final.png).

Sign-off
--------

``make signoff`` with SIGNOFF_FIRST empty ran the top's sign-off and the
own checks only. The engine's own sign-off (run 25's, in run 25's build
folder) was not in this build folder, so the top's levels check failed
("no run of its own has judged this GDS"), and the top's power counted
each engine only by what its Liberty view states: 25.59 mW in all,
against 150.11 mW in run 25, where each engine counted with the 15.54 mW
of its own run. The top's IR drop below rests on the same power, so the
engines' share of it is missing.

The top: SIGNOFF FAIL, 22 checks passed, among them DRC (300 of 1,500
windows, 0 markers beyond the stock rule classes), LVS, equivalence, RTL
comparison, routing, gate-level simulation and slack: setup +7.4 ps and
hold +4.6 ps at every corner in both modes. size, grid, slack and clocks
failed only on their pending rows, under which nothing failed any more
(the size check counted 43,921 synthesized cells). levels failed as
above. Two stay open:

=============== ==================================================================
Check           Result
=============== ==================================================================
electrical      111 pins over the 320 ps slew at SS, worst 4.13 ns at the SE pins
                of u_stitcher/u_tail_buffer's clock gates: the test_mode net, as
                in run 25 (fixed in 63db873, later than this run's commit)
ir              VDD 5.06% (35.4 mV at wire6730, 288.5, 13.8 um) and VSS 4.68%
                (32.8 mV at a spine clock buffer, 745.6, 14.0 um): the spine's rows
                under the trimmed straps, as in run 25 (cut in 63db873)
=============== ==================================================================

The own checks: floorplan and scan check, scan shift of all 48 chains and
57,704 flops (a cut chain caught), four-state reset simulation, Vt mix
(0.5% SLVT) and feed points (a moved point caught) pass. Clock insertion
and skew: clk_dsp skew 90.3 ps at SS and 52.3 ps at FF now pass the
project's 94.1 ps, so its pending row failed as no longer needed; the
insertion, mean 582.1 ps at SS and 378.9 ps at FF, stays open. Flat
timing: setup +5.4 ps; hold -9.9 ps at FF in function (9 endpoints) and
-3.3 ps in shift (3), at the SI pins of scan flops inside engines 0, 6
and 7 and one splitter flop. The worst path starts at the port
scan_in[30], whose input delay the flat session hangs on
u_spine_1/cfg_data_out[12]_reg's clock (343.1 ps at FF), while the ECO
stage took u_stitcher/u_pulse.g_tap[1].value[22]_reg's: the SDC picks the
reference register nearest the mean arrival in each session. The other
paths were not traced. Sign-off's slack check passes on the same
database.
runs/signoff.csv keeps run 25's figures, since run 26's power lacks the
engines.
