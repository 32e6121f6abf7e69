================================
Arucast-CFR integration notes
================================

1 Placement in the chain
========================

One Arucast-CFR sits in each of the four transmit chains, between the channel
filter and DPD. The channel filter drives s_axis from the west, DPD takes
m_axis on the east and the per-block peak count on the north edge. The host
fabric reaches the block over AHB-Lite on the south edge, where the clocks,
resets and scan ports also enter.

2 Connections
=============

The ports are listed in the interface specification, section 1. The points
below are those an integrator most often gets wrong.

* The stream has no tready. The channel filter must keep the input contract
  (at least 29 valid words in every 32 cycles) for full cancellation, and
  DPD must accept a word in every cycle in which m_axis_tvalid is high.
* The latency is constant, 952 cycles of clk_dsp, and readable in the
  LATENCY register. DPD's timing alignment can rely on it in every case,
  including input outside the contract, pauses and resets.
* m_axis_tlast marks word 127 of each 256-sample block, and peak_valid comes
  in the same cycle with that block's peak count.
* hclk and clk_dsp are asynchronous. hresetn must be released synchronously
  to hclk, as AHB requires. rst_dsp_n may be asserted and released at any
  time, but must be held low for at least 16 clk_dsp cycles at power-up with
  the clock running.
* ahb_hready is the bus's ready. The slave answers with ahb_hreadyout.
* scan_en and test_mode must be held low in functional operation.

3 Software sequence
===================

The block comes out of reset with cancellation disabled and the threshold
at 0x4000. The pulse must be loaded before cancellation is enabled, because
the SRAM contents are not reset.

1. Write CTRL = 0 (cancellation off).
2. Poll STATUS until IDLE (bit 0) reads 1.
3. Write PULSE[0] to PULSE[63].
4. Write THRESHOLD.
5. Write CTRL = 1. The first block whose first word enters about 40 cycles
   after the write's response is the first one cancelled.

The threshold may be changed at any time; every block uses one value. The
pulse may only be written while IDLE reads 1, otherwise the write answers
ERROR and changes nothing. A PULSE read while blocks pass can hold the bus
for up to 54 hclk cycles (interface specification, section 4), so software
that must not stall the fabric reads the pulse while IDLE reads 1.

4 Outline and pins
==================

The block is delivered in two revisions of the same frozen netlist. Both
are hard macros with the long axis east-west and the same width, and both
hold eight engine partitions, which are hard macros of their own:

=================== ======================== ========================
Item                Revision A               Revision B
=================== ======================== ========================
cfr_top outline     992.468 x 145 um         992.468 x 134.73 um
cfr_engine outline  111.1 x 129 um           111.1 x 118.73 um
Engine e at         x = 10.08 + 113.184 e,   as revision A
                    y = 15 um
Top layers          M1 to M7, M8 and M9      as revision A
                    for power
Engine layers       M1 to M6, supply pins    as revision A
                    on M6
=================== ======================== ========================

The stream input is on the west edge and the output on the east edge, both
below 80 um, the peak count on the north edge above the east region, and
AHB-Lite, clocks, resets and scan on the south edge, with clk_dsp and
rst_dsp_n at the middle. Revision B keeps every west, east and south pin
at its revision A coordinates, and its north pins lie 10.27 um lower at the
same x and in the same order. An engine's pins are on its south edge and
keep their coordinates relative to its origin in both revisions. The pin
tables with the coordinates of every pin are generated from the layouts
(scripts/pin_table.py) and listed in appendix A.

5 Clocks, resets and budgets
============================

clk_dsp runs at 941 ps and hclk at 2 ns. They are asynchronous, and every
crossing between them is synchronized inside the block (interface
specification, section 5). Both resets are asynchronous lows, released
inside the block through two-stage synchronizers (interface specification,
section 6).

Port budgets count from the mean clock arrival at the port registers, with
10 fF loads and BUFx4_ASAP7_75t_L drivers assumed outside:

================== ========= ==========================================
Interface          Budget    Note
================== ========= ==========================================
s_axis_*           330 ps    input delay, clk_dsp
m_axis_*           380 ps    output delay, clk_dsp
peak_*             420 ps    output delay, clk_dsp
ahb_*              1.0 ns    input and output delay, hclk
scan_*             2.0 ns    mode shift only, both clocks at 10 ns
================== ========= ==========================================

The constraints hang each clock's budgets on one register whose clock pin
is nearest that mean once the tree is built. The tree stage records it
(port_reference.tcl in the level's build folder), and routing, the ECO,
the views, the flat timing and sign-off all read that record. The plain
SDC of each mode (section 8) holds these budgets as numbers on that
register.

6 Scan
======

The design is fully scanned with muxed-D flops. In mode shift, scan_en and
test_mode are high and both clocks run at 10 ns. The chains are:

================= ========= ======== ======================================
Chains            Clock     Count    Ports
================= ========= ======== ======================================
Engines           clk_dsp   32       scan_in[31:0], scan_out[31:0], chain
                                     4e + c in engine e
Top, own flops    clk_dsp   15       scan_in[46:32], scan_out[46:32]
Top, host         hclk      1        scan_in[47], scan_out[47]
================= ========= ======== ======================================

A chain holds at most 1,500 flops, and the chains of the final netlists are
flushed in simulation by scripts/scan_shift.py. The chain order is written
by the layout flow (scan_chains.rpt and, at the top, scan_chains_clock.rpt
after the clock stage).

7 Power
=======

Power enters on the M9 straps, VDD and VSS, at 0.7 V. The block is fed at
points on the M9 straps under 16 um bump pads at a pitch of 50 um for each
rail, in two rows at y = 47.5 um and 97.5 um that both revisions keep
(specification, section 13). The static IR-drop share is 2.5% of the
supply at the top level and 0.5% in each engine. The engines' supply pins
are on M6 and meet the top's M7 straps.

The sign-off command's IR-drop check gave these worst static drops, as a
share of 0.7 V, with the engines' power in the top's figure:

=================== ============= =============== ====================
Level               Share         VDD / VSS       Run, commit
=================== ============= =============== ====================
cfr_engine          0.5%          0.373 / 0.381%  run 39, d7e8a88
cfr_engine_revb     0.5%          0.373 / 0.381%  run 39, d7e8a88
cfr_top             2.5%          1.79 / 1.58%    run 39, d7e8a88
cfr_top_revb        2.5%          1.95 / 1.68%    run 39, d7e8a88
=================== ============= =============== ====================

Revision B's top rows above the last M8 pair hang from M7 over about
12 um; its figure above includes them.

8 Views
=======

make handoff writes the views of every level of both revisions into the
level's build folder (build/flow/LEVEL/handoff):

=================== ====================================================
View                How it is made
=================== ====================================================
GDS                 the routed, filled layout, streamed with the kit's
                    cell GDS (flow/lib/stream.py)
LEF abstract        write_abstract_lef on the final database
Liberty, SS TT FF   write_timing_model, one session for each corner,
                    with no driving cell on the clock port
Netlist             write_verilog on the final database
SPEF, SS TT FF      extract_parasitics with the kit's extraction rules
SDC, func and shift write_sdc after the mode's constraints are read, so
                    that only standard commands and numbers remain
=================== ====================================================

Times are in ps and capacitances in fF, as in the kit's libraries.

9 Open items
============

A level is signed off only where the sign-off command reports SIGNOFF
PASS. No level is signed off now. The size check holds each level to the
specification's plan, every level misses it (section 12 of the
specification), and run 39's sign-offs read SIGNOFF OPEN at both engines
and at both tops. These items stay open; each one with a figure names the
run that measured it:

* Size at every level. The engine synthesizes to 43,326 cells without
  buffers and ties against the size check's 39,000, the top's own logic
  to 41,849 against 25,500, and the whole design holds 405,818 placed
  cells in revision A against about 225,000 planned (run 39).
* Clock boundary cost at both tops. The project's clock check measures
  the 5% OCV cost on the non-common clock path of every boundary path
  class at SS against the setup uncertainty of 28 ps (specification,
  section 9.4). No clk_dsp class meets it. In run 39 the inputs against
  the reference register cost 80.6 ps in revision A and 82.6 ps in
  revision B, spine to spine 73.3 and 73.5 ps; the hclk classes pass. Sign-off's own timing, with its 28 ps uncertainty
  and 5% derate on every path, passes at both tops.
* Revision B's east region holds 70.6% of its area after the ECO (65.6%
  in revision A, run 39), and its top rows above the last M8 pair hang
  from M7 over about 12 um. Both levels of revision B route clean, and
  its IR figure includes those rows.
* The second stage of each reset synchronizer samples its first stage's
  asynchronous fall and resets registers within the same cycle, so a late
  resolution has one clock period less that logic's delay to settle, and
  a fall of hresetn just at the hclk edge that takes a write's data could
  let the write leave with the master's changed data (specification,
  section 9.2). Both rest on reasoning; no simulation with back-annotated
  delays covers them.
* Setup margin at the tops is small: +2.4 ps in revision A and +1.3 ps
  in revision B at sign-off (run 39).
* The engine's power and IR drop rest on the memories' typical-only views
  and stated power, so they are estimates, and the engine's DRC ran on the
  windows that the sign-off command draws.
* Mutants that survive the bench are listed in runs/37_rtl_mends.rst with
  the reason for each; no input can reach them.
* No level has been run with sign-off's release bars (``signoff run
  --release``) on run 39's databases.

Appendix A Pins
===============

A.1 cfr_top, revision A
-----------------------

.. include:: pins/cfr_top.rst

A.2 cfr_top, revision B
-----------------------

.. include:: pins/cfr_top_revb.rst

A.3 cfr_engine, revision A
--------------------------

.. include:: pins/cfr_engine.rst

A.4 cfr_engine, revision B
--------------------------

.. include:: pins/cfr_engine_revb.rst
