Berwick-ATTN bus plan
=====================

Berwick-ATTN is built as four identical partitions around a spine of top
logic 70.2 um wide. The west pair (``u_part0`` south, ``u_part1`` north) is
placed as drawn and the east pair (``u_part2`` south, ``u_part3`` north) is
mirrored about the spine, so that the data pins of every partition lie on the
spine. Every top port is on the south edge of the die. The fill, query,
command, partial-result and core reset buses therefore run along the spine,
the longest from the south edge to the pins of the north row, and each bus
passes one station for the south row (``u_part0`` and ``u_part2``) and one for
the north row (``u_part1`` and ``u_part3``). Both stations of a bus are one
register deep, so the four partitions see every beat, query word and command
on the same cycle.

The latency rules and bounds are those of "Berwick-ATTN specification",
section "Latency", and the partition's ports are listed in its section
"Partition boundary".

Stations
--------

Each row names the registers that a bus passes after its pin or source
register, in order. Instance names are those of the top's netlist. Partition
registers are named inside ``attn_part`` and exist in all four copies.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Bus
     - Registers after the pin or source
     - Latency
     - Bound
   * - Fill beat
     - ``u_fill_tracker.beat_data``, ``pin_valid`` and ``pin_last`` (pin
       register), ``u_south_fill`` or ``u_north_fill`` (station),
       ``fill_*_q`` (partition input), ``u_fill_port.decode_*`` (decode),
       ``u_tile_memory`` write stage (``kv_wdata``, ``outlier_wdata``,
       ``scale_wdata``), SRAM
     - 5
     - 5
   * - Fill credit
     - ``u_fill_tracker.pin_valid`` (pin register),
       ``u_fill_tracker.credit`` (credit register), then ``fill_credit``
       through the reset gate
     - 1
     - 5
   * - Query words
     - ``u_query_buffer.rdata`` (buffer output register), ``u_south_query`` or
       ``u_north_query`` (station), ``qry_*_q`` (partition input),
       ``u_query_register``
     - 3, one edge in all four
     - 5
   * - Lockstep command
     - ``u_step_sequencer`` command registers, ``u_south_command`` or
       ``u_north_command`` (station, one register set per partition),
       ``cmd_*_q`` (partition input)
     - 2, from the RTL
     -
   * - Partial result
     - ``u_output_fold.prt_data`` (partition output), ``u_south_result`` or
       ``u_north_result`` (station), ``u_combine.input_data``
     - 2
     - 4
   * - Core reset
     - ``u_core_reset_sync`` (two flops), ``reset_source``,
       ``u_south_command.partition_reset`` or
       ``u_north_command.partition_reset`` (station), ``rst`` (partition
       input)
     - 3 from the synchronizer's output, from the RTL
     -

The fill, credit, query and partial-result latencies are those measured by
the latency bench (``tests/latency/run.sh`` at commit 6b7c834, BENCH PASS). It
counts every key, value, outlier and scale beat to its first word in each of
the four partitions, all at 5 cycles; the last word of a side beat is written
at 12. All four query registers load each word on the same edge, and every
partition's partial beats reach the combine input in 2 cycles. The command
and reset latencies are counted from the RTL and are not measured by the
bench. The top's own groups leave reset from ``reset_fill``,
``reset_query``, ``reset_sequence`` and ``reset_combine``, two registers after
``reset_source`` and on the same edge as the partitions' ``rst``.

Port budget
-----------

Every partition port is registered on both sides, so a path across the
boundary runs from a station to a partition input register, or from the
partition output register to a station, in one period of 740.7 ps less
22 ps of setup uncertainty, 718.7 ps in all. The partition's constraints give
each spine port 40% of the period, 296 ps, as input or output delay against
the partition's mean clock arrival, and the partition keeps the other
422.7 ps. The top's share was sized for a station level with its row's pins:
about 60 ps of clock to output at SS, about 80 ps of repeated wire over a leg
of up to 125 um along the spine and 35 um across it, and up to 30 ps of skew
between the spine's registers and the partition's, 170 ps in all, which
leaves the top about 125 ps of margin. The partition's share covers its input
buffer, the hold buffers that the fast corner needs and the setup time of a
port register that stands at the spine edge. One budget set holds in all four
placements because the partition's tree is the same in each and the top
balances its trunk to the four clock pins.

As built, the top spends more than its share on the fill and query buses.
The table gives, for the worst setup path of each input leg in the flat run
at SS (see "Slack"), the station's clock arrival and the time at the output of
the last top cell before the partition's pin, both on the late path, and the
top's share measured from 587.8 ps, the clock arrival at the register nearest
the die's mean at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Worst path
     - Station clock (ps)
     - At the pin (ps)
     - Top's share (ps)
   * - South fill to ``u_part0``
     - 650.5
     - 905.2
     - 317
   * - North fill to ``u_part1``
     - 649.9
     - 954.5
     - 367
   * - South query to ``u_part0``
     - 648.4
     - 933.6
     - 346
   * - North query to ``u_part1``
     - 641.3
     - 901.3
     - 314
   * - South command to ``u_part0``
     - 651.4
     - 784.8
     - 197
   * - North command to ``u_part3``
     - 637.3
     - 882.7
     - 295
   * - North reset to ``u_part1``
     - 641.6
     - 850.7
     - 263

The stations are clocked 50 to 67 ps after the mean, which is most of the
overrun in the south row, and the north fill and query stations stand far
from their pins (see "Route and layers"). These legs still close flat with 101 ps or more, because
each partition input register stands at its pin and uses far less than its
422.7 ps. The partition's own sign-off, which assumes the 296 ps, does not see
the overrun, and only the flat run does. The output leg keeps to its budget:
the worst partial-result path leaves ``u_part1``'s pin at 915.2 ps, 117 ps
before the 1,032.5 ps that the output delay allows.

Route and layers
----------------

The figures below come from ``make bus-routes`` at commit 72bf4c7, which reads
the routed top's DEF of the layout of commit f3d003e. A leg is every net from its
registers through repeaters to the next register or partition pin. No leg
crosses a partition: the only wire inside a partition's outline is the M4
stub at each pin, 47 um in all on the fill bus and less on the others.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Leg
     - Nets
     - Length (um)
     - Share of length by layer
   * - Fill, pins to pin registers
     - 2,350
     - 58,508
     - M5 45%, M7 40%, M3 11%, M6 2%, M2 1%, M4 1%
   * - Fill, pin registers to stations
     - 1,676
     - 49,206
     - M5 43%, M3 31%, M7 23%, M2 1%, M4 1%
   * - Fill, stations to partitions
     - 4,448
     - 166,287
     - M5 23%, M4 22%, M6 20%, M7 16%, M3 15%, M2 4%
   * - Credit, register to pin
     - 2
     - 23
     - M7 50%, M5 29%, M4 11%, M3 5%, M2 4%
   * - Query, buffer register to stations
     - 1,124
     - 47,010
     - M5 41%, M7 29%, M3 27%, M2 1%, M4 1%
   * - Query, stations to partitions
     - 2,507
     - 81,064
     - M4 24%, M5 21%, M6 21%, M3 15%, M7 14%, M2 5%
   * - Command, sequencer to stations
     - 592
     - 10,475
     - M4 28%, M5 21%, M3 20%, M7 12%, M2 9%, M6 9%
   * - Command, stations to partitions
     - 658
     - 4,805
     - M4 42%, M2 26%, M3 22%, M5 7%, M6 2%, M7 2%
   * - Partial, partitions to stations
     - 2,002
     - 43,704
     - M5 40%, M3 28%, M7 20%, M4 7%, M6 3%, M2 2%
   * - Partial, stations to combine
     - 1,738
     - 14,602
     - M3 34%, M5 30%, M4 17%, M2 12%, M7 4%, M6 3%
   * - Reset, pipeline to stations
     - 45
     - 1,667
     - M5 35%, M3 26%, M7 17%, M4 13%, M2 6%, M6 3%
   * - Reset, stations to partitions
     - 11
     - 351
     - M5 39%, M6 39%, M7 11%, M3 8%, M4 2%, M2 1%

The long runs along the spine are vertical and take M5 and M7, as planned,
and also M3, which the plan did not name. Runs into the pins are horizontal
and take M4 and M6.

The fill pins lie on the south edge at x = 242 to 274 um. The pin registers
are placed 81 to 151 um above them, and the query buffer's output register
68 to 91 um up the spine. The partitions' spine edges are at x = 226.6 um
(west) and 296.8 um (east). The pin groups of the south row span y = 79 to
248 um and those of the north row y = 328 to 497 um, the fill pins 89 to
159 um and 338 to 408 um.

.. list-table::
   :header-rows: 1
   :widths: 24 22 27 27

   * - Station
     - Centre (um)
     - Register to pin, west (um)
     - Register to pin, east (um)
   * - South fill
     - 261.3, 121.5
     - 35.4 mean, 66.6 most
     - 36.4 mean, 53.0 most
   * - South query
     - 282.8, 139.6
     - 56.9 mean, 69.2 most
     - 14.8 mean, 31.7 most
   * - South command
     - 262.2, 127.5
     - 8.8 mean, 49.5 most
     - 8.0 mean, 24.8 most
   * - South partial result
     - 262.3, 145.9
     - 16.8 mean, 34.6 most
     - 35.4 mean, 69.6 most
   * - North fill
     - 261.4, 201.8
     - 203.4 mean, 295.4 most
     - 204.3 mean, 273.0 most
   * - North query
     - 283.2, 250.4
     - 195.0 mean, 314.8 most
     - 152.0 mean, 260.0 most
   * - North command
     - 268.3, 367.0
     - 31.3 mean, 246.6 most
     - 21.0 mean, 222.4 most
   * - North partial result
     - 263.0, 247.3
     - 153.7 mean, 200.4 most
     - 122.5 mean, 145.1 most

The south stations and the north command station sit level with their
row's pins. The north fill, query and partial-result stations do not: the
placer left them down the spine, nearer their sources, so that their
registers stand 122 to 204 um from the north pins on average. The latency is
the same either way, and these legs close with the slack given in "Slack",
but the fill and query legs spend more than the top's 296 ps (see "Port
budget"). Placing the north stations level with the north pins, as planned,
is the fix.

Slack
-----

Both levels were timed flat by ``make check-flat-timing`` at commit 72bf4c7,
on the routed netlists and the router's parasitics of the layout of commit
f3d003e. The partition's netlist is linked four times into the top's, the
top's SPEF is read with the partition's SPEF once for each instance, and the
top's constraints apply, one mode and corner per session. The partitions'
memories keep the 10% derate of the partition's constraints. The table gives
each leg's worst setup slack at SS and worst hold slack at FF in mode func,
over all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Leg
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup endpoint
   * - Fill, pins to pin registers
     - 32.5
     - 4.8
     - ``u_fill_tracker``
   * - Fill, pin registers to stations
     - 67.1
     - 7.7
     - ``u_north_fill``
   * - Fill, stations to partitions
     - 94.5
     - 85.3
     - ``u_part1``
   * - Credit, ``fill_valid`` to the tracker
     - 88.3
     - 33.6
     - ``u_fill_tracker``
   * - Credit, register to ``fill_credit``
     - 98.6
     - 97.4
     - ``fill_credit``
   * - Query, buffer register to stations
     - 109.1
     - 26.8
     - ``u_north_query``
   * - Query, stations to partitions
     - 101.4
     - 75.4
     - ``u_part1``
   * - Command, sequencer to stations
     - 185.9
     - 15.0
     - ``u_north_command``
   * - Command, stations to partitions
     - 167.7
     - 81.2
     - ``u_part3``
   * - Partial result, partitions to stations
     - 41.7
     - 46.7
     - ``u_south_result``
   * - Partial result, stations to combine
     - 136.9
     - 17.8
     - ``u_step_sequencer``
   * - Reset, ``core_rst_n`` to the synchronizers
     - 650.0
     - not timed
     - ``u_core_reset_hclk``
   * - Reset, pipeline to stations
     - 369.2
     - 22.8
     - ``reset_source``
   * - Reset, stations to partitions
     - 121.7
     - 102.4
     - ``u_part1``

Every leg meets setup at SS with 32.5 ps or more and hold at FF with 4.8 ps
or more. The least of both is on the fill pins, whose budgets count from the
mean clock arrival of every register on the die. The hold of the core
reset's pin is cut by the constraints, since the reset asserts
asynchronously.

Each partition is covered in its own placement. The table gives the worst
slack of the data ports (``fill_*``, ``qry_*``, ``cmd_*`` and ``core_rst``
in, ``prt_*`` out), setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Partition
     - In, setup
     - In, hold
     - Out, setup
     - Out, hold
   * - ``u_part0`` (R0, south)
     - 150.8
     - 81.2
     - 41.7
     - 58.6
   * - ``u_part1`` (R0, north)
     - 94.5
     - 83.6
     - 158.7
     - 51.7
   * - ``u_part2`` (MY, south)
     - 164.8
     - 75.4
     - 59.3
     - 56.2
   * - ``u_part3`` (MY, north)
     - 96.1
     - 87.7
     - 160.6
     - 46.7

The chain inputs meet setup in mode func too, the least being 140.9 ps at
``u_part3``, where the first layout had missed by 8.3 ps.

In mode shift the least setup slack over the whole design is 342.7 ps at SS
and the least hold slack 7.7 ps at FF.

What was not run
----------------

The flat run reads the router's parasitics rather than the sign-off command's
extraction, and the analyzer grounds their coupling capacitance, so no
crosstalk was analyzed. In mode shift the flat check holds the clock gates'
test enables at 0, because the analyzer passes no clock through a gate whose
test enable is held at 1 and would leave the gated registers untimed. The
command and reset latencies are counted from the RTL and not simulated. The
memories have a typical view only, so every path through them rests on that
view and its 10% derate, and is an estimate.
