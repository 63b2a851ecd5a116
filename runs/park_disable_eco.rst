Park-disable ECO on the released top
====================================

Release 1.2 adds ``CONTROL.PARK_DISABLE`` at 0x018, a register bit that
keeps ``core_clk`` running, as an ECO on release 1.1's routed top. The
frozen design's RTL, scripts and configurations are unchanged. The RTL and
bench changes are patches in eco/park_disable/ that ``make eco`` applies to
a copy under build/eco/park_disable/, and the stage
(eco/park_disable/park_disable.tcl) edits the top's final database. The
partition is not touched. The figures below are from the build of commit
6627b27 in the development build folder, whose release 1.1 databases are
those of the clean-checkout build of release 1.1, and from the sign-off
command's run of every check but mutants and DRC on it (``--out
build/so_eco_rec``).

Edits
-----

The stage edits only where the change enters (review case E2). The cells
of the frozen netlist that it names are the drivers of the two terms it
extends, found in the released netlist by tracing the count, open and
parked registers' inputs.

.. list-table::
   :header-rows: 1

   * - Point
     - New cells
   * - ``CONTROL`` flop on the free ``hclk`` leaf of the register file,
       stitched into chain 19 between ``length_error`` and
       ``length_written``
     - SDFHx1, an inverter for the true output, and a BUFx4f of its own for
       the 135 um wire to the synchronizer
   * - 0x018 write decode from the inverted outputs of ``access_word``,
       ``access_valid``, ``access_write`` and ``access_bad_size``, and the
       next state (cleared by ``ahb_hresetn``, loaded from ``hwdata[0]``)
     - AND5, AND3, NOR2, AND3, NOR2, NAND3, inverter, OA221
   * - Read data bit 0, ahead of its output buffer
     - AO21
   * - Two-flop synchronizer on the park controller's free ``core_clk``
       leaf, stitched into chain 17 between the controller's count flops
     - two SDFHx1, two inverters
   * - The park controller's quiet term (ahead of the idle count and the
       open register) and the sequencer's idle clear
     - AND2, OR2

That is 18 cells: no hold buffer or antenna diode was needed, and no start
cell was moved, resized or removed. The new cells took the sites nearest
their anchors that fill had left free. OpenROAD's legalizer refused all of
them (DPL-0036) with every start cell locked, so the stage searches the
rows itself. The 33 fill and decap cells that overlapped a new cell were
removed, the rest of the fill went back under its own name and place, and
the gaps were filled again. The 42 nets whose pins changed (the clock
leaves and scan enables of the new flops among them) were routed again
incrementally, with no router violation and no antenna violation.

::

   cells added 18
   fill removed 33
   nets rerouted 42
   PASS  frozen       7 of 7 items passed, 148 s
           note: clock_tree: frozen.except allows 3 changes
   figures: cells_added=18 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

The three exceptions are the new flops on existing clock leaves.

The RTL change
--------------

The bit enters the park controller's quiet term, which opens the gate while
the engine is parked. It also enters the sequencer's idle clear, the term
that activity and reset already drive. With the quiet term alone the
sequencer stays parked with the clock running, so the status snapshot
would keep ``PARKED`` at 1 (review case E3). Clearing only the sequencer's
``parked`` flag was tried first: the sequencer then met its park condition
every cycle and sent a PARK command to the partitions each cycle, and the
equivalence check of the stage's first netlist against that RTL failed on
``u_part0.cmd_valid``. Holding the idle count at zero as well stops both.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - ECO
   * - Setup slack at SS (``fill_data[142]``, not a changed path)
     - +7.3 ps
     - +7.7 ps
   * - Hold slack at FF (a shift link in the combine unit)
     - +4.4 ps
     - +4.4 ps
   * - Full-load power at TT
     - 593.57 mW
     - 593.58 mW
   * - Placed cells
     - 45,795
     - 45,813
   * - Timed endpoints
     - 57,112
     - 57,124
   * - Synthesized cells (reference netlist)
     - 36,870
     - 37,324

The flow's own estimate in the stage put the least hold slack of a changed
path at +6.4 ps at FF, into the idle count through the new AND2, and the
least setup slack of one at +222.8 ps at SS. The first build failed the
sign-off electrical check: the one inverter that drove both the local
gates and the wire to the synchronizer gave 458 ps of slew at SS against
320 ps. The BUFx4f for the wire brought the worst pin of the design back to
244 ps, on a net the ECO does not touch.

The sign-off run passed 28 checks, among them frozen, equiv, rtl,
crossings (the new synchroniser entry: 1 crossing), bench, coverage,
gatesim, slack, electrical, clocks, power, ir, LVS and levels. Mutants and
DRC were left to the whole run.

A failure in the build rules is worth noting: the own checks run in the
patched copy, whose files were newer than the levels built in the main
folder, and make in the copy began to synthesize and lay out the partition
again in the main build folder, deleting its results. The partition's
databases were restored from the clean-checkout build of release 1.1 and
compared by SHA-256 with it, and the copy's files are now dated back.
