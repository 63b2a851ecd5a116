Parking bench and the top's survivors
=====================================

The bench gained two runs for the park gate at the root of ``core_clk`` and a
set of RTL-only runs that reach into the design. Every transfer and result
is checked bit for bit against the model, as in the other runs.

Bench runs
----------

The bench may hold twelve runs, so the seven parking tests share two of them.
Each test starts from a reset and can also be run alone by its own name.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Case
   * - ``+test=park_wake``
     - ``park_wake_fill``
     - A fill beat in the first cycle after the gate closes, then a fill
       beat after 300 parked cycles (P6)
   * -
     - ``park_wake_query``
     - The same with a query beat (P6)
   * -
     - ``park_wake_length``
     - A ``STEP_LEN`` write to a parked engine returns 16 credits within 200
       cycles with fill and query held back
   * - ``+test=park_reset``
     - ``park_core_reset``
     - Core reset while parked and in the cycle the gate closes, each held
       for just over the 4-cycle minimum, then a normal step (P5)
   * -
     - ``park_ahb_reset``
     - AHB reset while parked, then ``STEP_LEN``, ``STATUS`` and ``STEPS``
       each read with the address phase in the first cycle after release (P2)
   * -
     - ``park_credits``
     - No credit after a core reset with no length, exactly 16 once a length
       is pending and none while parked (P4), then parked in mid-tile with 16
       credits at the fabric
   * -
     - ``park_status``
     - Parked with no AHB traffic for 2,000 cycles, the first ``STATUS`` read
       is ``PARKED`` alone; after a wake with no AHB traffic the first read is
       ``BUSY`` without ``PARKED`` (P1)

While parked, every test checks that ``fill_credit`` and ``result_valid`` stay
low and ``query_ready`` holds its value. The latency bench has a ``+parked``
mode that starts each single credit beat, the fill and the query group from a
parked engine, and ``ci-latency`` runs both modes.

RTL-only runs
-------------

``tests/probes/run.sh`` (``make ci-probes``) builds the bench with
``RTL_PROBES`` and ``PARK_PROBES`` and runs every run of design.json and
``steps_wrap``. These checks cannot go into the sign-off bench. Its design
check counts a ``bind`` as reaching inside the design (``bench/inside``: "4
places where the bench reaches inside the design"), and its mutation runs
simulate one flattened module, read without assertions, in which neither the
wrappers nor the counter's name exist.

- The assertion of ``tb/sram_capture_check.sv``, bound into the four SRAM
  wrappers, fails when a capture register changes on an edge that no read
  preceded.
- With ``PARK_PROBES``, ``u_park_controller.park_open`` must be low whenever
  ``STATUS.PARKED`` reads 1 (within 200 cycles) and throughout a parked
  window, and the wake and reset cases that name the closing cycle act just
  after ``park_open`` falls. Without the probe they act once ``STATUS.PARKED``
  reads 1.
- ``steps_wrap`` deposits ``STEPS`` at 0x7FFFE and 0xFFFFFFFE while parked and
  reads it after each of three steps, across bit 19 and across the wrap.

Each check was seen to fail on a hand-made mutant in a scratch copy:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failure
   * - ``sram_256x64``: ``read_done <= ce``
     - ``+test=outliers +seed=2``
     - ``u_part0.u_output_fold.u_output_0.u_capture_check``: capture register
       changed with no read
   * - ``result_fifo``: ``steps`` bit 19 held at 0
     - ``+test=steps_wrap +seed=11``
     - ``STEPS`` after step 1 from 0x7FFFE reads 0, expected 0x80000
   * - Latency bounds one below each figure (``+parked +tighten=``)
     - ``tests/latency/run.sh``
     - fill 5 against 4, credit 1 against 0, query 3 against 2, partial 2
       against 1

Results
-------

The RTL is the park gate of commit 14aefc6 with the parking documents of
commit 4fcb107, merged in 701498e. ``tests/probes/run.sh`` with both probe sets:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``workload`` to ``maxima`` (seeds 1 to 10), capture assertion on
     - pass
   * - ``+test=park_wake +seed=11``
     - pass
   * - ``+test=park_reset +seed=12``
     - fail: "query_ready fell before beat 63 was taken" at cycle 6622,
       three cycles after the release of the core reset while parked
   * - ``+test=park_reset +seed=12 +park_reset_edges=4``
     - pass
   * - ``park_ahb_reset``, ``park_credits``, ``park_status`` alone (seeds 25
       to 27)
     - pass
   * - ``+test=steps_wrap +seed=13``
     - pass
   * - Latency bench, default and ``+parked``
     - pass, fill 5, credit 1, query 3, partial 2 edges in both

The miss is the minimum core reset width. Held low from a quarter period after
one edge to a third of a period after the fourth edge that follows (4.08
cycles), a core reset of a parked engine lets ``query_ready`` rise after
release and fall again with no group taken. One edge more (5.08 cycles)
passes, as does the 10-cycle reset of ``+test=park``. The interface asks for
at least 4 cycles, so the design needs about one cycle more than it states.
The cause inside the reset path was not traced, and the test stays at the
stated minimum.

The sign-off command's mutation check (``--only mutants``, -j 3) on the merged
RTL stops before drawing, because ``park_reset`` fails with no mutant on. On
the RTL before the merge (commit ec71df3, the bench with both new runs) it
caught 25 of 30 and 16 of 20 in control logic, with the same five survivors:
the four read-capture enables and bit 19 of ``STEPS``. The new sign-off runs
kill none of them, and the two checks that do (the capture assertion and
``steps_wrap``) cannot run in mutation, as above.

After the status sender change of commit d964aa9 (merged in 23a1d94),
``park_reset`` fails at the same cycle, and ``park_wake``, ``park_reset`` with
``+park_reset_edges=4``, ``steps_wrap`` and ``outliers`` pass.

The cause is the query group state, which is always on but is reset by the
gated pipeline's copy of the core reset. A reset that wakes a parked engine
reaches that pipeline three edges late (two in the reset's synchronized copy,
one in the park controller's register), so the synchronizer released
``query_ready`` while the group state still held its ready bit from before the
reset. ``query_ready`` is now also held low while that copy is high (commit
8a72165). ``tests/probes/run.sh`` then passes ``+test=park_reset +seed=12`` at
the stated minimum, ``+test=park_wake +seed=11`` and ``+test=workload +seed=1``.

Not run: the sign-off bench check on the merged RTL with the final tests (its
mutation runs without mutants stand in for it), gate-level simulation, and a
hand-made mutant for each park probe.
