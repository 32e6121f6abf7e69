=======================================
Run 09: engine routed to GDS, sign-off
=======================================

The engine was taken from placement through the clock tree, routing, fill
and GDS in a build folder of its own, with four threads:

.. code-block:: text

   make BUILD=build/pd clock-engine
   make BUILD=build/pd route-engine
   openroad -threads 4 -no_init -exit flow/lib/finish.tcl     (final-engine's command)
   openroad -threads 4 -no_init -exit flow/lib/handoff.tcl    (handoff-engine's, CORNER=slow, typical, fast)
   signoff run cfr_engine.toml --out build/signoff/pd_engine_full

The flow scripts were those of commit 1add382 without its two fixes (the
repair margin at global route and the blockage under the pulse stores),
which this run called for. Synthesis read the engine's RTL as it stood
before commit 08b56fd, which removes the unreachable choice between two held buffers. The
netlist is therefore one RTL change behind that commit. The finish and
hand-off stages were run by their own command lines on the routed database,
because make would have synthesized the newer RTL first. Sign-off read a
copy of ``signoff/cfr_engine.toml`` whose ``[files]`` point at
``build/pd/flow/cfr_engine``.

1 Clock tree
============

The first clock stage met timing, but each memory's clock gate (ICGx1)
drove the macro's clock pin alone, a net of one sink that the tree builder
skips:

.. code-block:: text

   [WARNING CTS-0041] Net "g_buffer\[0\].u_block_buffer\/macro_clk" has 1 sinks. Skipping...
   g_buffer[0].u_block_buffer/u_clock_gate.u_icg/GCLK  320.00  432.57 -112.57 (VIOLATED)

At the typical corner that pin saw 205 ps of slew, against sign-off's
limit of 60 ps on clock pins. In one session on that database, ICGx4 gave
64 ps and ICGx8DC 44 ps, so ``flow/cfr_engine/clock.tcl`` now gives the four
memory gates ICGx8DC once the tree is built. Sign-off then read a worst
clock-pin slew of 57 ps.

2 Results
=========

The figures of each stage are listed below. Setup is at the slow corner and
hold at the fast one, with 5% derates and the SDC's uncertainty. Detailed
route is timed on extracted parasitics, the earlier stages on estimates.

========================== ============ ============ ============ ============
Figure                     Placed       Clock tree   Global route Detailed
                                                     repaired     route
========================== ============ ============ ============ ============
Standard cells             44,556       47,276       47,561       47,561
SLVT cells                 0.0%         0.2%         0.9%         0.9%
Setup WNS                  +14.4 ps     +4.1 ps      +0.2 ps      +29.1 ps
Hold WNS                   -0.5 ps      +7.4 ps      +10.0 ps     +4.6 ps
Overflow                                             0
Router markers                                                    0
Stage run time             391 s        278 s        336 s        2,423 s
========================== ============ ============ ============ ============

Global routing used 44% of M2, 39% of M3, 15% of M4, 5% of M5 and 0.5% of
M6, with no overflow. Before repair it read setup at -38.6 ps (TNS
-1,939 ps); repair on its parasitics added 100 buffers and 185 hold
buffers and moved 324 cells to a faster Vt. Detailed routing took 12 minutes
of pin access and five iterations (6,765, 526, 169, 2 and 0 markers), and
left 172.6 mm of wire and 400,077 vias on M2 to M6. The technology LEF has
no antenna rules, so check_antennas found nothing to repair.

3 Sign-off
==========

The full run ended in SIGNOFF FAIL: 24 checks passed, 4 failed, and
frozen, antenna, rebuilt, levels, goals and faults had nothing to judge. Its
main figures are listed below.

========================== ==========================================
Figure                     Value
========================== ==========================================
Setup slack, func, SS      +29.1 ps
Hold slack, func, FF       +4.6 ps (shift mode alike)
Clock latency, skew        274 ps, 40 ps
Port skew                  23.6 ps
Clock-pin slew             57 ps
Power, workload            15.5 mW (8.5 mW of it the memories)
Static IR drop             0.52% VDD, 0.88% VSS
DRC beyond stock rules     0 (10,690 stock markers in 12 rules)
Router markers, opens      0
========================== ==========================================

The four failures and their causes:

``rtl``: 231 of 5,653 registers and 148 of 224 macro inputs differ from the
RTL, among them ``u_capture.buffer_late``, ``g_buffer[*].read_issued`` and
the second block buffer's address and data. These are the registers of the
buffer choice that commit 08b56fd removed after this netlist was made.

``electrical``: 35 pins over the 320 ps slew limit at SS, 15 at TT and 42
at FF (worst ``_0699_/A``, 331.6 ps at SS and 340.8 ps at FF). All lie on
one net, a BUFx10 that drives the select ``pass_buffer`` into 93 multiplexer
pins of both buffers' read registers. On global-route parasitics the same
pin read 234 ps, with 22.5 fF of wire estimated, so repair saw no fault
there, and a trial of ``repair_design -slew_margin 20`` on that database
left the net as it was. The net needs repair on extracted parasitics after
routing, or a fanout bound before it.

``ir``: 0.52% on VDD and 0.88% on VSS against the engine's share of 0.5%,
both at ``u_delay_line/delay[0][309]_reg`` (1.3, 65.6 um). That cell sits in
the 4 um channel between the west block buffer (top edge at 64 um) and the
pulse store above it (68 um). The M5 straps cross the channel, but the whole
channel lies within the memories' grid halo of 2 um, where pdngen puts no
via stack from M2 to M5. The channel's M1 and M2 rails are therefore fed
from the first stack at x = 22.4 um, 21 um east of the cell. A smaller
halo for the memories' grid, or a placement blockage over such channels,
would remove the spot.

``record``: ``runs/signoff.csv`` has no row for cfr_engine.

4 Not checked here
==================

The netlist is not the current RTL, so ``rtl`` and the gate-level runs say
nothing about commit 08b56fd. The DRC deck ran on 36 of the die's 156
windows. Power and IR drop rest on the memories' typical-only views and
their stated 2.5 and 0.6 mW, so they are estimates. The hand-off views were
written but not read by the top, and flat timing across both levels was not
run. A hold slack of 4.6 ps at FF leaves little of the 4 to 6 ps that flat
timing has read worse than a block alone.
