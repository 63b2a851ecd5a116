Hold repair of missed ends only
===============================

The fifth layout has 10,448 hold buffers in the partition (8.5% of 123,365
cells) and 4,665 at the top (9.5% of 49,209), against the aim of a few
percent. This trial finds the cause in the repair itself and takes both
levels to 3.9% and 2.9%, with setup slack better and every sign-off timing
check run on it passing. It is a trial: the fifth layout stays the design of
record, and the switches that make this layout are off in the flow until
both whole sign-off runs are made on it.

Cause
-----

The logs of the fifth layout's partition give the hold buffers by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends under the margin
     - Hold buffers added
   * - After the tree (margin 12 ps, scan links 6 ps)
     - 2,466 and 23
     - 2,780 and 81
   * - After global routing (stock repair, 12 ps for all)
     - 1,211
     - 4,669
   * - After detailed routing (12 ps, scan links 6 ps)
     - 7
     - 2,876

After detailed routing, 7 ends lay under the 12 ps margin (the least at
9.4 ps), and the repair added 2,876 buffers and left the least hold slack at
18.1 ps. The hold repair of the place-and-route tool pads by default the ends
that already meet the margin narrowly, as its own help for ``repair_timing``
states (``-hold_missed_only`` keeps nothing in hand at ends that meet the
margin), and ``repair_routed_timing`` passes its ``-hold_args`` to that
repair. Counting the database of each stage (``hold*`` instances) gives
2,903 after the tree, 7,572 after global routing and 10,448 after detailed
routing, matching the logs. The global-route stage also gave the scan links
the full 12 ps, since the stock repair there knows no scan margin.

Change
------

Two switches, both off in the fifth layout and in the flow as committed:

- ``HOLD_MISSED_ONLY = 1`` (flow/scripts/hold_args.tcl) adds
  ``-hold_missed_only`` to the hold repair after the tree, after global
  routing and after detailed routing. Each later stage still repairs the
  ends that its wires push under the margin, so the margins stay as they
  were: 12 ps on functional paths and 6 ps on scan links in the partition,
  12 and 3 ps (5 ps after routing) at the top.
- ``GRT_SCAN_MARGIN = 1`` (flow/scripts/global_route_repair.tcl) gives the
  repair after global routing the scan links' own margin, as the other two
  stages already do.

Run
---

Both levels from the fifth layout's placed databases, with the flow of
commit f9e18d9 and both switches on (4 threads), the top with the new
partition's views. Cells exclude taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers after the tree, global and detailed routing
     - Hold buffers
     - Cells
     - Share
     - Flow setup / hold (ps)
   * - ``attn_part``, fifth layout
     - 2,861 / 4,669 / 2,876
     - 10,448
     - 123,365
     - 8.5%
     - +18.1 / +10.3 after routing
   * - ``attn_part``, this trial
     - 2,560 / 1,944 / 26
     - 4,572
     - 116,948
     - 3.9%
     - +21.5 / +6.4 at the final report
   * - ``berwick_attn``, fifth layout
     -
     - 4,665
     - 49,209
     - 9.5%
     -
   * - ``berwick_attn``, this trial
     - 1,088 / 222 / 37
     - 1,347
     - 45,688
     - 2.9%
     - +58.3 / +3.9 at the final report

Sign-off checks on the trial partition (``signoff run --only
slack,clocks,electrical``, a partial run, SIGNOFF PARTIAL):

::

   PASS  electrical   13 of 13 items passed, 1167 s
   PASS  slack        36 of 36 items passed, 1171 s
   PASS  clocks       10 of 10 items passed, 3876 s

   func  SS  setup +24.4 ps  hold +13.9 ps
   func  TT  setup +220.3    hold +10.6
   func  FF  setup +255.1    hold  +6.4
   shift SS  setup +6687.2   hold +13.9
   shift FF  setup +6810.4   hold  +6.4

The same checks on the trial top (``--only slack,electrical``):

::

   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        42 of 42 items passed, 434 s

   func  SS  setup  +66.4 ps  hold +19.5 ps
   func  TT  setup +178.9    hold +12.1
   func  FF  setup +227.2    hold  +2.6
   shift SS  setup +421.8    hold +19.5
   shift TT  setup +530.0    hold +12.1
   shift FF  setup +589.8    hold  +2.6

The fifth layout's partition read +21.3 ps of setup and +9.7 ps of hold in
its whole run, and its top +31.1 ps and +8.1 ps. The least hold slack is now on a functional path inside the
outlier gather (``u_outlier_gather.product[1][23]`` to
``u_low_pair.s1_near_sign``), 5.6 ps under the flow's margin.

What is open
------------

- No whole sign-off run, no flat timing and no own checks were made on this
  layout; the flat hold margin inside a partition was 1.5 ps under the
  partition's own figure on the fifth layout, which the +6.4 ps covers.
- The top's least hold slack at sign-off, +2.6 ps at FF from
  ``u_fill_tracker.beat_data[323]`` to ``u_north_fill.data[323]``, is 2.4 ps
  under the flow's 5 ps margin after routing. Before the sixth layout the
  top's routed hold margin should rise so that sign-off keeps the fifth
  layout's few picoseconds in hand; the cost is a few of the buffers saved.
- The top's functional setup slack at SS rose from +31.1 to +66.4 ps. The
  fifth layout's least setup slack was on an input port path,
  ``fill_data[402]`` to ``u_fill_tracker.beat_data[402]``, whose hold
  repair had padded it; in this trial the least is inside the combine
  unit's multiplier (``u_combine.multiplier_a_q[0]`` to
  ``u_combine.u_multiplier.s1_part[0][27]``). An earlier version of this
  record gave the shift mode's +421.8 ps as the functional figure.
- Turning both switches on makes the sixth layout, which needs both whole
  sign-off runs before it replaces the fifth.

Both switches are on from commit b055882, which makes the sixth layout with
the top's routed hold margin raised and a flow-only hold margin on the
stream inputs; flat timing on this trial failed hold at FF by up to
6.45 ps on those inputs (record "Sixth layout: hold repair of missed ends
only").
