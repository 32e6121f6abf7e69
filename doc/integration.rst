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

The block is a hard macro of 992.468 x 145 um in revision A, with the long
axis east-west. The outline has been fixed since the RTL freeze. Revision B
keeps the width and is 134.73 um high, with the strip taken off the north
edge and every west, east and south pin at its revision A coordinates. The
stream input is on the west edge and the output on the east edge, both
below 80 um, the peak count on the north edge above the east region, and
AHB-Lite, clocks, resets and scan on the south edge, with clk_dsp and
rst_dsp_n at the middle. The top routes on M1 to M7, and M8 and M9 carry
power.

5 Timing views and budgets
==========================

The block is delivered as a hard macro with its own timing views. Port
budgets count from the mean clock arrival at the port registers, with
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
the views, the flat timing and sign-off all read that record.

6 Power
=======

Power enters on M9 straps. The block's IR-drop share is 2.5% of the supply
at the top level and 0.5% in each engine, assuming feed points on the M9
straps under 16 um bump pads at a pitch of 50 um for each rail.
