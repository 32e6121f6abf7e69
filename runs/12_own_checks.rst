============================
Run 12: the project's checks
============================

The project's own checks were run by hand on databases and netlists of
the runs named below, each once on its real input and once on a bad one.
None of them is in CI yet.

1 Four-state reset simulation
=============================

``make xcheck`` (scripts/xcheck.py, commit 776aacf) on the synthesized top
and engine netlists of commit 0e1e547's sources, in Icarus Verilog 13 with
four states and no random start. Both resets are held for 40 clk_dsp
cycles, hresetn is released first, and 2,000 idle cycles follow. It took
4 min 7 s.

================ ================== ================== ===========
Output           In reset           After release      Final value
================ ================== ================== ===========
m_axis_tvalid    26 samples, no X   2,002, no X        0
m_axis_tlast     26 samples, no X   2,002, no X        0
peak_valid       26 samples, no X   2,002, no X        0
ahb_hreadyout    12 samples, no X   943, no X          1
ahb_hresp        12 samples, no X   943, no X          0
================ ================== ================== ===========

A copy of the top netlist whose ``u_host/access_valid`` register had its
reset tied off gave ``XCHECK FAIL: 1874 failed samples``. A missing reset
inside an engine does not reach the outputs while the inputs are idle
(engine 3's ``rst_sync_n`` tied high still passed), so this check cannot
see it. Each reset alone, traffic and test_mode are not covered.

2 Vt mix
========

``scripts/check_vt.py`` (commit ffa7f11), limit SLVT at most 32% of cells,
taps, fillers and macros left out.

================================ ========= ======= ===== =====
Database                         Cells     LVT     RVT   SLVT
================================ ========= ======= ===== =====
engine placed (run 07)           44,644    100.0%  7     0.0%
engine clocked (flow of run 09)  47,276    99.7%   7     0.2%
engine routed (run 09)           47,561    99.1%   7     0.9%
================================ ========= ======= ===== =====

A planted swap of 18,909 cells to SLVT read 40.2% and was caught.

3 Clock insertion and skew
==========================

``scripts/check_clocks.tcl`` (commit ffa7f11) on the engine clocked by the
flow of run 09, placement parasitics, arrivals midway between early and
late. The skew limit, 10% of the period, and the insertion limit, a mean
of 280 ps, are the project's own, because the specification sets none.
The skew at the port registers is sign-off's own check and is not
repeated.

======== ============================== ============ ==========
Corner   Insertion min / mean / max     Skew         Result
======== ============================== ============ ==========
slow     272.9 / 289.8 / 305.6 ps       32.7 ps      insertion
                                                     over 280
fast     158.1 / 169.1 / 185.2 ps       27.1 ps      pass
======== ============================== ============ ==========

The slow corner's mean insertion stands in signoff/pending. On the placed
database the check reported ``FAIL tree/built no built tree``, as it
should.

4 Scan shift
============

``make scan-engine`` (scripts/scan_shift.py, commit 11c7c90) on the placed
engine of run 07's sources: the netlist without taps and fillers, cells
from their Liberty views, Verilator, scan_en and test_mode high. Each chain
shifts alternating bits, a walking one and a walking zero, 4,182 bits
compared per chain, in 88 s.

======= ======= ======
Chain   Flops   Result
======= ======= ======
0       1,373   pass
1       1,373   pass
2       1,373   pass
3       1,374   pass
======= ======= ======

A netlist with one scan input cut failed on chain 2 with 2,091 bits
differing, and one with a stage skipped failed with 2,782. The expected
lengths come from the flow's chain report, not from tracing the netlist,
and Verilator reads an undriven pin as 0, not X. The top's build (1,534 s
in Verilator) has not finished a run yet; it stands in signoff/pending.
