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
restarts. This run's ECO stage was run on commit 7dfe5e6, which differs
from 6258c3f in that stage's script and in documents only, and so were the
finish stage and the sign-off steps below.

ECO and finish
--------------

The ECO stage inserted 129 hold buffers and routed 258 nets again. Its
detailed routing ended after five passes with no marker (113, 5, 8, 5, 0
violations), and no restart was needed. The stage took 61 minutes, most of
it in the router's pin access; the finish stage (fill, GDS) one minute.

.. code-block:: text

   setup WNS, slow                    26.2 ps
   hold WNS, fast                      4.0 ps
   cells added or resized              129
   nets routed again                   258
   router markers                        0
   routing restarts                      0

The picture of the final top is runs/19_top_final.png.

Sign-off
--------

``make signoff SIGNOFF_FIRST= SIGNOFF_JOBS=3`` in the same worktree: the
engine's sign-off had passed there before (SIGNOFF PASS, 27 checks), so it
was left out, and three steps ran at a time instead of four to leave cores
to other runs. The first attempt was stopped after 25 minutes: the
engine's stages had been kept with ``make -o``, which make does not hand
to the steps' own make calls, so three steps started the engine's ECO stage
at once in one folder. The engine's input stamps were written again from
the unchanged files (their content equal, each stage's outputs touched in
order) and the steps were run again; no engine result was rebuilt.

The sign-off command on the top: SIGNOFF FAIL, 23 checks passed (lock,
design, bench, structure, equiv, crossings, coverage, placement, gatesim,
macros, parasitics, corners, power, mutants, routing, lvs, exceptions,
constrained, sdc, rtl, drc, levels, goals), size open, and grid, ir, slack,
clocks and electrical failed. The run took 50 minutes, 19 of them in drc
(300 of 1,500 windows, 0 markers beyond the stock classes).

.. code-block:: text

   FAIL  grid    connected/VDD: 384 pins and shapes are cut off: M3 (44.187um, 13.213um) ...
   FAIL  grid    connected/VSS: 325 pins and shapes are cut off: M3 (43.995um, 13.483um) ...
   ERROR ir      drop/VDD: VDD is not in one piece; see the check grid
   FAIL  electrical slew/func/SS: 493 pins over; worst u_spine_0/_0915_/A 9.354 ns (at most 0.32)
   FAIL  slack   hold/func/FF: -0.023974 ns, scan_in[33] to u_splitter/u_drain_tags.word[6]_reg/SI;
                 82 of 28669 endpoints miss
   FAIL  slack   hold/func/SS: -0.001721 ns, scan_in[8] to u_engine_2/scan_in[0]; 1 endpoint
   FAIL  clocks  port_skew/func/SS/clk_dsp: 0.090075 ns (at most 0.04705), u_spine_2/idle_out_reg/CLK
                 at 0.6554, mean 0.5653
   FAIL  clocks  port_skew/func/TT/clk_dsp: 0.052247 ns (at most 0.04705)
   FAIL  clocks  slew/func/TT: 67.368 ps (at most 60), u_spine_1/drain_valid_out_reg/CLK; 3 of 13760 pins
   figures: setup_slack_ns 0.026156, hold_slack_ns -0.023974, power_mw 149.85
            (124.33 in the eight engines), drc_violations 0, router_violations 0

Causes, each read from the reports and the database:

* grid and ir: the 2 um trim of the spine's M5 straps below the engines'
  pins (run 19's change) removed every via of a trimmed strap above its new
  end, also those at the die's north edge, and left the M3 pads of the
  stacks in the trimmed part. The grid is therefore not one piece, and the
  IR-drop check could not run. Fixed at 13b4432: only the vias and pads
  that lie wholly in the trimmed part go (1,418 vias and 451 pads on the
  floorplan of run 21; the stacks at the north edge stay).
* electrical: one TIELO cell, which synthesis gives the whole top, stood in
  the east region and drove 140 pins over 968 um: the engines' number
  inputs and 128 inverters of the first spine stage, whose open inputs are
  constants (the spine stage is one module for all eight copies). Fixed at
  0d54347 and 8aae741: after global placement the top gives each load its
  own tie cell (154 TIELO and 83 TIEHI cells on run 21's placement).
* slack: the port budgets start at the register nearest the mean clock
  arrival, chosen when the SDC is read. The ECO stage read it before the
  parasitics and chose u_input_stage/in_data[0]_reg, so it read +4.0 ps of
  hold where sign-off, with a stitcher register, read -24.0 ps. A probe on
  this run's final database that read the SDC again after the SPEF chose a
  stitcher register and read -24.03 ps on scan_in[33] and -21.36 ps on
  s_axis_tvalid (sign-off: -23.97 and -21.3). Fixed at c6eb339.
* clocks: the register that latest takes a port is the first flop of
  chain 34 (scan_in[34] to u_spine_2/idle_out_reg), 90 ps after the mean
  arrival at SS; the chains by clock net start where their clock net
  lies. The three clock pins over the slew limit at TT are spine flops on
  one leaf. Not fixed yet.

The project's own checks in the same run: every one passed except flat
timing. Scan shift on the final netlists: engine 4 chains of 5,493 flops
and top 48 chains of 57,704 flops flushed, the planted cuts fail their
chain; four-state reset simulation of the final netlists passed; Vt mix at
most 0.5% SLVT; floorplan and pins, 28 and 34 items; feed points match the
final grid and a moved point fails. Clock insertion and skew of the final
top: clk_dsp mean insertion 565.3 ps at SS and 368.6 ps at FF, skew 129.5 ps
at SS (all three open rows) and 72.7 ps at FF; hclk passes. Flat timing of
the whole hierarchy (eight engine copies with their SPEF): setup +26.2 ps,
hold -25.6 ps at FF in function (55 endpoints) and -36.6 ps in shift (91
endpoints), all registers that take a port (engines' first chain flops,
the input stage), the same cause as the slack misses above; in shift, 144
clock gates' SE pins are reported unconstrained, which the engine alone does
not show (cause not yet read).
