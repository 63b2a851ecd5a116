Top mutants after three rounds of tests
=======================================

The top's mutation check stays open at 24 of 30 mutants caught (80%) against
the bar of 26 (85%), from the whole sign-off run of the fifth layout (started
at commit aa80860; signoff/pending). The control draw passes at 14 of 20
(70%, bar 70%). This record traces each survivor of that run through the RTL
and gives the three rounds of tests that led to the figure.

Rounds of tests
---------------

1. The ``mirror`` and ``ranges`` runs (commit c824c25, record "Mutants") took
   the rounding and conversion survivors: the top from 22 to 25 of 30 on the
   draw of that time.
2. A capture-register assertion bound into the four memory wrappers, and the
   ``steps_wrap`` run, which deposits the ``STEPS`` count below bit 19 and
   below the wrap (record "Parking bench and the top's survivors"). Both
   fail on hand-made copies of their mutants, but both reach into the
   design: the sign-off command's design check refuses a bind, and its
   mutation and gate-level runs read a flattened design in which no
   hierarchical name stands. They run in ``make ci-probes`` on the RTL only.
3. The park gate's bench runs (park then wake by a fill beat, a query beat
   or a ``STEP_LEN`` write, core and AHB reset while parked, credits held by
   the fabric), added with the park gate; every transfer and result is
   checked bit for bit, so a mutant that loses a wake or a transfer fails
   them.

Survivors of the fifth layout's run
-----------------------------------

From mutants/mutants.csv of that run:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Number
     - Change
     - Why no bench run can see it
   * - 5, 21, 25, 31
     - the read-capture enable ``read_done <= ce & ~we`` of the wrappers
       ``u_part1.u_output_fold.u_output_1``, ``u_part2.u_tile_memory.u_kv_a1``,
       ``u_part0.u_tile_memory.u_scale_b`` and ``u_query_buffer``, with
       ``~we`` stuck at 1 (21: ``we`` stuck at 0)
     - The capture register then also loads on the edge after a write, with
       the word that the write replaced, one cycle after its consumer has
       sampled the read data. For the query buffer this was read again for
       this record: the quantizer reads raw words at phases 0 and 1 and
       writes codes at phase 2, and its first stage samples the phase-1 word
       on the edge before the write's stale word arrives. The partition's
       consumers were traced in the record "Mutants" with the same finding;
       there a macro that a slot reads is written only by a fill beat for
       which the fabric has no credit, which the interface forbids.
   * - 24
     - bit 19 of ``u_result_fifo.steps`` stuck at 0
     - It shows after 2^19 steps (524,288), far past what the bench's 40 s
       allow.
   * - 26
     - ``!length_wake`` stuck at 1 in the park controller's
       ``quiet = idle && !fill_wake && !query_wake && !length_wake``
     - The term is redundant: ``idle`` is ``engine_quiet && status_settled``,
       and ``engine_quiet`` holds the length receiver's ``quiet``, which is
       ``!request && ...`` with ``request`` the same net as ``length_wake``.
       The mutant is therefore equivalent. The sign-off command's proof,
       which reads the whole top with its four partitions, did not end
       within its time, so the mutant stands as a survivor.

The fifth layout's record said that mutant 26 needed a ``STEP_LEN`` write in
the cycle that the idle count completes. That was wrong: with the term
redundant, no such run can catch it.

Survivors of the control draw (14 of 20, at the bar) are listed in the same
file; two of them (100 in the fill tracker's and 108 in the length
receiver's quiet term) only decide whether the park gate closes, which no
port shows.

What would change the figure
----------------------------

By the tracing above, no survivor changes a port within a run that the
bench can make, so no further test of the sign-off bench reaches them; the
design and the draw are not changed to remove a mutant. The figure stands at 24 of 30, and the
top is not signed off on this check.

Mutants run with the sign-off command's version 1.6d
-----------------------------------------------------

``signoff run signoff/berwick_attn.toml --only mutants -j 6`` on commit
e55821e, with ``patience = 10`` added to a working copy of the
configuration, ran from 11:55 to 12:15 UTC on 2026-12-23 (1,216 s) and gave
25 of 30 caught (83.3%, bar 85%) and 14 of 20 in the control draw:

::

   OPEN  mutants      1 of 2 items passed, 1216 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

This version proves mutant 26 (the redundant ``!length_wake`` term)
equivalent by a combinational proof of the term, and the mutant drawn in its
place (32, ``u_south_query.bank`` stuck at 1) fails the run
``test=outliers,seed=2``. The other five survivors stand as traced above.
The larger ``patience`` did not change the proofs' limits: their command
lines carry the same 20 s of CPU for each proof and 97 s for each spread
analysis as in the release run, so the new figure comes from the new
version, and ``patience`` stays out of the committed configuration. The
spread analyses of the four capture enables and of ``STEPS`` bit 19 ran out
of their 97 s (the query buffer's at depth 63), so none of them is set
aside. With 25 of 30 the top stays one mutant short of the bar.
