Flat timing of the first layout
===============================

The layout of commit 209d5ed was timed flat by ``make check-flat-timing`` at
commit 6b7c834: the partition's routed netlist linked four times into the
top's, the top's SPEF and the partition's SPEF once for each instance, and
the top's constraints, in modes func and shift at SS and FF, one session
each. A session took 9.6 to 10.0 minutes with four threads and 8.6 GB. Every
one of 120,813 registers is clocked and every driven net annotated (341
drivers without a load have no wire).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Negative, not known
   * - func, SS
     - -8.27
     - -121.62
     - -1.22
     - -1.22
     - 2
   * - func, FF
     - +187.94
     - 0
     - -9.73
     - -134.00
     - 0
   * - shift, SS
     - +467.03
     - 0
     - +13.69
     - 0
     - 0
   * - shift, FF
     - +613.87
     - 0
     - +1.46
     - 0
     - 0

Three causes account for every negative endpoint.

The partition's own path from ``u_query_register.active_half`` to
``u_dot_product_array.quad_sum[4]`` misses by 6.5 ps in each copy, as it
does alone on the flow's parasitics (-6.6 ps); the partition's sign-off times
it at +3.0 ps on its own extraction. It stands in tests/timing/known.txt.

Read flat, the top's constraints count the port budgets from the mean clock
arrival of all 120,813 registers, which lies 16.0 ps (SS) and 17.2 ps (FF)
ahead of the mean of the top's own 12,079. Input hold from the ports is
therefore that much worse than in the top's own analysis: 62 pin registers of
``fill_data`` miss by up to 8.2 ps at FF, and ``result_ready`` into
``u_result_fifo.stored[1]`` by 9.7 ps at FF and 1.2 ps at SS. Against its own
registers, the top's routed report has no hold path below +5.4 ps. These
endpoints stand in the known items, with a floor of -17 ps.

In mode func, the chain inputs of the north row miss setup at their first
flop: ``scan_in[12]`` into ``u_part3/u_tile_memory.u_kv_b0.rdata[25]`` by
8.27 ps and ``scan_in[4]`` into ``u_part1`` by 1.97 ps. The constraints give a
chain end 74 ps. The path crosses the die in 165 ps of repeaters and then
takes 347 ps through the partition's chain input buffer and three slew
buffers, since the chain's first flop lies deep in a KV column. The top's
routed timing, which times the partition by its Liberty view, had no negative
path. Not fixed here: a chain that starts at the spine edge, or a
functional-mode exception with its reason, would close it.

::

     74.00  707.02 ^ input external delay
     10.02  717.04 ^ scan_in[12] (in)
     35.12  882.01 ^ load_slew7905/Y (BUFx6f_ASAP7_75t_SL)
     62.46  944.48 ^ u_part3/scan_in_0_buffer/Y (BUFx2_ASAP7_75t_R)
    135.02 1200.80 ^ u_part3/load_slew12863/Y (BUFx10_ASAP7_75t_R)
     28.51 1229.31 ^ u_part3/u_tile_memory.u_kv_b0.rdata[25]$_DFFE_PP_/SI
     -8.27   slack (VIOLATED)

Before commit 1593a81, mode shift gave ``core_rst_n`` a 3,000 ps input delay
and none of its exceptions. The first flat runs then failed the core-to-AHB
bound into ``u_core_reset_hclk`` (-2,946 ps at SS, -2,676 ps at FF) and the
removal check at ``u_core_reset_sync`` (-95 ps at SS, -65 ps at FF), as the
top's own sign-off had. With the exceptions in both modes, mode shift passes
at both corners.

The analyzer propagates no clock through a clock gate whose test enable is
held at 1. With the case analysis of mode shift as the constraints give it,
119,971 of the 120,813 registers had no clock and their paths went untimed,
without any message. The check holds the gates' test enables at 0 instead,
which lets the clock through as an unknown enable does, and it fails whenever
a register is left without a clock. Whether the sign-off command's shift mode
times the gated registers was not checked.
