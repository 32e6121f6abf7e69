=====================================================
Run 20: make signoff from a clean checkout
=====================================================

Commit 35f81c5 (its flow and RTL are those of 7dfe5e6), cloned into an
empty worktree whose build folder was an empty folder, and started with::

   make -j2 signoff THREADS=8 SIGNOFF_RECORD=--record

THREADS=8 was meant to give eight OpenROAD threads instead of the four of
every other run, but the flow's session script set four threads over the
command line's (found after run 26), so every stage of this run ran with
four threads; only the own checks' sta runs took eight. Other runs shared
the machine's 15 cores for most of the time, so the stage times below are
not those of an idle machine.

The engine's sign-off step was run on its own while the top routed
(``make signoff-engine SIGNOFF_RECORD=--record THREADS=8``, the same
command that ``make signoff`` runs first). When the top's GDS was written,
``make signoff`` was stopped at the point where it would have started that
step a second time, and ``make signoff SIGNOFF_FIRST= SIGNOFF_RECORD=--record
THREADS=8`` ran the remaining steps. Nothing was built outside make and no
result was copied in.

Engine
------

Rebuilt from RTL in 88 + 29 + 470 + 328 + 2,730 + 1,559 + 26 s (synthesis
to finish). Its netlist, DEF, LEF and slow and fast Liberty views are
byte for byte those of run 19, whose engine was run 14's, built with four
threads. The sign-off command: SIGNOFF PASS, 27 checks, setup +25.4 ps,
hold +5.1 ps, 15.54 mW, the figures of run 14.

Top
---

================================ ============ ============
Figure                           Run 19       Run 20
                                 (4 threads)  (THREADS=8)
================================ ============ ============
Placement WNS, slow (ideal)      -108.7 ps    -108.7 ps
Clock stage WNS / hold           +6.1 / +0.6  +6.1 / +0.6
Global route WNS / hold          +7.0 / -6.9  +6.0 / -3.7
Detailed routing passes          7            7
Router markers at the end        0            0
Routed WNS / hold (before ECO)   +26.2 / -3.4 +22.0 / -6.1
Cells after routing              58,219       58,168
Route stage run time             6,923 s      7,090 s
ECO hold buffers                 129          186
================================ ============ ============

The ECO stage inserted 186 hold buffers and routed 371 nets again with no
marker and no restart (setup +22.0 ps, hold +3.5 ps in the flow's own
view), in 3,787 s; the finish stage took 66 s. The top's GDS was written
at 05:20, 5 h 07 min after the start.

Sign-off steps
--------------

The project's own checks, on the final databases:

* scan shift: engine 4 chains, 5,493 flops, and top 48 chains, 57,704
  flops, flushed; the planted cut and skipped stage fail only their chain
  (engine chain 0, top chain 32);
* four-state reset simulation of the final netlists: pass;
* Vt mix: engine 0.5% SLVT, top 0.4%;
* floorplan, pins and chains: engine 28 items, top 34 items, all pass;
* feed points: the power settings hold the final grid's 117 VDD and 117
  VSS points, and a moved point fails;
* clock insertion and skew: engine pass (mean 265.4 ps, skew 31.6 ps at
  SS); top clk_dsp mean 572.7 ps at SS and 373.7 ps at FF, skew 107.5 ps
  at SS, all three open, skew 71.7 ps at FF and hclk pass.

The sign-off command on the top (35f81c5's pending list, which held only
the size and the two clock rows):

.. code-block:: text

   FAIL  grid        connected/VDD: 384 pins and shapes are cut off; connected/VSS: 325
   FAIL  electrical  slew/func/SS: 494 pins over; worst u_spine_0/_1053_/A 7.356 ns (at most 0.32)
   FAIL  slack       hold/func/FF: -0.003104 ns, scan_in[30] to u_engine_7/scan_in[2]; 3 of 28669 endpoints
                     hold/func/TT: -0.001186 ns, scan_in[28] to u_engine_7/scan_in[0]; 2 endpoints
   ERROR ir          drop/VDD, drop/VSS: not in one piece; see the check grid
   FAIL  clocks      port_skew/func/SS/clk_dsp: 0.072572 ns (at most 0.04705), u_spine_2/idle_out_reg/CLK
                     slew/func/TT: 69.633 ps (at most 60), u_spine_5/drain_first_out_reg/CLK; 3 pins
   OPEN  size        51217 cells (at most 51000)

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3282 s   (300 of 1,500 windows; 0 markers beyond the stock classes)
   figures: setup_slack_ns=0.02201 hold_slack_ns=-0.003104 power_mw=149.85 cell_area_um2=9690.4
   SIGNOFF FAIL cfr_top (not signed off): 23 passed; failed: grid, ir, slack, clocks, electrical; open: size

The 23 checks that pass are those of run 19 (lvs, equiv, rtl, routing, drc,
gatesim, power among them). The causes are those of run 19
(runs/19_top_routed.rst); the hold miss is smaller here (-3.1 ps at FF on
3 endpoints, where run 19 read -24.0 ps on 82), since this run's ECO chose
another reference register before reading the parasitics.

Flat timing of the whole hierarchy (the script of 35f81c5; the planted
missing SPEF was caught first):

.. code-block:: text

   FLAT_TIMING FAIL cfr_top func, setup slow WNS 22.0 ps, hold fast WNS -15.6 ps, 17 failing
   FLAT_TIMING FAIL cfr_top shift, setup slow WNS 7137.9 ps, hold fast WNS -14.9 ps, 13 failing;
                    failed: endpoints (144 clock gates' SE pins), hold/fast

``make signoff`` ended at 06:19, 6 h 06 min after the start, with
``signoff: failed: signoff-top flat-timing``; every other step passed.
The figures that the sign-off command recorded for both levels are in
runs/signoff.csv.

Since 35f81c5 the flow carries the fixes for grid, electrical and slack
(13b4432, 0d54347, 8aae741, c6eb339) and the flat-timing script counts the
SE pins apart (836fb08); none of them was in this run.
