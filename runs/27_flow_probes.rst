=====================================================================
Run 27: probes of the fixes for run 25's ECO, slew and IR misses
=====================================================================

Three probes, each by hand in a scratch folder with four OpenROAD
threads (the session script of their commits set four), of the fixes
committed in 63db873. None is a make run; each fix is judged by sign-off
only when both levels are rebuilt from make.

ECO stage on run 25's routed top
--------------------------------

A worktree of c5f7015 with flow/lib/eco_route.tcl and flow/lib/eco.sh of
63db873, its build folder a copy of run 25's (the engine's folder and the
top's stages up to routing), and the stage's command from the Makefile::

   sh flow/lib/eco.sh openroad -threads 4 -no_init -exit flow/lib/eco_route.tcl

The first session did what run 25's ECO stage did: 209 hold endpoints,
225 hold buffers, 447 nets to route again, DRT-1231 on
u_stitcher/u_pulse.g_tap[53].value[17]_reg/SE at 20% of the first pass.
It destroyed that register's nets' wires, saved eco_retry.odb and its
state, and exited with code 3; eco.sh started a new session on it, which
routed and then extracted, timed and saved the stage's results (exit 0).
Both stage times include a second pin access of about 22 minutes, and
the probe shared the machine with run 26's routing.

================================== ================= =================
Markers after each pass            Run 25 (same      Probe (new
                                   session)          session)
================================== ================= =================
First pass                         18,407            432
Second pass                        3,210             43
Later passes                       2,265, 122, 30,   12, 1, 1, 0
                                   27, then 26 in
                                   each of 43 more
Router markers at the end          26                0
Setup WNS, slow (flow's timing)    +37.0 ps          +35.3 ps
Hold WNS, fast (flow's timing)     -4.4 ps           +1.7 ps
Stage run time                     8,078 s           5,654 s
================================== ================= =================

An earlier form of the fix, which started the new session from inside the
first one (Tcl exec), kept the first session's 10 GB while the second one
loaded; together with the other work on the machine, the machine's
out-of-memory killer stopped it and run 26's routing (26_top_nf.rst). In
63db873 the first session exits before the next one starts.

test_mode repair on run 25's placement
--------------------------------------

run 25's place.odb, with the session of c5f7015 and its environment for
the top, through this script::

   source flow/lib/session.tcl
   source $flow_dir/lib/layout.tcl
   set ::clock_tree_built 0
   flow_open build/flow/cfr_top/place.odb
   flow_dont_use
   estimate_parasitics -placement
   foreach port $level_static_inputs { unset_case_analysis [get_ports $port] }
   report_check_types -max_slew -violators -format end > before.rpt
   repair_design
   report_check_types -max_slew -violators -format end > after.rpt

Before repair_design,
``report_check_types -max_slew -violators`` listed 109 pins over the
320 ps limit, the count that sign-off found on run 25's final top: the 102
clock gates' SE pins, worst 4.43 ns, the reset synchronizers' bypass gates
and the pins after them. repair_design inserted 10 buffers in one net,
and the same report then listed no pin.

Floorplan and placement with the cut rows
-----------------------------------------

flow/lib/floorplan.tcl and flow/lib/place.tcl of 63db873 on run 26's
synthesized top (efba6b7) and run 25's engine views, by hand. The taps'
halo cut the spine's rows from 12.96 um to the engines (1,619,818 sites
against 1,753,954 in run 26); 65 M5 straps were trimmed (129 before, as
pdngen left no stack in the cut rows). Placement: 45,165 cells, setup WNS
-39.4 ps and TNS -288 ps with ideal clocks, hold -0.2 ps, the figures of
run 26's placement; each spine region holds 1,393 to 1,406 um2 instead of
1,605 to 1,620 um2, at 9.3 to 10.3% utilization. No cell lies under an
engine between 13 and 15 um (the cells there lie in the east region).

A first form of the IR fix, a placement blockage over each pin zone in
the same strip, failed legalization (DPL-0004: 559 cells not in rows),
and was replaced by the cut rows.
