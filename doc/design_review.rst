===============================
Arucast-CFR design review table
===============================

1 Findings of the first review
==============================

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. Each finding below has the case that fails,
its severity, the change made and the test or run that covers it. Runs are
the testbench runs (``+test=NAME``) and the implementation runs recorded in
runs/.

==== ======== ========================================== ========================================== ==========================
ID   Severity Failing case                               Fix                                        Covered by
==== ======== ========================================== ========================================== ==========================
R1   high     With one generator and peaks at 256n-75,   Every peak belongs to the block whose core edges: peaks at every
              256n-40 and 256n-12, engine n-1 leaves the holds it. Engines qualify core peaks only  offset 1..32 on both sides
              third peak, engine n cancels it across the and return edge records, and the stitcher  of an edge, against the
              edge, and the stitcher cancels it again,   adds their cross-edge taps before it       model
              so samples near the edge are cancelled     re-detects (specification 2.3 to 2.5).
              twice.
R2   high     A peak at pass sample 100 has its excess   The delay line is 33 samples plus the      dense: peaks exactly 64
              some 28 cycles later, so a delay line of   detector, scale and generator latencies,   samples apart, all
              32 plus detector and scale latency puts    and a generator is free when the new first cancelled in pass 1
              every pulse 4 samples late, and a          tap follows its last tap, with a second
              generator is busy about 91 cycles, not 64. excess register (specification 6.3, 6.5).
R3   medium   After a threshold change the engines use   The control set travels with each block:   control: changes in
              the new value some eight blocks before the latched at each block's first word,        mid-stream, the model
              stitcher, so an edge is treated with two   used by the engine, returned with the      naming the first block
              thresholds.                                drained words and used by the stitcher     with the new set
                                                         (specification 2.6, 5.2).
R4   medium   Block 0 after reset reads 16 unwritten     Samples before a sequence are zero in the  dsp_reset, and gate-level
              buffer words as its left overlap, giving   engines, the stitcher and the model        simulation from random
              phantom peaks in core samples 0 to 31.     (specification 5.3, 6.1).                  starts (gatesim)
R5   medium   At 92.5% valid the stitcher, stepping per  Detection, tap index and subtraction       edges, with the nominal
              cycle, shifts the rest of a pulse at each  follow valid words, and the stitcher's     valid pattern
              idle cycle and loses taps 0 to 2 after     window is sized from the input contract
              three idle cycles.                         (specification 4.2, 7).
R6   high     A pulse write 20 ns after disabling meets  A pulse write is accepted only while the   pulse: ERROR just after
              five engines still in their passes and a   datapath is idle, else it gets ERROR       disabling, OKAY after
              stitcher in mid-pulse.                     (interface 4, 7; specification 5.4).       IDLE, new pulse used
R7   high     After a DSP reset alone the host still     After either reset the host re-sends its   dsp_reset, host_reset,
              reads ENABLE = 1 while the DSP side has    registers once both domains are out of     both_resets, each with an
              its defaults; a short DSP reset can be     reset, and DSP accesses wait for it; the   access in the first cycle
              missed by the host.                        DSP reset state is stretched to 3 hclk     after the reset ends
                                                         cycles (interface 6).
R8   medium   An idle run of 100 cycles inside a window  The drain always wins the buffer port, and contract: valid pattern
              leaves the passes writing when the drain   a block whose passes have not ended at its and latency exact,
              needs the port, so drained words are wrong first drain strobe is abandoned with a     BLOCK_LATE set
              and the valid pattern breaks.              sticky status bit (specification 6.4).
R9   high     An east region of 31 um starts the         The east region is sized from its own      top floorplan report
              stitcher at 72 to 83% utilization.         cells at 60% and is at least 48 um wide    (run 08): east region
                                                         (specification 11).                        width and utilization
R10  medium   The SRAM clock energy and the per-macro    Each SRAM clock is gated by its chip       signoff ir and power at
              figures add about 91 mW with ungated       enable, the top is fed at points under     both levels
              clocks, and one feed point per bump drops  16 um pads at 50 um pitch, and the 3% is
              3.0 to 3.6% at the top.                    shared 0.5% (engine) and 2.5% (top)
                                                         (specification 8, 13).
R11  medium   A 93 x 105 um engine starts at 53.5% and   The engine outline is derived from the     floorplan check in CI:
              revision B at 57.9%, and revision B's      measured netlist, 111.1 x 129 um at 52.2%, start utilization 52%
              height reached into the removed strip.     revision B 119.14 um high at 56.4% on a    within 0.5 point (run 07)
                                                         die 0.93 of the height rounded down to the
                                                         row grid (specification 11).
R12  medium   G = 1 or 3 gives 24 or 40 SRAMs, and the   Cells are counted as placed, and G = 2     cell counts at synthesis
              size rule compared synthesized cells with  stays unless it misses 225,000 placed      and placement in runs/
              a placed size.                             cells by more than 15% and another value
                                                         does not.
R13  none     Locking the planned 26,000 and 17,000      Adopted. The lock holds the plan, and the  size check at sign-off,
              cells was proposed as the size target.     size check holds each level's synthesized  open at every level
                                                         cells to 1.5 times it. Every level misses  (signoff/pending)
                                                         it (specification 12).
==== ======== ========================================== ========================================== ==========================

2 Cases of the second review
============================

A second reading of the plan and the requirements gave the cases below. Each
was checked against the design as specified here.

==== ======== ========================================== ========================================== ==========================
ID   Severity Failing case                               Fix                                        Covered by
==== ======== ========================================== ========================================== ==========================
S1   high     Two control writes within one latency,     The control set travels with each block,   control: two writes within
              with one "next" slot in the stitcher and a so no unit holds a next set and no epoch   one latency
              one-bit epoch, leave engines and stitcher  can wrap (specification 2.6, 5.2).
              on different sets, or on the old set
              indefinitely.
S2   high     One correction lane needs up to 188 tap    Records move to drain words 0 to 8 of      edges, dense; the review
              cycles per block against 128 word times,   each block, and each side has one          of the reworked stitcher
              so taps at block edges are lost.           iterative lane that sweeps all 2G records  (section 3)
                                                         in a fixed 128 cycles, whatever their
                                                         count, before its samples are read
                                                         (specification 3.3, 4.3, 7.1).
S3   medium   An input pause of about 836 cycles in a    Capture moves to the other buffer when it  long_pause, and the
              block makes its capture meet its own       would meet the drain, and the drain reads  engine's own pause runs
              drain; the drain wins and 64 words leave   each word where it lies. The drain delay
              wrong.                                     drops to 874 cycles, so every drain of a
                                                         block ends before the next window starts
                                                         (specification 4.1, 6.6).
S4   medium   An AHB write in the first cycle after      The response registers are reset by        host_reset, both_resets:
              hresetn is accepted by the bus but missed  hresetn itself, and the data phase waits   access in the first or
              by address-phase registers still held in   until the host interface is out of reset   second cycle after release
              reset.                                     (interface 6.1).
S5   medium   A host reset clears the held address and   The held registers have no reset and       host_reset: writes cut by
              data while the DSP side captures them.     change only while both sides of the        a host reset in their
                                                         handshake are idle, and the request side   first data-phase cycle
                                                         takes hresetn only through the retiming    (op 08); resets-final on
                                                         stage. A write leaves only with data       the final netlists
                                                         taken at an earlier edge (specification
                                                         9.2, 9.3).
S6   medium   With the stream stopped in mid-block, no   A pause of L cycles starts a new sequence  pulse: stream stopped,
              block start latches the disable, so IDLE   with the pending set, and IDLE needs only  disable, IDLE, pulse load
              never rises and the pulse can't be loaded. a disabled pending set and no enabled
                                                         word within L cycles (specification 5.3,
                                                         5.4).
==== ======== ========================================== ========================================== ==========================

3 Review of the reworked stitcher
=================================

The stitcher was reworked to one correction lane per side, an iterative
excess unit and record slots from drain word 0, which changed the
architecture. The change was reviewed in the same way, from the
requirements, the plan and the specification, with cases worked through
cycle by cycle and checked in simulation. The review found no high-severity
fault, and confirmed the record timing (78 and 163 cycles of slack for the
right and left records under the contract), the head lane's last push 4
cycles before its read at full rate and 16 at 29 words in 32, and the tail
lane's 15 cycles of margin.

==== ======== ========================================== ========================================== ==========================
ID   Severity Failing case                               Fix                                        Covered by
==== ======== ========================================== ========================================== ==========================
C1   medium   A PULSE read shares the stitcher's product The interface specification states the     workload: PULSE reads
              pair and can wait up to 97 clk_dsp cycles, wait, 5 to 54 hclk cycles, and the         during traffic
              about 51 hclk cycles, which the interface  outcome when a read meets the pair in use
              specification did not state.               (interface 4, 7).
C2   low      The rule that a new window takes the older Every window starts with both buffers      a simulation assertion in
              buffer when both are held can never apply: empty (881 words against D = 874), so the  the engine, seen to fire
              block b leaves its buffer at least 7       choice logic was removed                   with D = 881
              cycles before window b+8 starts. Its logic (specification 6.6).
              was dead and its mutants unkillable.
C3   low      G = 3 would need 192 head-lane cycles      cfr_stitcher stops elaboration for G > 2   elaboration with G = 3
              within 128 word times, and nothing stopped (specification 12).                        fails
              it from being built.
==== ======== ========================================== ========================================== ==========================

4 Review of the 15 um spine
===========================

The top's spine grew from 10 um to 15 um and the die from 140 um to 145 um,
after the top's global routing overflowed inside the spine in run 14. The
change was reviewed from the requirements, the plan and the specification
alone, with every figure of the floorplan, revision B, the pins and the feed
points recomputed. The review found no high-severity fault. It confirmed the
revision B height of 134.73 um on the row grid, the 118.73 um engines, the
2.084 um channels, the pins' distance from revision B's north edge and the
50 um pitch of each rail's bumps. Revision B's engines start 1.1 points above
the requirements' 56% (section 11 of the specification), because the spine
and the margin keep their height. The review did not check the M9 strap
positions under the pads or the spine's track supply, which runs 15 and 16
measure.

==== ======== ========================================== ========================================== ==========================
ID   Severity Failing case                               Fix                                        Covered by
==== ======== ========================================== ========================================== ==========================
S1   medium   Section 11 derived 52.5% and 57.1% from    The cell area is that of the first         run 14 engine floorplan
              5,750 um2 of engine cells, which give      netlist. Section 11 now gives run 14's     report
              52.2% and 56.7%.                           5,794 um2, from which 52.5% and 57.1%
                                                         follow.
S2   medium   The revision A engine core of 14,048 um2   Stated in section 11 as half a point above run 14 engine floorplan
              is 48 um2 below the 14,096 um2 that 52%    the requirement. The engine is signed off  report
              needs, and the section did not say that it at 129 um, so no rows were added.
              starts above 52%.
S3   medium   The east region is sized over the die      Section 11 gives the measured 84.0 um and  run 16 top floorplan
              height, so at 145 um it is 85.0 um wide    a die of 997.47 x 145 um, and the east     report
              and the die 998.43 um, not the 1,001.47 um region's 64.6% in revision B.
              stated.
S4   medium   The integration notes still gave 1,001.47  Integration notes section 4 gives both     none (document)
              x 140 um, so an integrator reserving it is outlines.
              5 um short, and gave no revision B
              outline.
S5   low      Section 11 gave 7.2:1, which is 6.9:1 at   Corrected with the run that measured it.   run 16 top floorplan
              145 um.                                                                               report
S6   low      Section 14 gave 140 um as the measured     Section 14 names the outline of the run    none (document)
              outline, while section 11 gave 145 um.     that implemented the candidate.
S7   low      The feed rows sit about the die's middle,  Section 13 keeps the rows at y = 47.5 and  feed-points in make
              so revision B would move them 5.135 um     97.5 um in both revisions. The revision B  signoff (revision A)
              although the chip's bumps stay.            feed file is still to be written.
S8   low      The stream pin bound was given as 78 um in 80 um is the bound, and the pins are       top floorplan check, side
              the table and 80 um in the text.           placed below 78 um.                        pins
S9   low      Section 11 quoted 44,120 engine cells from Section 11 now says about 44,000.          none (document)
              section 12, which lists 43,999 and 44,644.
S10  low      No y origin was given for the engines, nor Section 11 places the engines at y = 15 um top floorplan check,
              which edge holds the 1 um margin.          with the margin on the north edge.         engine row
==== ======== ========================================== ========================================== ==========================
