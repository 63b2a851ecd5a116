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

The fill, credit, query and partial-result latencies are those simulated by
the latency bench on the final netlists of the layout "Fifth layout"
(``make check-latency-final``, BENCH PASS). The fill bound counts to the
first word that a beat writes, which for an outlier or scale beat is the
first of its eight 64-bit words. The bench counts every key, value, outlier
and scale beat to its first word in each of the four partitions, all at
5 cycles, and the last word of a side beat is written at 12. All four query
registers load each word on the same edge, and every partition's partial
beats reach the combine input in 2 cycles. The same bench on the RTL,
started from a parked engine with the park gate closed
(``make ci-latency``, its ``+parked`` run; run record "Parking bench and the top's
survivors"), gives fill 5, credit 1, query 3 and partial 2, so waking adds no
cycle. The command and reset latencies are counted from the RTL and are not
measured by the bench. The top's own groups leave reset from ``reset_fill``,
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
balances its trunk to the four clock pins. ``fill_valid``, ``qry_valid`` and
``cmd_valid`` also enable the clock gates of the partition's input
registers, so some paths end at a gate's enable rather than at a register.

Every station, the credit register and the combine input are clocked below
the park gate at the root of ``core_clk`` (Berwick-ATTN specification,
"Clocks and resets"). The fill and query pin registers are ahead of it and
are balanced to the same latency. ``make check-clocks`` on the layout "Fifth
layout" gives these arrivals at the top's registers, each the midpoint of
the early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Registers
     - SS (ps)
     - FF (ps)
   * - Every top register on ``core_clk``, earliest to latest
     - 503.8 to 518.2
     - 342.5 to 357.5
   * - Fill and query pin registers
     - 511.7 to 518.2
     - 343.7 to 351.8
   * - Register facing a partition, farthest from that partition's port
       registers
     - 14.4
     - 11.2

The latest register stays below the 550 ps that the park gate's wake path
allows, and the skew at every boundary stays within the 30 ps of the budget.

As built, the top spends more than its share on every input leg but the
south command and reset legs. The table gives, for the worst setup path of
each input leg in the flat run at SS (see "Slack"), the station's clock
arrival and the time at the output of the last top cell before the
partition's pin, both on the late path, and the top's share measured from
500.3 ps, the clock arrival at the register nearest the die's mean at SS.
Of the two partitions in a row, each line names the one with the least setup
slack.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Worst path
     - Station clock (ps)
     - At the pin (ps)
     - Top's share (ps)
   * - South fill to ``u_part2``
     - 545.5
     - 864.5
     - 364
   * - North fill to ``u_part3``
     - 551.0
     - 937.8
     - 438
   * - South query to ``u_part0``
     - 550.4
     - 902.7
     - 402
   * - North query to ``u_part1``
     - 545.3
     - 928.2
     - 428
   * - South command to ``u_part2``
     - 543.6
     - 753.7
     - 253
   * - North command to ``u_part3``
     - 549.2
     - 851.7
     - 351
   * - South reset to ``u_part0``
     - 548.3
     - 712.0
     - 212
   * - North reset to ``u_part1``
     - 549.3
     - 800.9
     - 301

On the late path the stations are clocked 43 to 51 ps after the reference,
which is about half of the overrun in the south row. On the north fill and
query legs most of it is wire, because those stations stand far from their
pins (see "Route and layers"). These legs still close flat with
66.3 ps or more, because each partition input register stands at its pin and
uses far less than its 422.7 ps. The partition's own sign-off, which assumes
the 296 ps, does not see the overrun, and only the flat run does. The output
leg keeps to its budget. The latest partial-result path leaves ``u_part2``'s
pin at 798.1 ps, 147 ps before the 945.0 ps that the output delay allows.

Route and layers
----------------

The figures below come from ``make bus-routes`` on the routed top's DEF of
the layout "Fifth layout" (partition of commit 213bd74, top of commit
df1a95e). A leg is every net from its registers through repeaters to the next
register or partition pin. No leg crosses a partition. The only wire inside a
partition's outline is the M4 stub at each pin, 47.1 um in all on the fill
bus, 25.5 um on the query bus and less on the others.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Leg
     - Nets
     - Length (um)
     - Share of length by layer
   * - Fill, pins to pin registers
     - 2,460
     - 59,576
     - M5 45%, M7 38%, M3 14%, M6 2%, M2 1%, M4 1%
   * - Fill, pin registers to stations
     - 2,140
     - 34,782
     - M5 42%, M3 37%, M7 15%, M2 3%, M4 3%, M6 1%
   * - Fill, stations to partitions
     - 3,906
     - 184,479
     - M5 24%, M4 19%, M6 19%, M3 17%, M7 17%, M2 3%
   * - Credit, register to pin
     - 2
     - 50
     - M5 71%, M6 26%, M2 2%
   * - Query, buffer register to stations
     - 900
     - 44,119
     - M5 38%, M3 30%, M7 28%, M2 2%, M4 2%, M6 1%
   * - Query, stations to partitions
     - 2,163
     - 86,561
     - M4 23%, M5 22%, M6 21%, M3 15%, M7 15%, M2 4%
   * - Command, sequencer to stations
     - 508
     - 12,193
     - M3 25%, M4 24%, M5 22%, M7 14%, M2 8%, M6 6%
   * - Command, stations to partitions
     - 565
     - 6,531
     - M4 31%, M3 24%, M2 23%, M5 13%, M7 6%, M6 3%
   * - Partial, partitions to stations
     - 1,260
     - 41,507
     - M5 35%, M3 30%, M7 23%, M4 8%, M6 2%, M2 1%
   * - Partial, stations to combine
     - 1,145
     - 18,225
     - M5 34%, M3 29%, M4 16%, M2 9%, M7 7%, M6 4%
   * - Reset, pin to synchronizer
     - 2
     - 23
     - M5 64%, M4 20%, M3 14%, M2 1%
   * - Reset, pipeline to stations
     - 35
     - 1,901
     - M5 37%, M7 25%, M3 21%, M4 10%, M2 5%, M6 3%
   * - Reset, stations to partitions
     - 7
     - 332
     - M6 40%, M3 33%, M5 10%, M4 9%, M7 8%

The long runs along the spine are vertical and take M5 and M7, as planned,
and also M3, which the plan did not name. Runs into the pins are horizontal
and take M4 and M6.

The fill pins lie on the south edge at x = 242 to 274 um. The fill pin
registers are placed 21 to 147 um above them (centre 111 um), and the query
buffer's output register 63 to 91 um up the spine. The combine input
registers span y = 117 to 269 um and the core reset synchronizer stands at
y = 18 um. The partitions' spine edges are at x = 226.6 um (west) and
296.8 um (east). In the partition's abstract of this layout the pins of the
south row span y = 78 to 213 um and those of the north row y = 328 to 463 um,
the fill pins 88 to 158 um and 337 to 407 um.

.. list-table::
   :header-rows: 1
   :widths: 24 22 27 27

   * - Station
     - Centre (um)
     - Register to pin, west (um)
     - Register to pin, east (um)
   * - South fill
     - 261.8, 121.6
     - 36.2 mean, 54.5 most
     - 36.2 mean, 60.7 most
   * - South query
     - 281.7, 139.8
     - 56.1 mean, 67.9 most
     - 16.2 mean, 35.8 most
   * - South command
     - 261.8, 129.2
     - 10.8 mean, 45.0 most
     - 13.3 mean, 29.7 most
   * - South partial result
     - 260.7, 145.2
     - 14.9 mean, 27.3 most
     - 35.8 mean, 73.4 most
   * - North fill
     - 261.8, 171.7
     - 234.0 mean, 287.5 most
     - 233.8 mean, 285.2 most
   * - North query
     - 282.2, 236.5
     - 207.7 mean, 312.1 most
     - 166.9 mean, 285.8 most
   * - North command
     - 265.6, 362.1
     - 31.5 mean, 262.7 most
     - 26.4 mean, 246.6 most
   * - North partial result
     - 262.4, 253.5
     - 146.7 mean, 195.5 most
     - 117.3 mean, 147.4 most

The south stations and the north command station sit level with their
row's pins. The north fill, query and partial-result stations do not. The
placer left them down the spine, nearer their sources, so that their
registers stand 117 to 234 um from the north pins on average. The latency
is the same either way, and these legs close with the slack given in "Slack",
but the north fill and query legs spend about 430 ps against the top's 296 ps
(see "Port budget").
Placing the north stations level with the north pins, as planned, is the
fix.

Slack
-----

Both levels were timed flat by ``make check-flat-timing`` on the routed
netlists and the router's parasitics of the layout "Fifth layout" (partition
of commit 213bd74, top of commit df1a95e). The partition's netlist is linked
four times into the top's, the top's SPEF is read with the partition's SPEF
once for each instance, and the top's constraints apply, one mode and corner
per session. The partitions' memories keep the 10% derate of the partition's
constraints. The table gives each leg's worst setup slack at SS and worst
hold slack at FF in mode func, over all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Leg
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst setup endpoint
   * - Fill, pins to pin registers
     - 31.4
     - 14.4
     - ``u_fill_tracker``
   * - Fill, pin registers to stations
     - 81.2
     - 8.2
     - ``u_south_fill``
   * - Fill, stations to partitions
     - 66.3
     - 89.1
     - ``u_part3``
   * - Credit, ``fill_valid`` to the tracker
     - 85.3
     - 47.9
     - ``u_fill_tracker``
   * - Credit, register to ``fill_credit``
     - 103.3
     - 91.2
     - ``fill_credit``
   * - Query, buffer register to stations
     - 99.1
     - 29.2
     - ``u_north_query``
   * - Query, stations to partitions
     - 84.1
     - 83.6
     - ``u_part1``
   * - Command, sequencer to stations
     - 140.5
     - 17.6
     - ``u_north_command``
   * - Command, stations to partitions
     - 118.9
     - 77.8
     - ``u_part3``
   * - Partial result, partitions to stations
     - 118.1
     - 34.9
     - ``u_north_result``
   * - Partial result, stations to combine
     - 155.9
     - 16.2
     - ``u_park_controller``
   * - Reset, ``core_rst_n`` to the synchronizers
     - 683.7
     - not timed
     - ``u_core_reset_sync``
   * - Reset, pipeline to stations
     - 308.2
     - 22.6
     - ``u_north_command``
   * - Reset, stations to partitions
     - 159.4
     - 98.5
     - ``u_part1``

Every leg meets setup at SS with 31.4 ps or more and hold at FF with 8.2 ps
or more. The least setup is on the fill pins, whose budgets count from the
mean clock arrival of every register on the die. The least hold on four legs
(8.2, 17.6, 16.2 and 22.6 ps) is a scan link from a neighbouring flop on the
same chain into a station or reset register, not a bus path. The worst
partial-result path into the combine side ends at the park controller, which
counts the stations' valids as part of its idle condition. The hold of the
core reset's pin is cut by the constraints, since the reset asserts
asynchronously. Over the whole design, mode func has 18.1 ps of setup slack
at SS (inside ``u_part1``'s online softmax) and 8.2 ps of hold slack at FF.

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
     - 109.7
     - 78.3
     - 276.6
     - 34.9
   * - ``u_part1`` (R0, north)
     - 69.4
     - 85.0
     - 135.0
     - 61.9
   * - ``u_part2`` (MY, south)
     - 126.2
     - 77.8
     - 213.2
     - 37.4
   * - ``u_part3`` (MY, north)
     - 66.3
     - 81.3
     - 118.1
     - 51.5

The chain inputs meet setup in mode func too, the least being 123.6 ps at
``u_part3``.

In mode shift the least setup slack over the whole design is 458.1 ps at SS,
on the maximum delay of the length crossing into ``u_length_receiver``. The
least hold slack at FF in mode shift is 8.2 ps (run "Fifth layout",
``make check-flat-timing``).

What was not run
----------------

The flat run reads the router's parasitics rather than the sign-off command's
extraction, and the analyzer grounds their coupling capacitance, so no
crosstalk was analyzed. In mode shift the flat check holds the clock gates'
test enables at 0, because the analyzer passes no clock through a gate whose
test enable is held at 1 and would leave the gated registers untimed. The
command and reset latencies are counted from the RTL and not simulated, and
the bench from a parked engine ran on the RTL only, not on the final
netlists. The flat check reports one full path for each partition and port
group, the one with the least slack, so the port budget table shows that
path and not the one that spends the most. On the north query leg the path
to ``u_part3`` spends 430 ps, 2 ps more than the one shown. The pin spans in
"Route and layers" are read from the partition's abstract, not from the
bus-routes report. The memories have a typical view only, so every path
through them rests on that view and its 10% derate, and is an estimate.
