=============================================
Run 08: top level with the engines on a grid
=============================================

Commit 38bd308, ``make place-top`` in a clean worktree, four threads, with
the engine of run 07 (same engine sources and flow files; its views were
written again because the view script changed at 048821e). The floorplan
check ran with the script of commit 999c3ed, which differs only in that
check.

1 Result
========

================================ ================== ==================
Figure                           Run 07             Run 08
================================ ================== ==================
Die                              999.8 x 140 um     1,000.47 x 140 um
Engine pitch, channels           113.1 um nominal,  113.184 um, 2.084 um
                                 1.940 to 2.084 um
Standard cells placed            53,875             53,882
Setup WNS / TNS, slow            -32.0 ps / -469 ps -13.0 ps / -121 ps
Failing endpoints                20                 10
Hold WNS, fast                   -0.4 ps            -0.3 ps
Floorplan check                  29 of 34           34 of 34
================================ ================== ==================

.. code-block:: text

   PASS  cfr_top:engines/row                  8 engines at 113.184 um pitch from x = 10.08 um
   PASS  cfr_top:channels/blocked             7 channels of 2.084 um, without rows or blocked
   34 passed, 0 failed

The ten failing endpoints are again the head lane's tap-select registers,
13 ps short at ideal clocks. The difference from run 07 comes from the
placer's different start, not from a change of logic.

2 Cause and fix
===============

place_macro puts an engine's M3 and M5 pins on their tracks (pitches 0.036
and 0.048 um), so engines move to a 0.144 um grid. The row now starts at
10.08 um and steps by 113.184 um, so every channel is the same. The check
followed at most eight buffers from a chain's last flop to its scan output;
the top's own chains end on pins under the engines, up to 900 um away,
behind more repeaters than that, so it now follows up to 64. It also took
the channels for unblocked because they carry no placement blockage; the
taps' halo removes their rows instead, which the check now accepts.

3 Not checked here
==================

Hold repair, the clock tree, routing and every later stage were not run at
the top. The top's floorplan check is not in CI, which holds only the
engine's placed database.
