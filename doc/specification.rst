==========================================
Arucast-CFR crest-factor reduction block
==========================================

1 Design
========

Arucast-CFR lowers the peak-to-average ratio of one transmit chain of the
radio unit. It sits between the channel filter and the digital predistortion
(DPD) block. Samples are 16-bit I/Q, two per cycle, on a 64-bit AXI4-Stream
without backpressure. The block returns the stream in the same format after
a constant latency of L = 952 cycles of clk_dsp, with the peaks above a
programmable threshold that its pulse generators can take (sections 2.3 and
2.5) cancelled by a scaled copy of a 64-tap complex pulse.

The stream is cut into blocks of 256 samples (128 words). Each block is
extended by 32 samples on both sides to a window of 320 samples (160 words)
and dealt to one of eight identical engine partitions in turn, so that block
b goes to engine b mod 8. An engine makes two passes over its window. A
stitcher reads the engines' core blocks back in order, adds the parts of the
pulses that cross each block edge, cancels the peaks that remain within 32
samples of an edge, and drives the output. A per-block peak count goes north
to DPD. An AHB-Lite port on hclk sets the threshold, loads the pulse and
reads status and counters.

The number of pulse generators per engine is G = 2 (section 12 gives the
reason). G is the parameter ``GENERATORS`` of ``cfr_pkg`` and of cfr_engine.

1.1 Sample format
-----------------

The format below applies at both stream ports and inside the datapath.

=========== ========== ===================================================
Word bits   Content    Format
=========== ========== ===================================================
15:0        I of 2k    two's complement, 16 bits
31:16       Q of 2k    two's complement, 16 bits
47:32       I of 2k+1  two's complement, 16 bits
63:48       Q of 2k+1  two's complement, 16 bits
=========== ========== ===================================================

Sample 2k is the earlier of the two samples of word k.

2 Algorithm
===========

This section defines the function bit for bit. The reference model
(``model/cfr_model.py``) implements exactly this section, and the RTL must
match it on every sample in every run that keeps the input contract of
section 4.2.

2.1 Numbers
-----------

The following quantities are used by every unit. All shifts right are
arithmetic (floor), and all intermediate sums are exact.

============ ============================================ ==================
Symbol       Definition                                   Range
============ ============================================ ==================
x            sample, (I, Q)                               16-bit signed each
m(x)         I*I + Q*Q                                    0 to 2^31
T            threshold, register THRESHOLD                0 to 65535
r            ceil(sqrt(m))                                1 to 46341
q            floor(T * 65536 / r)                         0 to 65536
s            65536 - q                                    0 to 65536
c            excess, (I*s / 65536, Q*s / 65536), each     16-bit signed each
             rounded away from zero
h(k)         pulse tap k, k = 0..63, register PULSE[k]    14-bit signed each
p(c, k)      ((cI*hI(k) - cQ*hQ(k)) >> 12,
             (cI*hQ(k) + cQ*hI(k)) >> 12)                 19-bit signed each
sat(v)       v clipped to -32768..32767                   16-bit signed
============ ============================================ ==================

A tap holds 1.0 as 4096, so a pulse whose tap 32 is 4096 + 0j removes the
excess exactly at the peak. The excess c is only computed for a sample with
m > T*T, so r > T and q < 65536.

The root is rounded up and the excess away from zero, so that both
roundings lower the sample at the peak: with tap 32 at 4096 + 0j the peak ends
at or below T. Rounding towards zero would leave most cancelled peaks one or
two steps above T, and pass 2 would spend generators on them again.

2.2 Peaks
---------

Within a sequence of samples, sample n is a peak when all of the following
hold:

* m(x(n)) > T*T,
* m(x(n)) > m(x(n-1)),
* m(x(n)) >= m(x(n+1)).

Two neighbouring samples can never both be peaks. A pulse placed for a peak at
n applies tap k to sample n - 32 + k, for k = 0..63, and subtracts p(c, k)
from it.

2.3 Engine passes
-----------------

Block b covers global samples 256b to 256b+255. Its window holds samples
256b-32 to 256b+287, numbered w = 0..319, so that the core is w = 32..287.
Samples before the first sample of a sequence (section 5.3) are zero.

The engine makes pass 1 and then pass 2 over the window. Each pass reads the
window as it stands at the start of the pass (x), decides peaks on those
values, and writes back

    y(w) = sat(x(w) - sum of p(c_g, w - n_g + 32) over the pulses g that cover w)

for every w of the window, overlap included. A peak qualifies in a pass when
it lies in the core (32 <= w <= 287) and the block is enabled. Its excess is
computed from x(w) of that pass with the block's threshold. The neighbours of
w = 0 and w = 319 are never needed, since only the core qualifies.

Generators are claimed in the order of w within the pass. A qualified peak at
w claims the generator of lowest index whose last claimed peak w' in this
pass satisfies w >= w' + 64, or that has no claim yet in this pass. If there
is none, the peak is not cancelled in this pass (pass 2 may take it). Every
generator is free at the start of each pass. All pulses of a pass are
summed before the single saturation of that pass.

The block's engine peak count is the number of claims over both passes.

2.4 Edge records
----------------

A claim at core position p = w - 32 with p <= 31 is a left record (p, c),
and one with p >= 224 is a right record (p, c). With G generators there are
at most 2G records on each side of a block, one for each generator and pass.

A left record of block b+1 at p adds its taps k = 0..31-p to samples
224+p+k of block b. A right record of block b at p adds its taps
k = 288-p..63 to samples p+k-288 of block b+1. These are the taps that
engine b+1, or engine b, applied to its overlap and that the drain
discards. The taps come from the pulse of the record's own block, which is
the stitcher's pulse whenever pulses are loaded only while idle.

2.5 Stitcher
------------

The stitcher works on the merged sequence of core samples, block after block.

1. Edge correction. For every sample z of block b,
   ``u = sat(z - e)``, where e is the sum of p(c, k) over all taps that the
   left records of block b+1 and the right records of block b-1 place on z
   (section 2.4). A block whose neighbour is not in the sequence gets nothing
   from that side.
2. Detection. A sample of u is a stitcher peak (section 2.2, with the
   threshold of the sample's block) when it lies within 32 samples of an
   edge, that is at core position 0..31 or 224..255, and its block is
   enabled. Core positions 0..31 of the first block of a sequence have no
   edge before them and do not qualify. The last sample of a sequence is
   never a stitcher peak, because the sample after it never arrives.
3. Cancellation. The stitcher has one generator. A stitcher peak at n claims
   it when n >= n' + 64, where n' is the previous stitcher claim in the
   sequence, or when there is none. The output is
   ``v = sat(u - p(c, n - n_g + 32))`` for the one pulse g that covers the
   sample, if any, and v = u otherwise. The excess comes from u(n).
4. A sample of a block that is not enabled leaves the stitcher unchanged
   (v = z). Its corrected value u is still formed, and serves as the
   neighbour when an edge sample of an enabled block is detected.

The peak count of a block is its engine count plus the stitcher claims at its
core positions. The count is reported as 8 bits; it cannot exceed
4G*ceil(256/64) + 2, well under 255.

2.6 Control set
---------------

The control set is the pair (enable, threshold). Each block is processed with
exactly one control set, the one that the splitter latches at the block's
first word (section 5.2). This holds in the engines, in the stitcher and in
the edge records, so a change of the registers never splits a block.

3 Interfaces
============

The ports, the register map and every outcome visible at the ports are
specified in the interface specification (Arucast-CFR interface
specification). This section gives the internal interfaces that the
partitioning fixes.

3.1 Units
---------

The top contains the units below, from west to east.

====================== ============================ =============================================
Unit                   Module                       Function
====================== ============================ =============================================
Input stage            cfr_input_stage              registers s_axis at the west edge
Splitter               cfr_splitter                 tags, control set, drain strobe, idle status
Spine                  cfr_spine_stage (x8)         forward, return and configuration chains
Stitcher               cfr_stitcher                 edge correction, re-detection, cancellation
Output stage           cfr_output_stage             registers m_axis and peak_count
DSP control            cfr_dsp_control              DSP side of the host crossings, counters
Host interface         cfr_host                     AHB-Lite slave, host registers, crossings
====================== ============================ =============================================

An engine contains the units below.

====================== ============================ =============================================
Unit                   Module                       Function
====================== ============================ =============================================
Capture                cfr_capture                  selects the window, writes the fill buffer
Block buffers          cfr_sram_256x64 (x2)         ping-pong window store, one word per address
Pass sequencer         cfr_pass_sequencer           two passes, read and write-back slots
Peak detector          cfr_peak_detector            m, threshold, local maximum, core qualify
Scale unit             cfr_scale                    excess c of a claimed peak, one per cycle
Pulse generators       cfr_pulse_generator (xG)     pulse store cfr_sram_64x28, one tap per cycle
Delay line             cfr_delay_line               holds samples until the pulse sum is ready
Drain                  cfr_drain                    core words, edge records, peak count
====================== ============================ =============================================

The wrappers are cfr_sram_256x64, cfr_sram_64x28 (each with its own clock
gate), cfr_clock_gate (ICGx1 with its test enable), cfr_sync (two-stage
synchronizer) and cfr_reset_sync (reset synchronizer with test bypass).
Constants shared by both levels are in ``cfr_pkg``.

3.2 Forward chain
-----------------

The forward chain runs east along the spine. Stage e is under engine e, and
engine e reads the output of stage e. Every field is registered at every
stage.

=================== ======= ===================================================
Field               Bits    Meaning
=================== ======= ===================================================
fwd_valid           1       a word is present
fwd_data            64      the word, as received
fwd_block           3       block number mod 8
fwd_word            7       word index in the block, 0..127
fwd_first           1       block 0 of a sequence (section 5.3)
fwd_enable          1       control set of this word's block
fwd_threshold       16      control set of this word's block
drain_valid         1       drain strobe
drain_block         3       block number mod 8 of the word to drain
drain_word          7       word index of the word to drain
drain_first         1       the word to drain is in block 0 of a sequence
idle                1       idle status (section 5.4), for the DSP control
=================== ======= ===================================================

The last two fields are not read by the engines. They ride on the chain to
reach the east region, where the tag pipe and the DSP control take them.

The drain strobe for a word is the word's own fwd_valid delayed by exactly
D = 874 cycles at the splitter, with the same block and word tags. fwd_data,
fwd_enable and fwd_threshold are zero when fwd_valid is low.

3.3 Return chain
----------------

The return chain also runs east. Stage e registers the OR of stage e-1 and
the outputs of engine e, so that the chain carries whatever the one driving
engine puts out. Every engine drives zero on every return field outside its
own slots. An engine answers a drain strobe seen at its forward input in
cycle t with its return outputs in cycle t+4, so every engine's round trip
to the stitcher is the same 13 cycles.

=================== ======= =============================================================
Field               Bits    Meaning
=================== ======= =============================================================
ret_data            64      core word of the drained block
ret_enable          1       control set of the drained block
ret_threshold       16      control set of the drained block
ret_rec_valid       1       an edge record is present in this slot
ret_rec_offset      5       p for a left record, p - 224 for a right record
ret_rec_excess      32      c, I in bits 15:0 and Q in bits 31:16
ret_count           8       engine peak count of the drained block
ret_late            1       the drained block was abandoned (section 6.4)
=================== ======= =============================================================

Records, counts and late marks travel in fixed slots, named by the drain
strobe that occupies the same cycle. The slots of block b are the first
drain strobes of that block, as in the table below. The right records come
first because the stitcher needs them longest before their samples
(section 4.3).

================ ================ ======================================================
Drain strobe     Driven by        Content
================ ================ ======================================================
(b, 0)           engine b%8       ret_late of block b
(b, 0 .. 2G-1)   engine b%8       right record i of block b, for word i
(b, 2G .. 4G-1)  engine (b+1)%8   left record i-2G of block b+1, for word i
(b, 4G)          engine b%8       ret_count of block b
================ ================ ======================================================

The top knows which slot each return cycle holds from the drain tags, which
it carries to the stitcher in a pipe of its own.

3.4 Configuration chain
-----------------------

The configuration chain runs west, from the DSP control unit in the east
region to the splitter, one stage under each engine.

=================== ======= ===================================================
Field               Bits    Meaning
=================== ======= ===================================================
cfg_valid           1       a write is present
cfg_pulse           1       1: pulse tap write, 0: control set
cfg_address         6       tap index for a pulse write
cfg_data            28      tap (I in 13:0, Q in 27:14), or threshold in
                            15:0 and enable in 16
=================== ======= ===================================================

Engine e takes pulse writes from the output of configuration stage e and
writes the tap into every one of its G pulse stores. Each stage drops a
write while its own copy of the DSP reset is asserted, so no write sent
before a DSP reset arrives after it. The stitcher writes its
own copy when the write enters the chain. The splitter takes control sets
from the west end as its pending set.

3.5 Engine ports
----------------

cfr_engine has the ports below. All inputs and outputs are registered inside
the engine. The engine number is an input port, tied at the top, so that the
eight instances share one netlist.

=================== ========= ====== ==============================================
Port                Direction Bits   Function
=================== ========= ====== ==============================================
clk_dsp             in        1      functional clock
rst_sync_n          in        1      synchronous reset, low active, from the spine
engine_id           in        3      engine number e
scan_en             in        1      scan shift enable
test_mode           in        1      test mode
scan_in             in        4      scan chain inputs
scan_out            out       4      scan chain outputs
fwd_*, drain_*      in        104    forward chain, section 3.2
pulse_valid         in        1      pulse write (cfg_valid and cfg_pulse)
pulse_address       in        6      tap index
pulse_data          in        28     tap value
ret_*               out       128    return fields, section 3.3
=================== ========= ====== ==============================================

4 Timing of the stream
======================

4.1 Latency
-----------

If s_axis_tvalid is sampled high at rising edge t, the same word is driven on
m_axis with m_axis_tvalid high from rising edge t + L - 1 and sampled by the
next stage at edge t + L, with L = 952. m_axis_tvalid is therefore exactly
s_axis_tvalid delayed by L cycles, from the first word after reset. The table
below gives the budget of a word at full input rate.

========================================= ======= =====================================
Step                                      Cycles  Note
========================================= ======= =====================================
Input stage and splitter                  2
Drain delay D                             874     bounded below and above
Forward chain, engine and return chain    13      the same for every engine
Stitcher                                  62      correction, detection, cancellation
Output stage                              1
Total                                     952
========================================= ======= =====================================

The drain delay is bounded from both sides. From below, it must cover the
engine's work on the word's block. The word that must wait longest is word 0
of block b, whose window is complete only when word 15 of block b+1 has
arrived, 143 words later. A block has finished both passes when its first
drain strobe comes at least 708 cycles after its window's last word (section
6.3). Under the input contract 143 words take at most 158 cycles, so
D >= 866 is needed. From above, the engine's next window (block b+8) starts
881 words after word 127 of block b, which take at least 881 cycles, and
every drain of block b must be over by then, because a window starts
without checking the buffer states (section 6.6). D <= 880 is needed, and D = 874 leaves 8 cycles below and 6 above.

4.2 Input contract
------------------

The contract is that every 32 consecutive cycles carry at least 29 valid
words, counted from the first word of a sequence to its last. The nominal
input (1966.08 MS/s on a bus of 2.125 GS/s) has a word in 92.5% of the
cycles (37 of every 40). Spread evenly it has at most 3 idle cycles in 32,
so it keeps the contract.

Outside the contract the latency stays exactly L and every valid output word
carries its input word's samples, changed only by cancellation pulses.
Cancellation may be incomplete. A block whose own words and those of the
two blocks before and after it keep the contract is still processed as
section 2 states. An engine that has not finished a block's passes when the
block's first drain strobe arrives abandons the block and marks it late,
which sets the sticky status bit BLOCK_LATE (section 6.4). A stitcher pulse
whose first samples have already left when the pulse is claimed loses those
taps and sets the sticky status bit EDGE_LATE.

4.3 Record timing
-----------------

Records of edge b travel in the slots of drain strobes (b, 0..4G-1). The
right records of block b come from pass 2 near its end and are final 638
cycles after its window is complete. That window completes 143 words after
word 0 of block b, which under the contract take at most 158 cycles, so the
right records are final at least D - 158 - 638 = 78 cycles before their
first slot. The left records of block b+1 come from pass 2 of that block
near its start and are final 414 cycles after its window is complete. That
window completes 267 words after word 2G of block b, at most 297 cycles
under the contract, so these records are final at least D - 297 - 414 = 163
cycles before their first slot.

With G = 2 the stitcher has 125 word times from the last right record
(word 3 of block b) to the first head word of block b+1, and 105 from the
last left record (word 7) to the first tail word of block b. Section 7.1
gives the time that each correction lane takes. Idle input cycles only add
to these margins, because the lanes count cycles and the stream counts
words.

4.4 Peak-count port
-------------------

peak_valid is high for one cycle, in the same cycle as the m_axis beat that
carries word 127 of a block (m_axis_tlast high), and peak_count then holds
that block's peak count. Both are zero otherwise.

5 Splitter and sequences
========================

5.1 Word counting
-----------------

The splitter counts valid words from the first word of a sequence. Word n of
the sequence is word n mod 128 of block n div 128, and the block tag is the
block number mod 8.

5.2 Control set
---------------

The splitter holds the pending control set, which is the last control set
that arrived over the configuration chain (defaults after a DSP reset:
enable 0, threshold 0x4000). At the first word of each block it copies the
pending set into the latched set, and every word of the block carries the
latched set on the forward chain. The engines take the block's set from its
word 0 and return it with every drained word, and the stitcher uses the
returned set.

5.3 Sequences
-------------

A sequence starts with the first word after a DSP reset, and with the first
word after an input pause of at least L cycles. At that point all words in
flight have left the output. The first block of a sequence is flagged
(fwd_first), its left overlap reads as zero in the engine, the stitcher treats
the sample before it as zero, and every engine releases the buffers it still
holds. A block that a pause leaves unfinished is abandoned by its engine like
any late block.

The windows of the last block of a sequence, and of the block before it when
the last has fewer than 16 words, never complete. Such a block, if enabled,
is abandoned at its first drain strobe and leaves as captured, apart from the
stitcher's work, with no engine claims or records.

5.4 Idle status
---------------

The datapath is idle when the pending set has enable 0 and no word with
enable 1 has entered in the last L cycles. The idle bit reaches the DSP
control L + 9 cycles after the last enabled word is sampled on s_axis. Every engine pass and every
stitcher pulse of an enabled word ends within L cycles of its entry, so while
the datapath is idle nothing reads the pulse stores. The next word takes the
pending set, because either it starts a new block or the latched set was
already disabled, or it starts a new sequence after a pause of L cycles.
Words that entered before a DSP reset do not count after it.

6 Engine
========

6.1 Capture
-----------

Engine e captures the words of its window from the forward chain: words
112..127 of block e-1 (mod 8) to addresses 0..15, the words of block e to
addresses 16..143 and words 0..15 of block e+1 to addresses 144..159 of the
fill buffer. A new window starts at word 112 of block e-1, or at word 0 of
block e when that word is flagged first. In the second case addresses 0..15
read as zero in pass 1. The engine keeps for each buffer the block tag, the
control set from word 0, and a state (empty, filling, processing, done,
draining).

6.2 Block buffers
-----------------

Each engine has two 256x64 single-port SRAMs, used in turn for successive
windows. Address a holds window samples 2a and 2a+1. Addresses 160..255 are
not used. A block leaves its buffer before the engine's next window starts
(section 6.6), so only one buffer is in use at a time, and the other takes
the words of a split capture. Port
priority is drain, then capture, then the passes. Under the contract the
drain and the passes never meet on one buffer, and capture never meets
either. Outside the contract capture moves to the other buffer rather than
meet the drain (section 6.6).

6.3 Passes
----------

The passes start one cycle after the window's last word is captured, when the
datapath is free. The
two passes run back to back as one stream of 640 samples. In each cycle pair
the sequencer reads one word (even cycle) and writes one word back (odd
cycle), so each pass moves one sample per cycle. A sample is written back
after the delay line, whose length is 33 samples plus the latencies of the
detector, the scale unit and the generators, so that tap 0 of a pulse meets
the sample 32 before its peak. Pass 2 reads word a long after pass 1 wrote it,
since the delay line is much shorter than a pass. Both passes, write-back
included, end 707 cycles after the window's last word is captured (640 read
cycles, then the 62-stage delay line and the write-back of the last word).
Counted at the engine's forward input, a block has finished when its first
drain strobe comes at least 708 cycles after its window's last word.

A block with enable 0 is not processed. Its buffer is drained as captured.

6.4 Abandoned blocks
--------------------

When a block's first drain strobe (word 0) arrives and its passes have not
ended, the engine stops them, drops the write-backs still pending, and marks
the block late. Its word 0 then returns with ret_late = 1, and the stitcher
passes the mark to the DSP control, which sets BLOCK_LATE 890 cycles after
that word was sampled on s_axis, 62 cycles before it leaves m_axis. Its
records are those claimed so far. A block whose window is still being
captured at that strobe is never processed. Its capture goes on until the
window ends, with its words split over both buffers (section 6.6), so every
drained word carries its own input samples. A block with enable 0 has no
passes, so it is never abandoned and never sets BLOCK_LATE.

6.5 Pulse generators
--------------------

Each generator holds the pulse in its own 64x28 SRAM, read one tap per cycle
while it is active. A claim starts its tap reads 18 cycles later, so that
tap 0 meets the excess as the scale unit delivers it, 20 cycles after the
claim. A claim at least 64 samples after the previous one starts right after
that pulse's last tap, so a generator accepts a claim while it still applies
its current pulse and holds only the position of its next claim, not a
second excess. The complex product uses three real multipliers,
hI(cI+cQ), cQ(hI+hQ) and cI(hQ-hI), which give the products of section 2.1
exactly.

Record i of a side belongs to generator i mod G in pass i div G + 1. A slot
with no such claim has ret_rec_valid = 0.

6.6 Drain
---------

On each drain strobe for a block that it holds, the engine reads core word
(address word + 16) and returns it, with the block's control set. The drain
has priority over every other access to that buffer. After word 127 the
buffer is empty. The return fields stay zero when the engine holds no buffer
for the strobe's block, for example after a reset.

Outside the contract the drain of a block can start while its window is
still being captured, but a capture write never meets a drain read. Whenever
the drain reads the buffer that capture is writing, that cycle's word and
every later word of the window are written to the other buffer at their own
addresses, and the address of the first word moved is kept as the split
address. The drain reads words at or above the split address from the
buffer that capture writes, and earlier words from the other one. Words
arrive in order and the drain follows them, so it only needs these two
runs, and a later meeting moves capture back with a new split address. The
right overlap (addresses 144 to 159) follows the same rule and is never
drained. The other buffer is free for these words. It held the engine's
previous block, whose last drain strobe comes before this block's first
one, and the next window starts 881 words after word 127 of this block,
after this block's last drain read as long as D <= 880.

The engine accepts a forward word, a drain strobe or a pulse write in the
first cycle in which rst_sync_n is high.

Every window starts with both buffers empty, for any input pattern. The
window of block b+8 starts at word 128b + 1008, which is 881 words after
word 128b + 127 of block b. The last drain strobe of block b comes D = 874
cycles after that word, and the 881 words take at least 881 cycles, so
block b leaves its buffer at least 7 cycles before the next window starts,
split captures included. At the first word of a sequence the restart
releases both buffers before a window starts on them, and a DSP reset
empties them. A new window therefore takes the buffer that the previous
window did not use without checking their states. A simulation assertion
in the engine checks that both buffers are empty at every window start
within a sequence.

7 Stitcher
==========

The stitcher takes 62 cycles from the return chain to the output stage, for
every word. Correction, detection and cancellation advance only on valid
words, and tap indices count samples, not cycles. A word passes the stages
below.

======= ===============================================================
Stage   Step
======= ===============================================================
0       return chain register, record slots, correction buffers read
1       corrected word u, first stage of the delay line
2       magnitudes and peak decision, excess unit started
3       claim
20      excess ready
58      tap stage, pulse taps chosen
61      pulse products
62      output register
======= ===============================================================

The stitcher has three complex multipliers. Each forms p(c, k) of section
2.1 in two stages from radix-8 digits of the tap and the multiples c, 2c, 3c
and 4c of the excess, with the carry-save sums registered between them. The head lane owns one of them. The other two form a
pair that the pulse uses at the tap stage and the tail lane at any other
time.

7.1 Edge correction
-------------------

Each side of an edge has one correction buffer of 32 positions and one
correction lane, which fills the buffer from the records of its slots
(section 3.3). A lane starts after the last slot of its side if any record
of that side was valid, and an empty slot counts as a zero excess. A side
without any valid record is not swept, and its buffer reads as zero. A lane
adds the products of one position in full precision and clips the sum to
17 bits per part, which leaves every corrected sample unchanged.

The lanes differ as follows.

============ ============================ ============================ =============
Lane         Fills                        Order                        Cycles
============ ============================ ============================ =============
Head         samples 0..31 of block b+1   one record per cycle, all    32 x 2G = 128
             from right records of b      records of a position in
                                          turn, positions 0..31
Tail         samples 224..255 of block b  one record per cycle for two 16 x 2G = 64,
             from left records of b+1     positions, on the pair       plus waits
============ ============================ ============================ =============

A right record at offset o adds tap j+64-o to position j < o, and a left
record at p adds tap j-p to position j >= p. The tail lane waits while the
pulse uses the pair, which is at most 33 words for the one pulse that can
meet the lane in a block. At full input rate the last quarter of a head is
complete 4 cycles before the stream reads it (word 12 of block b+1), and
the last quarter of a tail 15 cycles before (bench run workload). The lanes
are sized for G = 2. With G = 3 the head lane would need 192 cycles and miss
the head of block b+1.

A buffer holds its 32 positions in four quarters of eight, each an even and
an odd bank of four flip-flop entries with its own clock gate. A lane
appends a quarter's entries, and the stream takes two positions per word
from the quarter of that word, so the first quarters of a head can be read
while the last ones still fill.

The head lane for block b+1 starts at word 3 of block b, while the stream
still reads the head of block b (words 4..15) from the same buffer. The lane
never writes a quarter that the stream has not yet left. Under the input
contract the stream leaves each quarter well before the lane reaches it, and
outside the contract the lane waits for the stream.

7.2 Detection and excess
------------------------

Detection looks at the corrected samples of stage 1 and decides at stage 2,
with the threshold of each sample's block (section 2.5). A word decides the
odd sample of the word before it and its own even sample. Qualifying
positions come in runs of at most 64 samples, and runs are at least 192
samples apart, so a claim blocks further claims until the end of its run.

The excess unit computes c of section 2.1 for one peak at a time. It takes
two root bits per cycle for 8 cycles and then two quotient bits per cycle for
8 cycles, and folds each quotient digit into x (65536 - q) one cycle later,
so c is ready 17 cycles after the claim (stage 20). It holds c until the
excess of the next claim is ready. The first tap of a pulse is due at most 17 words before the word
that decides it. These 18 words may span at most 58 - 20 = 38 cycles, and the
contract keeps them within 21.

7.3 Cancellation and pulse copy
-------------------------------

The pulse takes two taps per word from the pair at the tap stage and
subtracts the products into the output register at stage 62. A claim whose first taps have already
passed the tap stage when c is ready loses them and sets EDGE_LATE.

The pulse copy is a flip-flop array of 64 taps without reset, clocked only
when a pulse tap is written. The head lane reads taps 32..63 through its own
multiplexer, and the pair reads an even and an odd tap. The host reads the
copy through the pair's multiplexers, so a PULSE read waits for a cycle in
which neither the pulse nor the tail lane uses the pair. The pair's tap
selects are registered from the requests of the next cycle, and the DSP
control registers the tap, so a PULSE read is answered two cycles after the
first cycle in which the pair is free and the read address has been held
for a cycle. The pair is busy for at most the 64 cycles of a tail sweep and
one pulse of 33 words in a block, so the wait is at most about 100 cycles of
clk_dsp.

8 Memories
==========

The design has 8 * (2 + G) = 32 SRAMs. Their Liberty views are typical only
and are timed with a 10% derate. The platform's model of fakeram_256x64 ORs
writes and it ships none for fakeram7_64x28, so the project's own models
(``tb/models``) are used for simulation.

================ ================== =============== ========== =====
Memory           Macro              Size (um)       Per engine Total
================ ================== =============== ========== =====
Block buffer     fakeram_256x64     16.72 x 42.0    2          16
Pulse store      fakeram7_64x28     14.63 x 6.0     G = 2      16
================ ================== =============== ========== =====

Each wrapper gates the macro's clock with its chip enable, so a macro is only
clocked in cycles that access it. A read returns the word one clock after
the address (clock-to-output 218 ps before derate). A write and a read never
share a cycle.

9 Clocks, resets and crossings
==============================

9.1 Clocks
----------

================ =========== ======================================================
Clock            Period      Use
================ =========== ======================================================
clk_dsp          941 ps      datapath, engines, stitcher, DSP control
hclk             2.0 ns      host interface only, asynchronous to clk_dsp
================ =========== ======================================================

In scan shift both clocks run at 10 ns.

9.2 Resets
----------

rst_dsp_n and hresetn are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each synchronizer's first stage
takes the raw reset at its asynchronous clear. The second stage is a plain
register that retimes both edges, so each output falls at the first edge of
its clock after the raw reset falls and reaches D inputs only as a
registered signal. The host's output is the synchronous reset of the host
interface's request side (handshakes, held-request control, host copies and
reset hold). The host's response registers (ahb_hreadyout, ahb_hresp,
ahb_hrdata) and its data_phase flag take hresetn raw, so that the port
answers OKAY while hresetn is low and captures a transfer in the first cycle
after the release. The request side takes such a transfer over when its own
reset releases, and reads none of the raw-reset registers. In test_mode the
synchronizers are bypassed, so that the scan clocks can shift. The DSP reset is distributed
as a synchronous reset (rst_sync_n) along the spine, one register stage per
engine, so datapath flip-flops are scan flip-flops without asynchronous reset.
The east region leaves reset with the copy from the last spine stage,
registered once more, but enters it through a second synchronizer of its
own, so that the output stops two edges after rst_dsp_n falls rather than
at the eleventh, as the spine's copy alone would give. The spine's copy
always releases later than either synchronizer, so the release order is
fixed. The spine's reset copies have no reset of their own, so at power-up
rst_dsp_n must be held low for at least 16 cycles of a running clk_dsp. A
later reset of any length reaches every stage.
Only the synchronizers' first stages and the host interface's response
registers and data_phase see a raw reset. Note that each second stage
samples its first stage's asynchronous fall, and its output reaches the
registers it resets within the same cycle, so a second stage that resolves
late has one clock period less that logic's delay to settle. Note also that
a fall of hresetn so close to the hclk edge that takes a write's data that
the second stage misses it at that edge, while the data register already
takes the master's changed ahb_hwdata, would let the write leave with that
data one edge later. Whether this can happen depends on the master's
reset-to-output delay against the first stage's clear-to-output delay, and
no analysis bounds it. Both points rest on reasoning only. No simulation
with back-annotated delays covers them.

The SRAM contents and the stitcher's pulse copy are not reset.

9.3 Crossings
-------------

Every crossing between hclk and clk_dsp is listed below.

===================== =============== ====================================================
Signal                Scheme          Note
===================== =============== ====================================================
write request         toggle, 2 flops held address and data, no reset, stable while pending
write acknowledge     toggle, 2 flops carries OKAY or ERROR in held data
read request          toggle, 2 flops held address
read return           toggle, 2 flops held data, no reset
DSP reset state       2 flops         stretched to at least 3 hclk cycles first
host reset state      2 flops
===================== =============== ====================================================

The held registers change only while their handshake is idle in both
domains, so a reset on one side can never change them while the other side
captures. The host's toggles, held-request control and host_in_reset take
hresetn at the second hclk edge after it falls, through the synchronizer's
retiming stage, so they change only at clock edges. A write's data are
taken from ahb_hwdata in the data phase into a register of the request
side, and the write leaves at least one edge later. A master that is reset
with hresetn may change ahb_hwdata as soon as it falls, and a fall before
the edge that took the data reaches the request side in time to hold the
write back. Section 6 of the interface specification gives the outcomes.

The DSP control takes the spine's copy of the DSP reset, which falls at the
tenth clk_dsp edge after rst_dsp_n falls. The host toggles a read request
two hclk cycles after the address phase of its access begins, and a write
request three. The DSP control takes the request three clk_dsp edges after
the edge that samples the toggle. It answers a write of CTRL, THRESHOLD or
STATUS_CLEAR at that edge and a read one edge later, so such a write is
still answered OKAY when its toggle is sampled by the seventh edge after
the fall, that is when its address phase begins up to
7 x 0.941 - 6 = 0.59 ns after the fall, and a read up to
6 x 0.941 - 4 = 1.65 ns. A late arrival of rst_dsp_n, bounded to one
clk_dsp period, adds at most 0.94 ns, so the window stays below two hclk
cycles.

After a DSP reset, the spine's copy releases the DSP control at the
eleventh clk_dsp edge after rst_dsp_n rises, or the twelfth if the
synchronizer's first stage resolves late, and dsp_in_reset falls 16 edges
later. The host sees that fall at the second or third hclk edge after it
and toggles the re-send at the next one. The DSP control samples the toggle
at the first or second clk_dsp edge after it, takes it three edges later,
and the configuration chain brings it to the splitter in nine more. The
re-sent set therefore takes effect at most 4 hclk cycles and 42 clk_dsp
cycles after rst_dsp_n rises. After a host reset alone, the host interface
leaves reset at the tenth hclk edge after hresetn is released and toggles
the re-send at the eleventh, so the set takes effect at most 11 hclk cycles
and 14 clk_dsp cycles after that release.

9.4 Clock trees
---------------

Each engine has its own tree from its clk_dsp pin. The clock gates of the
memories hang near the tree's root, so the SRAMs are clocked about 140 ps
before the engine's flops at the slow corner (163 to 176 ps against a mean
of 310 ps after the tree in run 14), which meets the SRAMs' 50 ps input hold
against the registers that drive them. The engine's slow view gives an
insertion of 266 ps from the pin to its flops (run 14).

At the top, clk_dsp enters at the middle of the south edge and runs east and
west along the spine as a trunk with a buffer every 60 um. The flops of
each region (west, the eight spine stages, east) hang on the nearest trunk
buffer through a tap buffer with a tree of their own. The east region,
which holds about three quarters of the flops, has four taps, one for each
quarter of its pins, and its 88 clock gates a fifth, so that the gated
flops, two tree levels below their gate, arrive with the others. The west
region, 10 um wide and the die's height tall, has a tap for each half. A
region that is reached early gets delay buffers ahead of its tap, so that
its mean arrival, counted at the flops behind a clock gate, lies within
half a buffer delay of the mean arrival of all the top's flops. Each
engine's pin is fed through a tap buffer from the clock path of the spine
stage that faces it (the region with the most registers on the engine's
paths), at the net within 100 um of the pin whose arrival is nearest the
top flops' mean arrival less the insertion in the engine's slow view, so
that the engines' flops are clocked with the top's and share as much clock
path with their spine stage as the arrival allows. The engines at the ends
of the row are reached later than that, since the trunk gets there at
about 320 ps at SS. hclk has its own tree in the east region. The tree builder alone, over the 7:1 die, spread the
top's flops from 586 to 901 ps. Any net of the builder's wider than 80 um
(half-perimeter of its sinks and driver) is cut at its sinks' median x and
given a twin buffer fed from the same net, since each spine region's last
leaf had gathered its scattered flops over up to 118 um and their clock
slew at TT exceeded 60 ps (the run of 35f81c5). The placement estimate
reads a routed leaf's slew far too low (29 ps at SS for a pin that read
65.9 ps at SS and 60.9 ps at TT routed, in run 37), so the ECO gives every
leaf whose slowest pin exceeds 60 ps at SS on the routed parasitics a twin
driver for the half of its sinks farthest from the driver.

The 5% derates time a setup check's launch clock late and its capture clock
early. Clock reconvergence pessimism removal gives back the derate on the
clock path up to the last pin that the two clocks share, so the derates
cost only on the non-common part after that pin. On every class of boundary
path at the top, this cost may not exceed the setup uncertainty of 28 ps at
SS. A boundary path joins registers of different regions (the west region,
a spine stage, an engine, the east region, the hclk domain), or a port to
its registers, whose delay counts from the reference register nearest the
mean arrival. Paths within one region are not boundary paths.

The cost is taken as OpenSTA times the path: the launch clock's late
arrival less its nominal one, plus the capture clock's nominal arrival less
its early one, less the spread between late and early arrival at the last
common pin. At SS the early and late arrivals on the top's tree lie about
13% of the nominal arrival apart rather than 10%. OpenSTA credits no common
path to a port delay with a reference register, so on port paths the whole
insertion of both registers counts.

An engine's own tree lies behind its clock pin, in the arcs of its Liberty
view, where neither the top's derates nor its reconvergence removal reach.
It shares nothing with the top's registers, so the insertion that the view
gives (266 ps at SS in run 26) counts as non-common clock path on the
engine's side, and 5% of it as cost. The engine's mean insertion is limited
to 280 ps, whose 5% is half of the budget. Between an engine and its spine
stage, whose registers arrive with the engine's flops, the cost is
therefore at least 10% of the engine's insertion.

A limit of 280 ps on the top's mean insertion stood for this budget until
run 26. It assumed that the two clock paths of a boundary path share
nothing, which holds for port paths only.

10 Test
=======

The design is fully scanned. Flip-flops are mapped to cells with a scan twin
(SDFHx*), swapped and stitched by the project's scan script in order of
placement. Each chain holds flops of one clock domain only, at most 1,500 of
them, and no chain ends on the first stage of a synchronizer. At the top,
each chain walks the flops of one clock net (a clock gate's output or the
root) before the next, because a shift step between two gated branches
needs hold buffers. A chain's first and last flops are registers on port
paths, which must lie within 5% of the period of the mean clock arrival, so
once the top's tree is built a chain whose end lies more than 30 ps from it
is rotated to begin and end on a neighbouring pair of its flops within 15 ps
of it. A rotation may add at most 400 um of wire. A chain whose pairs all
add more stays as it is where its ends lie within 5% of the period at SS and
FF, and the clock stage stops otherwise. The top's clock stage writes the
chains as they then stand (scan_chains_clock.rpt), and the top's scan shift
simulation reads that.

================ ========= ======== ==========================================
Level            Domain    Chains   Ports
================ ========= ======== ==========================================
cfr_engine       clk_dsp   4        engine scan_in[3:0], scan_out[3:0]
cfr_top, engines clk_dsp   32       scan_in[31:0] (chain 4e+c of engine e)
cfr_top own      clk_dsp   15       scan_in[46:32]
cfr_top own      hclk      1        scan_in[47]
================ ========= ======== ==========================================

Clock gates are ICG cells behind cfr_clock_gate, whose test enable is
test_mode. In mode shift, scan_en = 1 and test_mode = 1, and both clocks run
at 10 ns.

11 Floorplan
============

The die is a row of eight engines over a spine, with a west region for the
input stage and splitter and an east region for the stitcher, output stage
and host interface. The plan's sizes assumed 26,000 cells an engine, and
the engine synthesizes to about 44,000 (section 12), so the outlines below
are derived from the measured netlists.

An engine's core must hold its scan-inserted cells and macros (1,580 um2) at
52% start utilization. The first netlist held 5,750 um2 of cells, which takes
14,096 um2. Growing the width alone would stretch the die to about 10:1, so
the height grows too and the die stays near 7:1. With an engine height of 129
um and two rows of margin, the core takes the nearest whole number of rows,
474 (127.98 um), and is 110.0 um wide, 14,077.5 um2. The netlist of run 39
holds 5,797 um2 of cells, so the start is 52.4%, within the half point
that the project's floorplan check allows. The engines stand on the spine at y = 15
um, and the top keeps a 1 um margin above them, so the die is 16 um higher
than an engine. The spine was 10 um high in run 14, where the top's global
routing ended with 7,370 overflows, all on horizontal layers inside the spine.
It carries the forward, return and configuration chains with their spine
stages, the clock trunk and the reset copies, and with 15 um the placed top of
run 15 routed globally without overflow. Up to the RTL freeze the east
region was sized from the area of its own cells at 60% utilization over the
die's height. Since the freeze the outline is fixed at 992.468 x 145 um
(143,908 um2, under the locked 144,000 um2), and the east region takes the
79.0 um that the row of engines leaves, which holds its 6,774 um2 of cells
at 59.6%. The floorplan stops if its units would exceed 60% or the region
would be narrower than 48 um, and the floorplan check holds the outline,
the engines' places and the channels to the numbers of this section.

The sizes of both revisions are listed below. Revision B takes 7% of the
height off the north edge, rounded down to the 0.27 um row grid, and every
engine loses the same height. The spine and the margin keep theirs, so an
engine loses 8.0% of its height and starts at 57.0% rather than the 56% that
the requirements expect. The 15 um spine accounts for 0.3 points of that.
The east region keeps revision A's width, so its cells start at 64.2% of
its area in revision B against 59.6% in revision A, and revision B's
floorplan stops above 65% rather than 60%. Revision B reads revision A's
synthesized netlists and takes its pins from revision A's floorplans: the
west, east and south pins keep their coordinates, the north pins move down
by 10.27 um in the same order and at the same x, and an engine's pins keep
theirs relative to its origin. scripts/check_pins.py compares the pins of
both revisions at both levels and fails on any other difference.

================== ======================= =======================
Item               Revision A              Revision B
================== ======================= =======================
Die height         145 um                  134.73 um
Die width          992.468 um              as revision A
Engine outline     111.1 x 129 um          111.1 x 118.73 um
Engine start util. 52.4%                   57.0%
West region width  10 um                   10 um
East region width  79.0 um                 as revision A
Spine height       15 um                   15 um
Channels           2.084 um, no rows       2.084 um, no rows
================== ======================= =======================

The engines are placed on the 0.144 um grid that their M3 and M5 pin tracks
share, so the row starts at 10.08 um and steps by 113.184 um, and each
channel is 2.084 um wide. The channels hold no rows, because the taps' halo
removes them. With the netlist of run 14 and a 140 um die the east region
was 88.0 um wide and the die 1,001.47 um. At 145 um, with the netlist of
run 16, it is 84.0 um wide and the die 997.47 x 145 um (6.9:1); with the
top mapped by &nf (run 26, efba6b7) it is 79.0 um wide and the die
992.47 x 145 um (6.8:1). The first stitcher had made the east region
152.1 um wide (run 04).

Inside an engine the two block buffers face each other across a central
datapath column, the west one mirrored so that both pin edges face the
centre. The pulse stores sit above the buffers beside the generators. The
engine's 282 signal pins fill a 42 um span at the centre of the south edge,
on M3 and M5.

Pins:

================== ============ =========================================
Interface          Edge         Place
================== ============ =========================================
s_axis_*           west         below 80 um
m_axis_*           east         below 80 um
peak_*             north        above the east region
ahb_*, hclk,       south        below the east region
hresetn
clk_dsp, rst_dsp_n south        middle of the die
scan_*, test_mode  south        under the engines
================== ============ =========================================

The stream pins end below 78 um, under the 80 um bound, so that revision B
keeps them at the same coordinates. Engines route on M1 to M6, the top on M1 to M7 in its own
regions and on M7 over the engines. M8 and M9 carry power.

12 Size
=======

The plan counts 26,000 cells an engine and 17,000 of the top's own, about
225,000 placed cells in all with the 32 SRAMs. The sign-off size check holds
each level's synthesized cells, buffers and ties aside, to 1.5 times its
plan, which gives 39,000 for an engine and 25,500 for the top. Every level
misses both the plan and the check's bar, and the size items stand open.
The counts of run 39 (commit 90731f1) are listed below. The synthesized
counts leave out buffers and ties, with the full count in parentheses.
Revision B lays out revision A's netlists, so only its placed counts
differ.

========================= ========= ========= ================= =========== ===========
Level                     Plan      Size bar  Synthesized       Placed, A   Placed, B
========================= ========= ========= ================= =========== ===========
cfr_engine                26,000    39,000    43,326 (44,676)   45,062      45,037
cfr_top, own cells        17,000    25,500    41,849 (44,134)   45,322      45,356
Whole design              225,000                               405,818     405,652
========================= ========= ========= ================= =========== ===========

The whole design is eight engines and the top's own cells. It holds 80.3 to 80.4%
more placed cells than the plan in either revision.

The engine's largest units are the scale unit (13,582 cells), the two pulse
generators (7,797 and 7,702), the peak detector (6,296) and the delay line
(5,125), 40,502 cells together in the synthesis of runs 37 to 39. The arithmetic is
mapped for delay at 941 ps, which keeps the engine's worst setup slack
positive at placement. The stitcher holds 34,077 of the top's cells, more
than the top's whole plan. No logic is removed to reach a size.

G stays at 2. G = 2 misses 225,000 placed cells by more than 15%, but so
does G = 1. Without one pulse generator (about 7,700 cells) an engine
synthesizes to about 37,000 cells, so eight engines come to about 296,000,
32% above 225,000, before the top is counted. Only G = 2 gives the 32 SRAMs.

Only G <= 2 is supported. The stitcher's head lane takes 32 x 2G cycles for
the right records of an edge, 128 at G = 2 against the 128 words of a
block, and 192 at G = 3, which would miss the head of the next block.
cfr_stitcher stops elaboration for a larger G.

13 Power
========

Each engine has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top's own regions have M1 and M2 rails and M5 and M6 straps too.
Below each engine's row of south pins the spine's M5 straps stop 2 um short
of the engine, so that the pins can be reached, and the spine's rows in
that strip are cut, so that no cell sits on rails that only the straps in
the channels, 123 um apart, feed: in run 25 those rows dropped 34 mV (VDD
4.86%, VSS 5.00%), every other row at most 16.5 mV. The top adds straps on M7,
M8 and M9 over the whole die, and is fed at
points on the M9 straps under 16 um bump pads at a pitch of 50 um for each
rail. M8 pairs step 19.2 um from y = 3.7 um up to 141.7 um, and M9 pairs
stand mirrored about every pad column, so that each pad covers two straps
of its rail. With one M9 strap a pad and M8 at 20 um pitch, whose last pair
ended at 127.3 um, the east region's rows above 130 um hung from M7 alone
and dropped up to 19.6 mV on VDD in run 26 (2.8%). With the cut rows and
this grid, run 28's top dropped at most 13.1 mV on VDD (1.87%) and 11.1 mV
on VSS (1.58%), in the east region's north rows, with the engines' own
power included; the release run, run 33, gave the same figures. Revision
B's top dropped at most 13.2 mV on VDD (1.89%) and 11.4 mV on VSS (1.62%)
in run 33, in the same rows. The static IR-drop limit of 3% per rail is shared as 0.5% in the engine
(fed over all its M6 pins) and 2.5% at the top. The SRAMs count 2.5 mW for
each 256x64 and 0.6 mW for each 64x28, beside their Liberty clock energy of
1.345 pJ per edge, which the wrapper's clock gate limits to accessed cycles.

The bump array is modelled by scripts/feed_points.py, which reads the top's
grid and writes the feed points into signoff/cfr_top.power.toml: pads in
columns 25 um apart from x = 25 um, with the rails alternating along each
row and up each column, and two rows 50 um apart about the die's middle,
at y = 47.5 um and 97.5 um in revision A. Each pad feeds both M9 straps
of its rail under it at three points 6 um apart. The bumps belong to the chip, so
revision B keeps the rows at the same coordinates, 5.135 um further from its
shorter die's middle.
make signoff fails if the committed file no longer matches the grid.

14 RTL freeze
=============

The candidate for the RTL freeze is the RTL of commit bd2f8a8. It differs
from the first candidate, 0e1e547, only in the tag pipe, which now decodes
the edge regions a stage early, because the top's setup paths of run 14 all
ran through that decode into the stitcher. The engine's RTL is unchanged
since 0e1e547, so the engine signed off in run 14 stands, and the tops of
runs 16 and 17 are built from the RTL of bd2f8a8. The measured die outline
was 997.47 x 145 um (runs 16 to 25) and is 992.47 x 145 um since the
top's mapping of efba6b7 (run 26), with the 15 um spine of section 11. From here an RTL change needs
a reason from a report, a review or a failing test, and the run or test is
named in its commit message and in runs/.
