=====================================================================
Run 31: release run, stopped before revision B's top was finished
=====================================================================

Run 31 was meant as release 1.0's run. The machine that ran it was shut
down at about 08:05, while revision B's top was in its ECO stage, and its
build folder was lost with it. Nothing of it below comes from a sign-off
of the tops; the figures are those that its logs showed before the stop.
Run 32 (runs/32_release.rst) is the release run.

Command and folder
------------------

``make -k -j2 signoff THREADS=8 SIGNOFF_RECORD=--record`` was started at
03:55 from a clean checkout of f9596cd in an empty build folder. f9596cd
differs from run 28's a1e8f89 in the ECO only where a level names
level_eco_slew_margin (the tops, 10%), and in records and documents.

Under -j2 the two engines' sign-offs, once both engines' views existed,
held both of make's job slots, and the tops' floorplans waited behind
them. make was stopped 11 minutes into those sign-offs (05:05) and started
again in the same folder with ``make -k -j4 signoff THREADS=8
SIGNOFF_RECORD=--record``. Each stage is redone only when the content of
its inputs changes, so the restart kept every saved database and ran the
two engines' sign-offs from their start; the sign-off command empties its
folder at each run. make signoff runs under -j4 since 8645bbb.

Engines
-------

Both engines' stages gave the databases of runs 28 and 30 bit for bit
(the same eco.odb and final.v checksums as run 28 for cfr_engine), since
their inputs are unchanged and the stages run with eight threads. Both are
signed off again, now with the rebuilt check on their committed views:

=============================== ================== ==================
Figure                          cfr_engine         cfr_engine_revb
=============================== ================== ==================
Verdict                         SIGNOFF PASS, 29   SIGNOFF PASS, 30
                                checks             checks
Setup WNS, SS                   +30.7 ps           +23.4 ps
Hold WNS                        +5.0 ps            +5.2 ps
IR drop, VDD / VSS              0.373% / 0.381%    0.373% / 0.381%
Power, TT                       15.54 mW           15.51 mW
die_area_um2 against its goal   14,332 of 14,335   13,191 of 13,204
rebuilt (committed views)       4 of 4             4 of 4
Stage times, 8 threads          place 328 s, clock place 315 s, clock
                                213 s, route       210 s, route
                                1,642 s, ECO       1,705 s, ECO
                                1,039 s            1,049 s
Sign-off time                   about 25 minutes   about 25 minutes
=============================== ================== ==================

From the engine's report::

   coverage  lines 100 % (at least 90), 414 of 414 covered; branches 100 %, 145 of 145
   mutants   all 86.667 % (at least 85), 26 of 30 caught; control 95 % (at least 70), 19 of 20
   equiv     5497 of 5497 registers' next states proved equal to the synthesised netlist
   rtl       128 of 128 outputs proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
   ir        drop/VDD 0.37271 % (at most 0.5), 2.61 mV at g_generator[0].u_pulse_generator/u_pulse_store.u_macro

Tops
----

Stage figures from run 31's logs (setup / hold WNS at the stage's own
timing; the last column is the detailed router's violation count by
iteration):

=============== ========================== ==========================
Stage           cfr_top                    cfr_top_revb
=============== ========================== ==========================
place           1,614 s; -22.6 / -0.3 ps   +5.0 / -0.6 ps
clock           419 s; +4.8 / -0.9 ps;     446 s; +2.9 / +0.1 ps;
                951 hold buffers, no       1,185 hold buffers, 6
                chain rotated              chains rotated
route           4,178 s; global route      4,260 s; global route
                -17.6 ps, +5.3 / +5.0 ps   -31.5 ps, +5.8 / +5.0 ps
                after repair; detailed     after repair; detailed
                17,558, 2,607, 1,998, 49,  17,118, 2,613, 1,706, 55,
                0; +16.7 / -17.9 ps        4, 4, 0; +4.1 / +1.6 ps;
                                           east region 70.2%
ECO             2,130 s; 21 slew           27 slew violations, 25
                violations, 19 buffers on  buffers on 27 nets, 109
                21 nets; 160 hold buffers; hold buffers, 269 nets
                358 nets rerouted;         rerouted; the detailed
                markers 736, 18, 18, 0;    router stopped twice with
                +16.7 / +4.2 ps            DRT-1231 and the stage was
                                           in its second retry at the
                                           stop
finish, views   done at 07:33; the LEF and not reached
                Liberty are committed
                under views/cfr_top
=============== ========================== ==========================

The ECO's second slew repair (e4ddc68, with a 10% margin at the tops) ran
from make for the first time here and found 21 and 27 violations on the
routed parasitics. Outside make, a sign-off of cfr_top in a folder of its
own passed lock, size, design, structure, bench (16 of 16), crossings,
equiv, coverage, placement and grid before the stop, and the project's
clock check on the final top read 8 boundary classes over the
specification's 28 ps (west and spine 35.5 ps the least of them). These
were read from logs that are lost with the machine; no report of run 31
is kept.

