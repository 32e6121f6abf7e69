==================================
Run 10: continuous integration
==================================

``.ci/run`` on a fresh clone, with an empty HOME, as CI runs it
(``make -j4 --output-sync=target ci``). It passed on commit 1df9c51 in
11 min 6 s of wall time (67 min of processor time), and again on commit
776aacf in 11 min 39 s, where the top's mutants were 30 of 30, and on
commit edcedd0 in 9 min 40 s. The table gives 1df9c51's figures. The sign-off command found no
locked limits to compare beside the clone, so its lock check stood as N/A
there; it passes in the working checkout.

1 Result
========

================================ =================== ===================
Check                            cfr_engine          cfr_top
================================ =================== ===================
design                           14 of 14            14 of 14
bench                            15 of 15            16 of 16
coverage                         not in CI           100% lines,
                                                     99.32% branches
mutants, all (bar 85%)           26 of 30, 86.7%     29 of 30, 96.7%
mutants, control (bar 70%)       19 of 20, 95%       20 of 20, 100%
early sign-off                   placed database     synthesized netlist
                                 PARTIAL, no fault   PARTIAL, no fault
floorplan and scan check         28 of 28, planted   not in CI
                                 fault caught
guard                            0 faults
model tests                      35 passed           cases equal the model
================================ =================== ===================

The two branches that no run reaches are the accumulator's 17-bit clip in
``cfr_stitch_accumulate.sv:29`` and the test-mode bypass in
``cfr_reset_sync.sv:22``, which mode func never takes.

2 Surviving mutants
===================

Each engine survivor below was examined by reasoning. The same mutations,
drawn under other numbers in an earlier mutant run on the RTL before
commit 08b56fd, were also simulated against the original netlist over
long random runs, without a difference at any port. None of them changes
a port in any run that the top can drive, so no test can kill it.

======= ================================= ==============================================
Level   Mutant                            Why no input reaches it
======= ================================= ==============================================
engine  13, 30: cfr_scale.sv:74 and :152, The threshold travels 4 or 8 stages fewer.
        threshold pipeline index          Two claims with different thresholds would have
                                          to come within 8 cycles, but one engine's
                                          blocks are 1,024 words apart and a block has one
                                          threshold.
engine  27: cfr_pass_sequencer.sv:125,    The second pass's detection starts 32 cycles
        pass boundary constant            off, on samples outside the core, where no peak
                                          qualifies.
engine  17: cfr_capture.sv:145, capture   Writes after a window ends land only in the
        gate stuck at 1                   buffer that holds no block (specification 6.6).
engine  98: cfr_capture.sv:165, late      The flag is cleared at the wrong window start,
        flag cleared on the wrong buffer  but the drain's first strobe rewrites it before
                                          the count slot reads it.
top     28: cfr_stitch_head.sv:127, bit 7 No run loaded a pulse whose tap 33 (bit 35 of
        of the head's tap bus stuck at 1  the packed bus) has bit 7 low together with a
                                          right record that uses tap 33. The pulse run
                                          now does, and catches it (commit ffa7f11,
                                          30 of 30 in a mutant run of its own).
======= ================================= ==============================================

Survivors 17 and 98 point at per-buffer state that holds the same value in
both buffers since only one buffer is in use at a time. Removing it would
change the engine's architecture, so it is left for a review.
