=====================================================================
Run 30: revision B from make, engine signed off, top through its tree
=====================================================================

Revision B's engine was built by make in run 28's build folder at
a1e8f89, with eight OpenROAD threads, beside revision A's top:
`make build/signoff/cfr_engine_revb/report.json`. It read revision A's
synthesized netlist and took its pins from revision A's floorplan of the
same run::

   pins: 282 pins from build/flow/cfr_engine/floorplan.odb, 0 of them 10.270 um lower on the north edge

The floorplan, placement and tree gave the figures of the probe (run 29)
to the picosecond. The sign-off command passed every check that applies,
29 of them, among them equivalence with revision A's synthesized netlist
and the [frozen] comparison with it.

=============================== ================== ==================
Figure                          cfr_engine         cfr_engine_revb
                                (run 28)           (run 30)
=============================== ================== ==================
Outline                         111.1 x 129 um     111.1 x 118.73 um
die_area_um2 against its goal   14,332 of 14,335   13,191 of 13,204
Start utilization               52.5%              57.1%
Setup WNS at placement          +14.3 ps           +9.6 ps
Setup WNS after the tree        +2.6 ps            -0.3 ps
Setup WNS, sign-off             +30.7 ps           +23.4 ps
Hold WNS, sign-off              +5.0 ps            +5.2 ps
IR drop, VDD / VSS              0.373% / 0.381%    0.373% / 0.381%
Power, TT                       15.54 mW           15.51 mW
Wire length                     174,995 um         169,710 um
Verdict                         SIGNOFF PASS, 28   SIGNOFF PASS, 29
                                checks             checks
=============================== ================== ==================

From sign-off's report of revision B::

   frozen  ports: 0 changes; logic: 0 changes
   equiv   5497 of 5497 registers' next states proved equal to the synthesised netlist
   rtl     128 of 128 outputs proved equal to the RTL
   drc     ran 258 rules; gds/wires and gds/cells clean
   goals   die_area_um2 13191 (at most 13204)

The shorter core routed without overflow at global route and with 0
violations after the ECO's 13 hold buffers. Stage times: placement 370 s,
tree 171 s, routing 1,765 s, ECO 1,184 s. The views were written by make
(handoff-engine-revb), and the LEF and Liberty are committed under
views/cfr_engine_revb with [[rebuilt]] entries.

Revision B's top
----------------

Once the engine's views existed, `make build/flow/cfr_top_revb/clock.odb`
with six threads placed revision B's top on them and built its tree. Its
pins came from revision A's floorplan of run 28, and its budgets hang on
u_stitcher/u_head.u_records.g_record[0].excess_value[28]_reg (clk_dsp) and
u_host/u_dsp_reset_sync/q_reg (hclk), which its tree stage recorded.

=============================== ================== ==================
Top figure                      cfr_top (run 28)   cfr_top_revb
                                                   (run 30)
=============================== ================== ==================
Setup WNS at placement          -22.6 ps           +5.0 ps
East region placed              62.2%              67.0%
Setup WNS after the tree        +4.8 ps            +2.9 ps
Hold WNS at FF after the tree   -0.9 ps            +0.1 ps
Chains rotated                  0                  6, 152 to 301 um
                                                   of new wire each
=============================== ================== ==================

The chain of scan_in[32] had no pair of flops within 15 ps of the mean
and kept its ends, 30.2 ps off at SS at most, within the 47.1 ps that
sign-off allows. Revision B's top was not routed in this session.

Not run: the scan shift, Vt, clock and floorplan checks on revision B's
routed engine, which make signoff runs with revision B's top, and
everything of revision B's top after its tree.
