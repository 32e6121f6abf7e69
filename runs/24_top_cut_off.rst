==========================================================================
Run 24: the tree stage's fixes from make, cut off in detailed routing
==========================================================================

A make run in a worktree of 1900d99, pulled to d4a755e before the top's
tree stage, with THREADS=8, though its stages ran with four OpenROAD
threads (the flow's session script set four over the command line's,
found after run 26). Its build folder began as a copy of
run 20's, so make redid only the stages whose inputs' content had changed
(the engine's ECO script, the top's floorplan, placement and tree stage).
The machine it ran on was stopped during the top's detailed routing, and
its build folder was lost with it; the figures below were read from the
stage logs while it ran. No picture or database of it remains.

Engine::

   placement database      identical to run 20's, so its tree and routing were not redone
   ECO                     18 cells, setup +25.4 ps, hold +5.1 ps (run 20's figures)
   sign-off                SIGNOFF PASS cfr_engine, 27 checks passed;
                           the recorded figures equal run 20's

Top::

   floorplan, placement    54,310 cells, setup -108.7 ps, hold -0.5 ps (run 21's figures);
                           154 TIELO and 83 TIEHI cells, one a load
   tree stage              27 tree nets split (limit 80 um); 2 chains rotated:
                           scan_in[33]  -12.9 / +45.7 ps -> -12.8 / -12.9 ps, 495 um of wire
                           scan_in[34]  +24.2 / +34.4 ps -> -14.4 / -14.4 ps, 546 um of wire
                           setup +2.2 ps, hold +2.0 ps after the stage's repair (863 s)
   global route            0 overflow; setup +14.0 ps, hold -10.4 ps after repair
                           (run 20: +6.0 and -3.7 ps)
   detailed route          cut off in its second optimization pass
                           (17,939 markers after the first pass, 3,187 in the second)

The split counts the driver into a net's span, so a net whose sinks lie
close together but whose driver is far is split too: 27 nets were split
here, where the probe of run 23 split 10 on run 20's placement. This is a
weakness of the rule; it did not stop the stage.

Nothing of this run was signed off; run 25 repeats it from a clean checkout.
