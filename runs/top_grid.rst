Top grid from the current
=========================

The top's static drop failed its 2.3% share in the whole sign-off run of the
fourth layout (6.63% on VDD, 5.96% on VSS). Its grid is now derived from the
partitions' current in the specification (Power grid), and the top built on
it reads 1.51% on VDD and 1.03% on VSS.

Cause
-----

The drop analysis draws each partition supply pin's current at the pin's
middle, so each partition's 212.7 mA enters the top's grid along its vertical
centre line, 4.7 mA at each of its 45 M6 pins of a rail. In the trial of the
fourth layout with M7, M8 and M9 straps every 5.4 um (2.40%), the worst point
was that line in ``u_part0``, and the nearest M7 straps stood 2.4 and 3.0 um
from it. The current file of that run shows the pin carrying the whole share
over that distance:

::

   M6,116.0190,126.2010,M6,118.4240,126.2010,2.507e-03
   M6,113.0240,126.2010,M6,116.0190,126.2010,2.164e-03

At 1.32 ohm/um that is about 8 mV of the 16.8 mV. Most of the rest lay in
the M8 and M9 mesh between the VDD pads, whose straps stand 15 to 17 um from
the west centre lines, and the centre line.

Fix
---

A VSS and VDD pair of M7 straps stands astride each centre line, 0.308 um
off it, at a pitch of 10.794 um (27 pitches between the west and east
lines), and a second pair 1.052 um off it runs up each centre line alone. M8
and M9 straps are 1.7 um wide, 1 um apart and 5.4 um in pitch, the most metal
that the deck's 1 um spacing of long M8 and M9 edges allows at the pins'
pitch, and the M8 straps are offset so that every pin of both partition rows
lies within 1.69 um of an M8 strap of its net. The bumps stay where they
were: the regenerated points (3,710 on VDD, 3,564 on VSS) are those of the
trial. The pitch of M7 was also tried at 5.397 um, which put the same pairs
on the centre lines and a pair every 5.4 um in the spine.

Results
-------

Both layouts were built at commit 16135db (the 5.397 um variant with that
pitch alone changed) with four threads, from synthesis to GDS in 380 s (369 s
for the variant). The partition's routed GDS and views were copied in from a
later rebuild of the partition, whose RTL is unchanged, and were not rebuilt
(``make -o`` on its views and ``final-attn_part``). Drop is from
``signoff run --only power,ir -j 4``, setup, hold and router violations from
``make check-flow-berwick_attn``, overflow from the global route.

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD drop
     - VSS drop
     - Setup (ps)
     - Hold (ps)
     - Router violations
     - Overflow
   * - M7 every 10.8 um, M8 and M9 every 21.6 um (fourth layout)
     - 6.63%
     - 5.96%
     - +9.79
     - +7.67
     - 0
     - 0
   * - M7, M8 and M9 every 5.4 um (trial)
     - 2.40%
     - 1.91%
     - +14.4 (flow)
     -
     - 0
     -
   * - M7 pairs on the centre lines, every 5.397 um
     - 1.45%
     - 0.96%
     - +8.04
     - +7.56
     - 0
     - 113 (95 on M7)
   * - M7 pairs on the centre lines, every 10.794 um (this grid)
     - 1.51%
     - 1.03%
     - +21.16
     - +5.58
     - 0
     - 36 (34 on M7)

::

   PASS  power        4 of 4 items passed, 344 s
   FAIL  ir           2 of 3 items passed, 1326 s
           drop/VDD: 1.5103 % (at most 2.3), 10.6 mV at u_part0 (116.019, 126.201)
           drop/VSS: 1.0307 % (at most 2.3), 7.21 mV at u_part3 (407.457, 375.273)
           fail pending/drop/*: nothing fails under the pending row berwick_attn:ir:drop/*: remove the row

The worst VDD point is still ``u_part0``'s centre line, 10.6 mV against the
11 mV of the specification's estimate; the worst of the top's own cells is
``clkbuf_memory_0`` beside the query buffer at 4.6 mV. The 5.397 um pitch
read 0.06 points less drop on VDD and 0.07 on VSS, but it blocked twice the
spine's M7 tracks, where the buses run. The global route then overflowed on
95 M7 edges in the spine, and the routed setup slack fell to +8.0 ps, so the
10.794 um pitch was kept.

With the partition's own 0.33% and 0.34%, the sum is 1.84% on VDD and 1.37%
on VSS against 3%. ``make check-ir-sum`` reads the whole runs' reports and
was not run.

Not checked
-----------

- The whole sign-off run, so neither DRC nor LVS has seen the new grid. The
  M8 and M9 straps keep the deck's 1 um spacing of long edges, the M7 pairs
  stand 0.072 um apart and the via arrays keep the cut pitches that passed on
  the fourth layout, but the deck has not judged them.
- The first two power runs counted each partition at 0 mW and were
  stopped. The partition copied in is a later rebuild than the one that its
  recorded whole run judged, which is the likely cause. The runs above set
  ``power.macro_mw.attn_part = 148.9``, the figure of that recorded run, in
  an uncommitted copy of the configuration. The whole run takes the figure
  from the partition's own run, and its drop means nothing unless its power
  check notes that each ``attn_part`` counts with 148.9 mW.
- The grid is sized against the analysis's model of a partition, which puts
  a pin's whole current at its middle. In the layout the current is spread
  over the 22 M7 crossings of each pin, so the real drop at the top is lower,
  and the pairs on the centre lines carry more than their share only in the
  analysis.
- The pending row ``berwick_attn:ir:drop/*`` stays, although the run above
  asks for its removal: the whole run decides.
