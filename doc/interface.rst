=========================================
Arucast-CFR interface specification
=========================================

1 Ports
=======

cfr_top has the ports below. Every port budget applies in mode func and counts
from the mean clock arrival at the registers. External drivers are
BUFx4_ASAP7_75t_L and output loads are 10 fF.

===================== ====== ==== ======== ======== ==================================
Port                  Dir    Bits Edge     Clock    Budget and function
===================== ====== ==== ======== ======== ==================================
s_axis_tdata          in     64   west     clk_dsp  330 ps input delay, samples in
s_axis_tvalid         in     1    west     clk_dsp  330 ps input delay, word present
m_axis_tdata          out    64   east     clk_dsp  380 ps output delay, samples out
m_axis_tvalid         out    1    east     clk_dsp  380 ps output delay
m_axis_tlast          out    1    east     clk_dsp  380 ps output delay, word 127 of a block
peak_count            out    8    north    clk_dsp  420 ps output delay
peak_valid            out    1    north    clk_dsp  420 ps output delay
ahb_hsel              in     1    south    hclk     1.0 ns input delay
ahb_haddr             in     12   south    hclk     1.0 ns input delay
ahb_htrans            in     2    south    hclk     1.0 ns input delay
ahb_hwrite            in     1    south    hclk     1.0 ns input delay
ahb_hsize             in     3    south    hclk     1.0 ns input delay
ahb_hburst            in     3    south    hclk     1.0 ns input delay, not used
ahb_hprot             in     4    south    hclk     1.0 ns input delay, not used
ahb_hwdata            in     32   south    hclk     1.0 ns input delay
ahb_hready            in     1    south    hclk     1.0 ns input delay
ahb_hreadyout         out    1    south    hclk     1.0 ns output delay
ahb_hrdata            out    32   south    hclk     1.0 ns output delay
ahb_hresp             out    1    south    hclk     1.0 ns output delay
clk_dsp               in     1    south             941 ps
rst_dsp_n             in     1    south             asynchronous assert, low active
hclk                  in     1    south             2.0 ns
hresetn               in     1    south             low active, released on hclk
scan_en               in     1    south             scan shift enable
test_mode             in     1    south             test mode
scan_in               in     48   south             scan chain inputs
scan_out              out    48   south             scan chain outputs
===================== ====== ==== ======== ======== ==================================

The stream has no tready. m_axis_tdata, m_axis_tlast, peak_count and
ahb_hrdata are zero whenever they carry nothing (tvalid low, peak_valid low,
no read completing with OKAY).

2 Stream
========

A word is accepted in every cycle in which s_axis_tvalid is high and the DSP
domain is out of reset. The output repeats the input's valid pattern exactly
L = 952 cycles later: m_axis_tvalid at edge t + L equals s_axis_tvalid at
edge t. Bits 15:0 carry the I of the earlier sample. m_axis_tlast is high on
word 127 of each block, counted from the first word of a sequence.

A sequence begins with the first word after rst_dsp_n is released, and with
the first word after a pause of L cycles or more. Samples before a sequence
are zero for the algorithm. The input contract and the behaviour outside it
are given in the specification, section 4.2.

peak_valid is high for one cycle with each m_axis_tlast beat, and peak_count
then carries the number of pulses cancelled in that block.

3 Registers
===========

The register map is below. Addresses are byte addresses on ahb_haddr. Every
register is 32 bits wide. A DSP register is held or counted in the clk_dsp
domain, and an access to it crosses the clock domains (section 5).

========= =============== ====== ===== ====================================================
Address   Name            Access Side  Content
========= =============== ====== ===== ====================================================
0x000     CTRL            RW     DSP   bit 0 ENABLE (reset 0)
0x004     THRESHOLD       RW     DSP   bits 15:0 T (reset 0x4000)
0x008     STATUS          RO     DSP   see below
0x00C     STATUS_CLEAR    WO     DSP   write 1 to clear a sticky STATUS bit
0x010     BLOCK_COUNT     RO     DSP   blocks whose word 127 has left, 32 bits, wraps
0x014     PEAK_COUNT      RO     DSP   sum of the blocks' peak counts, 32 bits, wraps
0x018     LATENCY         RO     host  constant 952
0x100 +   PULSE[k]        RW     DSP   tap k = 0..63: bits 13:0 I, bits 27:14 Q
4k
========= =============== ====== ===== ====================================================

BLOCK_COUNT and PEAK_COUNT include a block from the edge at which its tlast
beat leaves m_axis, and count from the last DSP reset. Reads of CTRL and
THRESHOLD wait for the handshake like any DSP register and return the
host's copy, which always equals what
the DSP domain uses once a write has completed. Bits that the table does not
name read as zero and are ignored on write.

STATUS has the bits below.

===== ============ ==============================================================
Bit   Name         Meaning
===== ============ ==============================================================
0     IDLE         the datapath is idle (specification, section 5.4) and no
                   control set was written (the re-send after a reset
                   included) in the last 32 clk_dsp cycles
1     BLOCK_LATE   sticky: an engine abandoned a block, reads 1 by the time
                   the block's word 0 has left m_axis
2     EDGE_LATE    sticky: a stitcher pulse lost taps
===== ============ ==============================================================

A reset of the DSP domain clears both sticky bits. Reads of PULSE[k] return
the stitcher's copy of tap k. A PULSE write is accepted exactly when IDLE
would read 1, so a THRESHOLD write makes PULSE writes return ERROR for 32
cycles even with ENABLE 0. PULSE bits 31:28 and STATUS_CLEAR bits other than
1 and 2 are ignored on write.

4 AHB-Lite transfers
====================

The slave accepts a transfer in the address phase when ahb_hsel, ahb_hready
and ahb_htrans[1] are high. IDLE and BUSY transfers get a zero-wait OKAY.
ahb_hburst and ahb_hprot are ignored, so bursts behave as single transfers.

A transfer gets an ERROR response (two cycles, the first with ahb_hreadyout
low) when

* ahb_hsize is not 2 (word) or ahb_haddr[1:0] is not 0,
* the address is not in the map,
* it writes a read-only register or reads STATUS_CLEAR,
* it accesses a DSP register while the DSP domain is in reset (section 6.2), or
* it writes PULSE[k] while the datapath is not idle.

Host registers answer with no wait state. A DSP register inserts wait states
(ahb_hreadyout low) until the access has completed in the clk_dsp domain and
its answer has returned. With no re-send pending, a read of CTRL, THRESHOLD,
STATUS, BLOCK_COUNT or PEAK_COUNT, or a write of CTRL, THRESHOLD or
STATUS_CLEAR, holds ahb_hreadyout low for 5 to 7 hclk cycles, and a PULSE
write for 16 to 18 when accepted. A PULSE write refused because the
datapath is not idle gets its ERROR after 5 to 7 wait states. A PULSE read
shares the stitcher's product pair, which the tail correction lane and a
stitcher pulse hold for up to 97 clk_dsp cycles in one stretch while blocks
pass, so it holds ahb_hreadyout low for 5 to 54 hclk cycles. A host-decided
ERROR starts in the first cycle of the data phase, and a DSP register access
while the host sees the DSP domain in reset gets ERROR after one wait state.
A write to CTRL or THRESHOLD updates the host copy only when its response is
OKAY. ahb_hreadyout is high and ahb_hresp low in every cycle that is not the
data phase of a transfer to this slave.

5 Crossings
===========

Writes reach the DSP domain through a request and acknowledge handshake with
held address and data. The DSP domain decides the response (OKAY, or ERROR
for a pulse write while not idle) when it takes the request, and returns it
with the acknowledge. Reads use a second handshake whose return data is held.
The held registers have no reset and change only while their handshake is
idle in both domains.

A control set write takes effect at the splitter at most 40 clk_dsp cycles
after its AHB response. The first block whose first word enters after that
uses the new set. A block whose first word enters earlier uses the old set,
whatever the later words of the block.

6 Resets
========

6.1 Host reset alone
--------------------

While hresetn is low, ahb_hreadyout is high with OKAY, and from the second
hclk edge after hresetn falls the host registers are at their reset values.
hclk must run while hresetn is low. The DSP domain goes on with the control
set that it had. When hresetn has been released and the DSP domain is out of
reset, the host interface sends its register values (the reset values) to
the DSP domain again, so cancellation stops at the next block. The re-sent
set takes effect at the splitter at most 11 hclk cycles and 14 clk_dsp
cycles after hresetn is released. Each re-sent write carries both fields of
the control set, so every block uses either the old set or the defaults.

The response registers (ahb_hreadyout, ahb_hresp, ahb_hrdata) are reset
directly by hresetn, whose release is synchronous to hclk as AHB requires. A
transfer in the first or second cycle after the release is therefore
captured. The rest of the host interface enters reset at the second hclk
edge after hresetn falls and stays in reset for 10 hclk cycles after the
release, and a transfer captured before then waits, a LATENCY read too. A DSP register access that has
waited is decided when the host interface takes it up: ERROR if the DSP
domain is then seen in reset, otherwise it waits for the re-send and
completes normally.

A host reset in the middle of an access abandons it, and its write may or
may not take effect in the DSP domain. A request can still leave at the
first hclk edge after hresetn falls, but it carries only what the bus
presented before the fall: the address phase's values, and write data
taken in the data phase at an earlier edge. A fall before that edge holds
the write back, whatever the master drives after the fall. The held
address and data never change while a request is pending, so the DSP
domain takes either the whole write with the host's data or nothing. The
re-send then restores the control set to its reset values.

6.2 DSP reset alone
-------------------

While rst_dsp_n is low, or until its release has passed the synchronizer,
s_axis is ignored, m_axis_tvalid and peak_valid are low, and an access to a
DSP register gets ERROR. An access whose address phase begins less than two
hclk cycles after rst_dsp_n falls may still complete as if it had come
before the fall, and a PULSE write then leaves tap k undefined. Words in
flight when rst_dsp_n falls are lost, and m_axis_tvalid and peak_valid are
low from the second clk_dsp edge after rst_dsp_n falls. s_axis is accepted
from the third clk_dsp edge after rst_dsp_n rises. A DSP register access
answers ERROR until at most 32 hclk cycles after the later of the two reset
releases, and normally after that. Host registers keep answering. The
pending control set returns to enable 0 and threshold 0x4000, and the
sticky status bits and counters clear. The SRAM contents and the stitcher's
pulse copy keep their values.

At power-up rst_dsp_n must be held low for at least 16 clk_dsp cycles with
the clock running. After rst_dsp_n rises, the host sees the DSP domain in
reset for the reset's way along the spine plus 16 clk_dsp cycles and 2 to 3
hclk cycles, about 30 ns. The DSP reset state reaches the host through a
synchronizer after being stretched to at least 3 hclk cycles, so even a
short reset is seen. When the DSP domain has left reset, the host interface
sends its CTRL and THRESHOLD values again, and the set takes effect at the
splitter at most 4 hclk cycles and 42 clk_dsp cycles after rst_dsp_n rises.
Until that has completed, accesses to DSP registers are held with wait
states, so register readback and the datapath always agree. A request that
was already pending when the DSP domain left reset is ignored by it, and
the host then repeats nothing: the access gets ERROR, as it was made while
the DSP domain was in reset.

6.3 Both resets
---------------

Either release order ends in the same state: host registers at their reset
values, sent to the DSP domain once both are out of reset. The re-sent set
takes effect by the later of the two times that sections 6.1 and 6.2 give.

7 Requests that meet
====================

The outcomes below are fixed wherever two requests meet on one resource.

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
PULSE write while the datapath is not idle  ERROR, no tap changes anywhere
PULSE write while idle                      OKAY, every engine store and the stitcher copy
                                            hold the tap before the response
PULSE write met by a DSP reset              ERROR; tap k is undefined in the stores and
                                            the stitcher copy until written again
CTRL write clearing ENABLE, then PULSE      ERROR until IDLE reads 1 (at least L cycles
write at once                               after the last enabled word entered)
Access to a DSP register during DSP reset,  ERROR, nothing changes
its address phase beginning at least two
hclk cycles after rst_dsp_n falls
Access in the first or second cycle after   captured, waits, then completes normally
hresetn release
Access in the first cycle after the DSP     waits for the re-send, then completes normally
reset is seen released
PULSE read while the stitcher uses its      waits until the product pair is free (at most
product pair                                54 hclk cycles in all), then returns the tap
Counter read in a cycle that increments     returns the value before that cycle's increment
the counter
STATUS_CLEAR in a cycle that sets a bit     the bit stays set
Control write while blocks are in flight    blocks already entered keep their set; the
                                            first block entering after the write has taken
                                            effect (section 5) uses the new one
Two control writes within one latency       each block uses the set latched at its first
                                            word; blocks never mix sets
Input pause of L cycles or more             a new sequence starts, with the pending set
=========================================== ==============================================
