Second layout
=============

The second layout answers the first whole sign-off run of the partition (see
"Partition sign-off"): clock slew at 18 key-row registers, and the flat
misses on the scan inputs. Each level now takes under five minutes from its
netlist to GDS at four threads, so each change below was a full run of the
level it touched.

Memory clocks
-------------

Each memory's clock pin had been hung, after the tree, on the leaf net of the
register nearest to it before the tree. The tree builder then clustered that
register with others up to 60 um away, and the memory's long wire slowed the
leaf's edges to 80 ps at its far registers. Each memory now gets a buffer of
its own beside its pin.

The first version fed that buffer from the nearest leaf buffer of any tree.
It routed with no violation and missed setup by 13.4 ps in the flow, but the
equivalence checker found the routed partition not equal to the RTL, and the
workload failed on the routed netlist in a trial of the sign-off command's
drop check::

   Verdict: NOT-EQUIVALENT (exit 1)
   BENCH FAIL result beat 0 of step 0: got 3db23db0540fe0ae... expected 3db23daf3dbc3db9... (cycle 22888)

The nearest leaf buffer could sit behind one of the finer clock gates, whose
clock stops when its own enable is low. The buffer is now fed from the net
that drives the leaf buffer of the register chosen before the tree, which lies
on the memory's own clock, and the netlist is proved equal again.

Chains
------

A chain now walks out from its ports along every second 5 um strip of its
band and back along the others, so that its first and last flops both lie
near its pins. The first layout's chains ended near their outputs and began
at the far end of the band, deep in a KV column, which cost the flat timing
8.27 ps on ``scan_in[12]``. The scan shift simulation passes on all 20 chains
of the new netlists.

Timing
------

Clock wires are estimated on M5 for the tree builder (the platform's figure is
51 ohm/um, M5's is 19). The partition got a setup margin of 15 ps and a hold
margin of 12 ps, since detailed routing took 13 ps of setup and 12 ps of hold
from the global route's estimate. The sign-off command's slack check on that
partition read +15.4 ps of setup, but -3.05 ps of hold on the spine input
``qry_sum[10]``, 8 ps worse than the flow's reading of the same input.

Both levels now repair on the routed and extracted design after detailed
routing, with 5 ps of setup margin and 12 ps (partition) or 5 ps (top) of hold
margin. At the top, the partition's views had been written with the 5% OCV
derates of its SDC, which the top then applied again. Written without them,
the top's setup before the routed repair went from -24.5 ps to -6.5 ps, and
the top's registers facing the partitions moved from 54 ps to within 24 ps of
the partitions' own registers at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - Level
     - Setup (ps)
     - Hold (ps)
     - Equal to RTL
   * - Memories from the nearest leaf
     - attn_part
     - -13.4 (sign-off -7.1)
     - -7.1 (sign-off -5.7)
     - no
   * - Own clock, M5 estimate, margins
     - attn_part
     - +8.2 (sign-off +15.4)
     - +5.1 (sign-off -3.1)
     - yes
   * - Routed repair (commit 2fe27ea)
     - attn_part
     - +8.0
     - +12.5
     - yes
   * - Routed repair (commit 2fe27ea)
     - berwick_attn
     - +1.3
     - +8.5
     - yes
   * - Views without derates (commit 00ceb0b)
     - berwick_attn
     - +6.7
     - +8.1
     - yes

Setup and hold are ``make check-flow`` on the routed database (slow and fast
corners, parasitics of the flow's extraction per corner) unless the sign-off
command is named. Detailed routing ended with no violation in every run.

Cost
----

The hold margins raised the hold buffers from 15,941 to 21,813 in the
partition and from 10,348 to 14,267 at the top, most of them on scan links.
The SLVT share is 12.5% in the partition and 7.9% at the top
(``make check-vt``).
