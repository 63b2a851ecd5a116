Top sign-off, first attempt
===========================

The first whole ``signoff run`` of the top ran on the layout of commit 209d5ed
while a CI trial ran beside it. It was stopped after 16 minutes, when the
machine's free memory fell to 3 GB, with these checks judged:

::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_hburst[0], ...
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 122 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_hclk.reset (hclk), ...
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        39 of 45 items passed
           fail recovery/shift/SS: -2.9566 ns (at least 0), core_rst_n to u_core_reset_hclk.reset$_DFF_PN1_/SETN; 2 of 4 endpoints miss
           fail removal/shift/SS: -0.098104 ns (at least 0), core_rst_n to u_core_reset_sync.first$_DFF_PN1_/SETN; 2 of 2 endpoints miss
   PASS  corners      11 of 11 items passed

Each failure was a missing statement rather than a design fault:

- The unread inputs are AHB-Lite fields that a word-wide register file with
  no bursts does not need (the two low address bits, ``hburst``, ``hprot``,
  ``htrans[0]`` and the upper half of ``hwdata``). They are listed under
  ``[[allow]]`` with that reason (commit 79a6a13).
- The crossings are the two four-phase handshakes (synchronized request and
  acknowledge levels), the core reset into its two synchronizers, and the
  length and status snapshot held under their requests. Each is listed by its
  scheme (commit 79a6a13).
- In shift mode the SDC gave ``core_rst_n`` a 30% input delay on
  ``core_clk``, so its paths into the ``hclk`` reset synchronizer were timed
  as synchronous. It now carries the one-period bound and no hold check in both
  modes, as in the functional mode (commit 1593a81); the early checks then
  pass on the placed top (sdc 23 of 23, constrained 19 of 19).

Not judged in this attempt: bench, coverage, mutants, gate simulation, rtl,
routing, power, drop, DRC, LVS, clocks, the levels check and the goals. The
setup and hold items of the functional mode passed at all three corners.
