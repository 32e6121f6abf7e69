====================================================================
Run 23: long tree nets split and chain ends rotated (probe, tree only)
====================================================================

A probe, not a make run: the top's tree stage of commit 5dd71e1 up to the
point where the SDC is read again on the built tree (flow/cfr_top/clock.tcl,
without the timing repair that follows it in flow/lib/clock.tcl), run by
hand with four threads on a copy of run 20's placed top (place.odb,
scan_chains.rpt and synth.v of 35f81c5) and run 20's engine views, in a
scratch folder. Arrivals are the slow corner's on placement parasitics.

Long nets of the tree (limit 80 um, half-perimeter of the sinks and the
driver)::

   nets split                    10   (round 1; none wider than 80 um after it)
   of them, each spine region's last leaf (8 sinks, 105 to 118 um): cut 4 + 4
   u_spine_2/idle_out_reg        +24.7 ps from the mean   (+70.3 ps on run 20's
                                                            tree-stage database)

Scan chain ends, off the mean clk_dsp arrival of the top's flops (637.8 ps)::

   scan_in[33]   -12.6 and +46.3 ps  ->  rotated: -14.5 and -14.4 ps, 346 um of wire
   scan_in[34]   +24.7 and  +9.4 ps      (run 20's final: +72.6 and +61.3 ps at SS)
   scan_in[39]    -2.0 and +26.8 ps      (the widest of the rest)
   others        within 25 ps
   hclk chain     +1.0 and  +0.5 ps off hclk's mean

The same arrivals read on run 20's own tree-stage database (clock.odb of
35f81c5) put u_spine_2/idle_out_reg 70.3 ps after the mean, against 72.6 ps
that sign-off measured on run 20's routed top, so the tree stage's estimate
served to choose chain ends there. The clock slew at the typical corner and
the port skew after routing are not measured by this probe; they come from
the next run from make.
