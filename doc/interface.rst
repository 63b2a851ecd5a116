Berwick-ATTN interface
======================

The engine has three streams on ``core_clk`` (fill, query, results), an
AHB-Lite subordinate on ``hclk`` and the scan ports. All ports are on the
south edge of the die. The arithmetic that turns a query group and its KV
tiles into a result group is in "Berwick-ATTN specification".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 740.7 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.0 ns
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous
   * - ``fill_valid``
     - in
     - 1
     - core_clk
     - A fill beat is present
   * - ``fill_last``
     - in
     - 1
     - core_clk
     - Beat 295 of a tile
   * - ``fill_data``
     - in
     - 512
     - core_clk
     - Fill beat
   * - ``fill_credit``
     - out
     - 1
     - core_clk
     - One credit for each cycle asserted
   * - ``query_valid``
     - in
     - 1
     - core_clk
     - A query beat is present
   * - ``query_last``
     - in
     - 1
     - core_clk
     - Beat 63 of the group
   * - ``query_data``
     - in
     - 256
     - core_clk
     - Sixteen BF16 elements
   * - ``query_ready``
     - out
     - 1
     - core_clk
     - The beat is taken in a cycle with ``query_valid``
   * - ``result_valid``
     - out
     - 1
     - core_clk
     - A result beat is present
   * - ``result_last``
     - out
     - 1
     - core_clk
     - Beat 63 of the group
   * - ``result_data``
     - out
     - 256
     - core_clk
     - Sixteen BF16 elements
   * - ``result_ready``
     - in
     - 1
     - core_clk
     - The beat is taken in a cycle with ``result_valid``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, and test enable of every clock gate
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     -
     - Chains 0 to 15 in the partitions, 16 to 19 at the top (19 on
       ``hclk``)

The core-clock ports are timed from the mean clock arrival at their
registers: 300 ps of input delay and 335 ps of output delay. The AHB ports
take 0.9 ns each way.

Step sequence
-------------

Software writes the step's length to ``STEP_LEN``. The fabric sends the query
group on the query port and the step's tiles on the fill port, exactly
``ceil(length / 128)`` tiles; a step sends no padding tiles. The engine starts
the step when the group has been quantized and the step's tiles for the first
round have arrived, and sends 64 result beats at its end. Steps follow each
other in order: the n-th length written, the n-th query group and the n-th
result group belong to step n.

Each step uses its own length. ``STEP_LEN`` feeds a one-entry pending slot
(``STATUS.LEN_PENDING``). The fill tracker takes the pending length when it
begins to return credits for the step's first tile, and keeps it until the
step's last tile has been promised; the sequencer then takes the tile counts
from the fill tracker. Software can therefore write the length of step n + 1
as soon as ``LEN_PENDING`` reads 0, which is early in the fill of step n. A
write to ``STEP_LEN`` while ``LEN_PENDING`` is 1, or while the core is in
reset, gets an ERROR response and is not taken.

Fill
----

Flow control uses credits. Each credit is one beat that the engine can store
at full rate. The fabric starts with none and may hold at most 16. It sends a
beat (``fill_valid`` high for one cycle) only while it holds a credit and uses
one credit for each beat. The engine keeps H, the number of credits the fabric
holds (0 after reset, plus credits returned, less beats received), and F, the
number of beat slots that are free and not yet promised. In every cycle in
which H is below 16 and F is above 0, the engine asserts ``fill_credit`` for
one cycle. After reset it returns the first 16 credits on 16 consecutive
cycles, and a buffer released by a pass restarts the credits even when no beat
is in flight.

Slots are promised in tile order. The 296 slots of the next tile are added to
F at most two cycles after its target buffer is free and the step's length is
known. Tile j of a step goes to partition ``j mod 4``, and each partition
alternates between its buffers A and B, starting with A after a core reset.
A buffer is free when no unprocessed tile is in it and no pass reads it. The
engine never returns a credit for a beat it could not store on arrival.

A tile is 296 beats in eight segments of 37 beats. Segment g (0 to 7) carries
tokens 16g to 16g + 15:

.. list-table::
   :header-rows: 1

   * - Position in the segment
     - Beat
   * - 0, 12, 24
     - Outlier beats 3g, 3g + 1, 3g + 2
   * - 6, 30
     - Scale beats 2g, 2g + 1
   * - 1 to 18 but 6 and 12
     - Key rows of tokens 16g to 16g + 15, in order
   * - 19 to 36 but 24 and 30
     - Value rows of tokens 16g to 16g + 15, in order

Beats of one side kind are therefore at least 8 beats apart (outlier beats 12
or 13, scale beats 13 or 24), so each staging register has drained before the
next beat of its kind arrives.

.. list-table::
   :header-rows: 1

   * - Beat kind
     - Layout
   * - Key or value row
     - Code of dimension d (4 bits, unsigned) in bits 4d + 3 to 4d
   * - Outlier beat u
     - Bits 512u + 511 to 512u of the tile's packed outlier stream, in which
       token t's list occupies bits 96t + 95 to 96t. Entry i of a list is in
       bits 24i + 23 to 24i of it: BF16 value in 15 to 0, channel in 22 to
       16, valid in 23.
   * - Scale beat s
     - Records of tokens 8s to 8s + 7, record i in bits 64i + 63 to 64i: key
       scale in 15 to 0, key zero point in 31 to 16, value scale in 47 to 32,
       value zero point in 63 to 48, all BF16. Scales are positive.

``fill_last`` must be high on beat 295 of each tile and low on every other
beat. The engine counts beats itself, so a wrong ``fill_last`` changes no
data; it increments ``ERRORS.FILL_LAST``.

Query
-----

A group is 64 beats on ``query_valid`` and ``query_ready``, and
``query_valid`` may fall before its beat is taken. Beat b holds
elements 16(b mod 8) to 16(b mod 8) + 15 of head b div 8, element i in bits
16i + 15 to 16i. ``query_ready`` is high while the query buffer is free: from
the end of the previous step's use of it (after its last round has taken the
query words) until beat 63 is taken, and then low through quantization and
the step. A ``query_last`` that is high on a beat other than 63, or low on
beat 63, changes no data and increments ``ERRORS.QUERY_LAST``; the engine counts beats itself.

Results
-------

A result group is 64 beats on ``result_valid`` and ``result_ready``, beat b
in the layout of query beat b, ``result_last`` on beat 63. ``result_valid``
stays high with the same data until the beat is taken. The fabric may hold
``result_ready`` low for any time. Result beats are read out of the
partitions one at a time, each only against a free entry of the four-entry
result buffer, so back-pressure stops the readout without loss. Passes of the
next step do not start until the last result beat of the step has been read
out of the partitions.

Registers
---------

The registers are 32 bits wide at word addresses. Only 32-bit accesses
(``ahb_hsize`` of 2) are taken; any other size gets an ERROR response.
Addresses that the table does not list read as 0, and writes to them and to
read-only registers are ignored, with an OKAY response. Every transfer completes with no wait state,
apart from the two cycles of an ERROR response and one wait state on a
32-bit write to ``STEP_LEN``, in which the written value is checked (a write
of another size gets its ERROR at once). The check needs the
write data, which arrives too late in the data phase for a response in the
same cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4257_4131
     - Identification
   * - 0x004
     - ``STEP_LEN``
     - RW
     - 0
     - [15:0] length of the next step in tokens, reading the last value
       taken. [31:16] read 0 and are ignored. A write whose [15:0] is 0 gets
       ERROR and is not taken.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] LEN_PENDING, [1] CORE_RESET (core domain in reset), [2] BUSY (a
       step is in progress, from its first slot until its last result beat is
       taken), [3] PARKED. [31:4] read 0.
   * - 0x00C
     - ``STEPS``
     - RO
     - 0
     - Steps whose last result beat has been taken
   * - 0x010
     - ``BEATS``
     - RO
     - 0
     - Fill beats received
   * - 0x014
     - ``ERRORS``
     - RO
     - 0
     - [15:0] FILL_LAST, [31:16] QUERY_LAST: counts of misplaced
       ``fill_last`` and ``query_last``, held at the maximum
   * - 0x018
     - ``CONTROL``
     - RW
     - 0
     - [0] PARK_DISABLE: the engine never parks while it is 1 (release 1.2,
       park-disable ECO); other bits read 0 and ignore writes

``STEP_LEN`` moves to ``core_clk`` by a four-phase request and acknowledge
handshake. ``LEN_PENDING`` reads 1 from the write until the handshake has
completed after the fill tracker took the length, which is up to 6 ``hclk``
cycles after the take. ``BUSY``, ``PARKED``, ``STEPS``, ``BEATS`` and ``ERRORS``
are a snapshot of core-side state that a second handshake refreshes about
every 8 ``hclk`` cycles, so they lag the core by up to 12 ``hclk`` cycles.
While the engine is parked the handshake rests and the snapshot is not
refreshed, because none of these fields can change until the engine wakes.
``STEPS``, ``BEATS`` and ``ERRORS`` are cleared by the core reset and wrap at
2^32 (the error counts saturate).

Parking
-------

When no step is in progress and the next step cannot start (no quantized
query group, or no tile), the engine parks and its clock stops at the root.
Only the reset synchronizers, the pin registers' valids, the query group
state, the park controller and the core side of the crossings keep running,
and the AHB subordinate answers as usual. Parking and waking are seen at the
ports only as follows.

.. list-table::
   :header-rows: 1

   * - Port or field
     - While parked
   * - ``query_ready``
     - Holds its value. It is 1 when the query buffer is free (no group, or a
       group partly received) and 0 when a quantized group waits for its
       tiles.
   * - ``fill_credit``
     - 0. The engine parks only with no credit due, so the fabric holds
       every credit it can be given for the promised tiles, 16 at most, and
       none after a core reset with no step length pending.
   * - ``result_valid``
     - 0, because the engine parks only with the result buffer empty.
   * - ``STATUS.PARKED``
     - 1. The engine's clock stops only after the ``hclk`` side has taken a
       snapshot with ``PARKED`` set.
   * - ``STATUS.BUSY``, ``STEPS``, ``BEATS``, ``ERRORS``
     - The values of that snapshot, which are current.

A fill beat (sent against a credit) or a query beat (taken with
``query_ready``) wakes the engine in the cycle that samples it, and is taken,
counted and forwarded with the latencies of "Fill", "Query" and the
specification's latency table, exactly as when running. So is a beat in the
first cycle after the clock has stopped. A ``STEP_LEN`` write wakes the engine
through the length handshake, and ``LEN_PENDING`` and the credit flow then
behave as in "Step sequence". ``STATUS.PARKED`` reads 0 from the first
snapshot after a fill beat, a query beat or the start of a step, and 1 again
once the engine has parked. A ``STEP_LEN`` write alone leaves it at 1, even
while the engine runs to return credits for the new length.

A ``core_rst_n`` while parked, or in the cycle in which the clock stops, acts
as in "Resets": ``query_ready`` and ``fill_credit`` fall at once and the
engine wakes to take the reset. After release the engine
returns no credit until a step length is pending and parks again, with
``STATUS.PARKED`` at 1.

An ``ahb_hresetn`` while parked clears the snapshot fields to 0. In the first
``hclk`` cycle after release the AHB side takes the parked snapshot again, so
a read whose address phase is in that cycle returns ``STATUS.PARKED`` at 1,
the held ``STEPS``, ``BEATS`` and ``ERRORS``, and ``STEP_LEN`` at 0. The core
wakes for this handshake only, and parks again.

``CONTROL.PARK_DISABLE`` keeps the clock running. The bit takes effect in
the park controller two or three ``core_clk`` cycles after the end of the
write's data phase. While it is 1 the engine does not park, and every port
behaves as when running, with the latencies of "Fill", "Query" and the
specification's latency table. A write that sets it while the engine is
parked wakes the engine with no other traffic, and ``STATUS.PARKED`` reads 0
for every read whose address phase begins 16 ``hclk`` cycles or more after
the end of the write's data phase. The same holds when the bit arrives after
a snapshot with ``PARKED`` set was taken but before the clock stopped.
Clearing the bit lets the engine park after the usual idle time, so
``STATUS.PARKED`` reads 1 again, but not for a read whose address phase
begins within 8 ``hclk`` cycles of the end of the write's data phase.

An ``ahb_hresetn`` returns ``PARK_DISABLE`` to 0, so the engine may park
again at once. Software that relies on the bit must write ``CONTROL`` again
after an AHB reset. A ``core_rst_n`` leaves the register unchanged, and an
engine with the bit at 1 does not park after the core reset either.

``scan_en`` opens the clock for shift whether or not the engine is parked.
The state after shift is not defined, and a core reset must follow it.

Resets
------

``core_rst_n`` resets everything on ``core_clk`` and must be held low for at
least 4 ``core_clk`` cycles, so that it also reaches a parked engine (see the
specification's "Clocks and resets"). From the moment it asserts,
``query_ready``, ``fill_credit`` and ``result_valid`` are low; a transfer in
the cycle of assertion is void on both sides, because the fabric's side of
the three links is reset by the same reset. The fabric's credit count then
starts at zero. The engine returns its first credit no earlier than 16
``core_clk`` cycles after ``core_rst_n`` is released, and only once a new
step length is pending, because the reset dropped the old one; it then
returns 16 credits on consecutive cycles; the fabric's side of the fill link must leave reset within
those 16 cycles, or it misses credits that are never sent again. The step in progress, the pending length and the query group are
lost. The AHB side sees ``STATUS.CORE_RESET`` at 1 from the assertion until two
``hclk`` cycles after release, refuses ``STEP_LEN`` writes
meanwhile, and drops a length that the core had not yet taken, so
``LEN_PENDING`` reads 0. The snapshot fields are cleared at the next ``hclk``
edge after the assertion and read 0 until the first snapshot after release.

``ahb_hresetn`` resets the AHB subordinate and its side of the crossings
only. The core finishes the step in progress. A ``STEP_LEN`` write is
accepted at the edge that ends its wait state, and the reset never withdraws
an accepted length, even one whose ``OKAY`` cycle the reset cuts short. The
core takes it, and ``LEN_PENDING`` reads 1 until the fill tracker does, so a
``STEP_LEN`` write meanwhile gets ``ERROR``. A write whose wait state has not
ended when the reset is sampled is lost. The reset clears the snapshot
fields, which read 0 until the first snapshot after release reaches them,
within 12 ``hclk`` cycles of release (in the first cycle while parked, as in
"Parking"). The first transfer after ``ahb_hresetn`` is released is taken
normally.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fill beats for a partition during a pass on that partition
     - The fill writes only the buffer that no queued or running slot reads;
       credits are returned only for such slots, so the order is free.
   * - A query group while a step runs
     - ``query_ready`` stays low until the step's last round has taken the
       query words; the group then belongs to the next step.
   * - A ``STEP_LEN`` write while a step uses its length
     - The running step keeps the length it took; the write queues the next
       step's length, or gets ERROR if one is already pending.
   * - Results back-pressured
     - The readout stops with at most four beats buffered; nothing is lost
       and the next step waits.
   * - A fill beat without a credit
     - Outside the protocol; the beat is stored as counted and may overwrite
       a buffer in use.
   * - ``core_rst_n`` alone, in mid-traffic
     - As in "Resets"; the first transfer after release is taken normally on
       every link.
   * - ``ahb_hresetn`` alone, in mid-step
     - As in "Resets"; the step completes and its results are sent.
