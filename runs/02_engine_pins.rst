=========================================
Run 02: engine placement, pin span
=========================================

Commit 91fbf74, ``make place-engine guard-engine views-engine check-engine``,
four threads. The outline is 111.1 x 129 um (specification, section 11).

1 Result
========

================================ ============
Figure                           Value
================================ ============
Standard cells placed            44,794
Start utilization                52.2%
Setup WNS / TNS, slow            +9.0 ps / 0
Hold WNS / TNS, fast             -4.5 ps / -5.2 ps
Guard                            0 faults
================================ ============

The floorplan check failed on one item:

.. code-block:: text

   FAIL  cfr_engine:pins/centre   span 35.6 to 64.3 um, centred -5.6 um off the middle (within 2)

2 Cause and fix
===============

``place_pins`` with a minimum distance of two tracks put 204 pins on M3 at
0.072 um and 78 on M5 at 0.096 um, packed at the west end of the 40 um span
that the floorplan allowed, because the spine's wires pull them there. The
span had far more slots than pins. The floorplan now gives a 42 um span with
a spacing of 0.27 um, which leaves 290 slots for 282 pins, so the pins fill
the span (commit 2f30560, run 03).
