Hand-off views
==============

The views were written by ``make views`` from the layout of commit f3d003e,
rebuilt unchanged from commit 9fcc5bf by ``make gds abstract``, with three
threads. The partition's views took 43 s (the GDS check, copies of its
abstract and one session for each mode's SDC), the top's 1 min 27 s (the GDS
check, one Liberty session of about 20 s a corner, and the two SDC
sessions). The GDS check on the top:

::

   gds: berwick_attn placed 1 times in berwick_attn, 785686 instances and 556162 shapes of its own, 523.476 by 503.280 um
   gds: attn_part placed 4 times in berwick_attn, 1839119 instances and 1430270 shapes of its own, 221.238 by 243.000 um
   gds: empty memory cells: fakeram7_128x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64
   gds: PASS

Every memory cell of both GDS files is empty, because the kit has no layout
for its fakerams.

The first SDC files named the slow library in each ``set_driving_cell``, and
the read-back at the fast corner stopped on it:

::

   Error 115: attn_part_func.sdc line 2177, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The library is now taken out of those lines after the SDC is written, so
each reader finds the cell in its own corner. ``make check-views`` then
passed in 7 min 46 s, the partition's sessions about 2.5 min each:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - The flow's final report
   * - ``attn_part``
     - func, SS
     - 20.40
     - 12.75
     - setup 20.32
   * - ``attn_part``
     - func, FF
     - 237.63
     - 12.28
     - hold 5.95
   * - ``attn_part``
     - shift, TT
     - 9,571.53
     - 68.56
     -
   * - ``berwick_attn``
     - func, SS
     - 9.77
     - 19.53
     - setup 9.79
   * - ``berwick_attn``
     - func, FF
     - 190.47
     - 7.68
     - hold 7.67
   * - ``berwick_attn``
     - shift, TT
     - 486.86
     - 14.79
     -

The top is timed here with the partitions as their Liberty view, as in its
own flow and sign-off. In mode ``shift`` the timer
passes no clock through a clock gate whose test enable is held at 1, so most
registers go untimed there, as described in "Flat timing of the first
layout".

Each check was seen to fail on a bad input: the top's GDS with the
``attn_part`` cell emptied (``gds: FAIL``), a copy of the top's func SDC with
a line naming a missing port (``Warning 366: ... port 'fill_beat' not
found``, then ``FAIL, constraints that match nothing``), and a views folder
that does not exist.

``make unit-sizes`` synthesized the partition in 18 s and the top in 12 s
with every module kept. The totals, 102,779 and 37,413 cells with the macros
and the partitions, equal those of the flat synthesis.
