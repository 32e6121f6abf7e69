================================================================================
Runs 34 and 35: revision B's placement did not repeat; placement in two sessions
================================================================================

Run 34
------

``make -k -j4 signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean
checkout of 3aaf0ab (release 1.0's flow inputs, with run 33's views
committed) in an empty build folder, started at 23:38. Its purpose was to
show whether revision B's top repeats run 33, which make signoff of run
33 had not shown against run 32.

Each stage database of run 34 was compared with run 33's (md5 of the
.odb files, both build folders kept on this machine):

=========================== ========== ========== ========== ==========
Database                    cfr_engine cfr_engine cfr_top    cfr_top
                                       _revb                 _revb
=========================== ========== ========== ========== ==========
floorplan.odb               equal      equal      equal      equal
place_global.odb            equal      equal      equal      equal
place.odb                   equal      equal      equal      differs
clock.odb                   equal      equal      equal      differs
route.odb                   equal      equal      equal      stopped
eco.odb, final.odb          equal      equal      equal      -
LEF and Liberty views       equal      equal      equal      -
=========================== ========== ========== ========== ==========

The GDS files differ in their header dates only where the databases are
equal; sign-off's rebuilt check reads the LEF and Liberty.

Revision B's top placed from the same place_global.odb gave a different
place.odb. A dump of every instance (name, master, location, orientation,
placement status) and of every connection and object id from both
databases differs in six orientations and nothing else:

================================================================== ====== ======
Instance                                                           Run 33 Run 34
================================================================== ====== ======
u_splitter/valid_delay[557]_reg                                    MX     R180
u_splitter/valid_delay[558]_reg                                    MY     R0
u_stitcher/_37434_                                                 MX     R180
u_stitcher/_37454_                                                 R180   MX
u_stitcher/u_tail_buffer.g_quarter[1].g_bank[0].entry[3][23]_reg   R0     MY
u_stitcher/u_tail_buffer.g_quarter[1].g_bank[0].entry[3][5]_reg    MY     R0
================================================================== ====== ======

The placement stage's log differs in one line, the HPWL after
optimize_mirroring (DPL-0022: 458557.2 um in run 33, 458557.0 um in run
34); the legalized HPWL before it is 461553.7 um in both, and both
mirrored 11,885 instances. The pairs flip together, so the step broke
ties between two cells of a net in a different order. Revision B's
route stage of run 34 was stopped at 01:27, since its routing could not
equal run 33's; with it make -k left out the own checks, which wait for
every level's views.

Probes on run 34's databases, each a new OpenROAD session at eight threads:

* detailed_placement and optimize_mirroring on a saved place.odb: six
  sessions on run 34's (three of them with address randomization off,
  setarch -R) and two on run 33's gave the same orientations in all
  eight, equal to run 34's. Mirroring given a legal placement read from a
  file repeats.
* the placement stage's part after global placement (repair,
  legalization, mirroring, the same commands as flow/lib/place.tcl) from
  revision B's place_global.odb, in four new sessions, one with address
  randomization off: the same orientations in all four (HPWL 458557.2
  um), equal neither to run 33's (two cells differ) nor to run 34's
  (four); the two sessions that saved wrote the same place.odb.
* the same part from run 34's place_global.odb of cfr_engine,
  cfr_engine_revb and cfr_top: each wrote run 34's place.odb byte for
  byte.

So optimize_mirroring, run in the session that had done the
multi-threaded global placement, depended on that session's history; in
a new session on the saved global placement it gave one result, and for
the three levels that repeat it gave the result that they had.

Results of run 34 (3aaf0ab):

* cfr_engine: SIGNOFF PASS, 29 checks, +30.7 / +5.0 ps, views rebuilt 4
  of 4, the figures of run 33.
* cfr_engine_revb: SIGNOFF PASS, 30 checks, +23.4 / +5.2 ps, rebuilt 4
  of 4.
* cfr_top: SIGNOFF PASS, 30 checks, +16.7 / +4.2 ps, rebuilt 4 of 4,
  149.88 mW; every stage database equal to run 33's.
* cfr_top_revb: stopped in routing (above); not signed off in run 34.

Stage times at the top: placement 1,472 s (A) and 1,497 s (B), clock 499
and 521 s, routing 4,170 s (A), ECO 2,104 s (A).

The change (e984130)
--------------------

Placement is now two make stages. flow/lib/global_place.tcl does the
global placement and the scan chains and saves place_global.odb;
flow/lib/place.tcl opens that database in a new session and does the
repair, legalization and mirroring. Nothing else in the flow changed.

Run 35
------

``make -j2 handoff-revb THREADS=8`` at e984130 in a build folder seeded
with copies of run 34's cfr_engine, cfr_engine_revb and cfr_top_revb
folders and cfr_top's synthesis and floorplan, started at 01:30. Make
redid what the new stages changed:

* cfr_engine and cfr_engine_revb: global_place (262 s each) and place
  (73 and 77 s) wrote run 34's place_global.odb and place.odb byte for
  byte, so no later stage of the engines ran again (their hand-off SDC
  was written again, equal).
* cfr_top_revb: global_place (654 s) wrote run 34's place_global.odb;
  place (250 s) wrote the place.odb of the probes' new sessions (HPWL
  458557.2 um); every later stage ran: clock 494 s, routing 4,317 s
  (setup +7.5 ps, hold +0.7 ps on the routed parasitics, against +4.1 and
  +1.6 ps in run 33), ECO 4,094 s with 147 cells added or resized, 291
  nets routed again, 0 router markers and two new starts after DRT-1231
  on the same pins as in run 33 (u_spine_5/cfg_data_out[18]_reg/SE, then
  u_spine_6/fwd_data_out[42]_reg/SI), ending at +7.5 / +5.0 ps with the
  east region at 70.2%; then fill, GDS and the hand-off views.
* The LEF of revision B's top equals the committed one (run 32's) byte
  for byte; its three Liberty views differ from run 33's.

On run 35's databases at 07f1f01, in the same build folder (own checks
by their make targets, THREADS=4, three at a time, beside the sign-off
below):

* sign-off, ``signoff run signoff/cfr_top_revb.toml --out
  build/signoff_alone/cfr_top_revb`` with run 34's cfr_engine_revb report
  copied in: SIGNOFF PASS, 32 checks passed (rebuilt 4 of 4 on the
  committed run 35 views, record 18 of 18 against run 33's figures, DRC
  in 2,410 s), antenna and faults not applicable; setup +7.5 ps, hold
  +5.0 ps, 149.69 mW, IR drop 1.89%, 133,715 um2.
* check-top-revb (floorplan, channels, scan chains): 35 of 35 pass.
* clocks-final-revb: skew 76.7 ps at SS and 74.6 ps at FF (pass), hclk
  classes pass, engine skew 26.7 ps; the eight clk_dsp boundary classes
  open as in signoff/pending: inputs against the reference 81.7 ps,
  spine to spine 72.6, spine to east 50.4, spine to engine 45.1, engine
  to spine 44.2, east to spine 41.0, west and spine 36.7 and 36.8 ps
  (run 33: 81.6, 72.6, 50.4, 45.1, 44.2, 40.9 and 36.7 ps).
* scan-top-revb: 48 chains, 57,704 flops, pass.
* xcheck-final-revb: pass.
* vt-final-revb: SLVT 0.5% of the final cells, pass.
* feed-points-revb: the grid matches signoff/cfr_top.power.toml, pass.
* flat-timing-revb: both modes at SS and FF with every engine copy, pass:
  func setup +7.5 ps, hold +5.0 ps at FF; shift hold +5.0 ps; the
  planted missing SPEF is caught.
* Not run on run 35: check-pins, which reads revision A's final
  databases too, and the planted scan runs, which are revision A's.

Revision B's top LEF and Liberty views from run 35 are committed
(07f1f01), and make signoff's rebuilt check holds the next release
run to them. That run has not been made: whether revision B's top now
repeats, and the sign-off of its run 35 databases, are open.

Continuous integration
----------------------

.ci/run on a clean clone of e984130 with an empty HOME passed in 720 s;
the engine's flow in it now runs global_place and place as two stages.
