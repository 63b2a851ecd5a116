Berwick-ATTN specification
==========================

Berwick-ATTN computes decode attention for one KV head group: eight query
heads of 128 dimensions against a KV cache whose keys and values are 4-bit
codes with a per-token scale and zero point. Up to four key channels per token
are outliers, kept in BF16 with their channel index. The engine runs on
``core_clk`` at 1.35 GHz (740.7 ps) in ASAP7 and is built as four identical
hardened partitions (``attn_part``, instances ``u_part0`` to ``u_part3``)
around a spine of top-level logic (``berwick_attn``). Its registers are on the
500 MHz AHB clock ``hclk``.

The ports, registers, transfer formats and the outcome of every conflict are
given in "Berwick-ATTN interface". This document gives the function, the bit-exact arithmetic, the
schedule, the partition boundary and the physical plan. The reference model
(model/attn_model_pkg.sv) implements the arithmetic below bit for bit.

Operation
---------

A decode step needs a step length (1 to 65,535 tokens, written over AHB), a
query group (64 beats of 16 BF16 elements) and the step's KV cache as
``ceil(length / 128)`` tiles of 296 beats each. Tile j of a step goes to
partition ``j mod 4``. Four consecutive tiles form a round, and each
partition runs one pass per round over its tile. In the last round a
partition without a tile runs a pass with a token count of zero, which
changes nothing. A partition's tile holds ``min(128, length - 128 j)`` valid
tokens.

Each pass runs the eight heads over the partition's tile with online softmax,
so that at the end of the step each partition holds, for every head, an
unnormalized output of 128 FP32 values, a running maximum m and a running sum
l. The combine unit then merges the four partial results into the step's
output, 64 beats of 16 BF16 elements in the layout of the query.

Number formats
--------------

BF16 and FP32 are the IEEE binary formats with 8 exponent bits. The
arithmetic uses the following operations. Each result is rounded as if the
exponent range were unbounded, and a rounded FP32 result whose magnitude is
below 2^-126 is then replaced by a zero of the same sign (flush to zero). BF16
or FP32 inputs with a zero exponent field are taken as zero. Infinities and
NaNs never arise from inputs inside the ranges given here; a result above the
FP32 range becomes an infinity, and inputs outside the ranges give
unspecified results.

.. list-table::
   :header-rows: 1

   * - Operation
     - Definition
   * - ``fadd(a, b)``, ``fsub(a, b)``
     - Binary32 addition and subtraction, rounded to nearest even. An exact
       zero sum is +0.
   * - ``fmul(a, b)``
     - Binary32 multiplication, rounded to nearest even.
   * - ``frcp(a)``
     - Binary32 division 1 / a, rounded to nearest even (a is at least 1).
   * - ``i2f(n)``
     - Signed integer to binary32, rounded to nearest even.
   * - ``ldexp(x, k)``
     - x times 2^k, exact (a change of the exponent field).
   * - ``fmax(a, b)``
     - b if b > a, else a.
   * - ``bf16(x)``
     - BF16 x widened to binary32 (exact).
   * - ``rne16(x)``
     - Binary32 x rounded to BF16, nearest even:
       ``(u + 0x7FFF + ((u >> 16) & 1)) >> 16`` on the bit pattern u.

Two conversions recur. ``zfix(z)`` takes a BF16 zero point to an unsigned
12-bit count of 1/256 code steps: it is 0 for a negative z or a zero exponent
field, otherwise ``round(|z| * 256)`` with halves rounded up, limited to
4,095. With ``z = (128 + f) * 2^(e - 134)`` (f the 7 fraction bits, e the
exponent field) that is ``(128 + f) << (e - 126)`` for e of 126 and above, and
``((128 + f) + 2^(k - 1)) >> k`` with ``k = 126 - e`` below.

``exp2fix(x)`` approximates 2^x for x <= 0 as an unsigned fixed-point number
with 16 fraction bits (0 to 65,536):

- ``N = min(2047, floor(-x * 64 + 1/2))``, computed exactly
- ``exp2fix(x) = T[N mod 64] >> (N div 64)``, and T[0] for x above 0
  (which the arithmetic never produces)
- ``T[b] = floor(65536 * 2^(-b/64) + 1/2)`` for b = 0 to 63, so T[0] is
  65,536 and T[63] is 33,125.

The table has no ties, so every floating-point evaluation of the formula gives
the same integers.

Query quantization
------------------

Query beat b holds elements 16(b mod 8) to 16(b mod 8) + 15 of head b div 8,
element i in bits 16i + 15 to 16i. Each head is quantized to INT8 with a
power-of-two scale, so that rescaling is exact:

- ``Eq`` is the largest exponent field over the head's 128 elements.
- For an element with sign s, exponent field e and fraction f: if e is 0 the
  code is 0; otherwise ``k = Eq - e + 1``, ``c = ((128 + f) + 2^(k - 1)) >> k``
  (0 when k exceeds 9), ``c = min(c, 127)``, and the code is c or -c by s.
- ``Q`` is the sum of the head's 128 codes (signed, 15 bits).
- The head's query scale is ``2^(Eq - 133)``.

Software folds the softmax temperature and log2(e) into the query, because the
engine's softmax is in base 2: ``weight = 2^(score - max)``. For standard
attention the query is multiplied by ``log2(e) / sqrt(128)`` before it is sent.

Scores
------

For token t of a tile and head h (q the head's codes, k the token's key codes,
sk and zk its key scale and zero point as BF16):

- ``D = sum over d of q[d] * k[d]`` over all 128 dimensions.
- For each outlier entry i of the token with its valid bit set (channel c,
  value v): ``Dout += q[c] * k[c]``, ``Qout += q[c]``,
  ``p_i = fmul(i2f(q[c]), bf16(v))``; an entry without the valid bit gives
  ``p_i = +0`` and adds nothing. Entries naming one channel twice are each
  applied.
- ``P = fadd(fadd(p_0, p_1), fadd(p_2, p_3))``
- ``A = 256 * (D - Dout) - zfix(zk) * (Q - Qout)`` (signed integer, 30 bits)
- ``s = ldexp(fadd(fmul(bf16(sk), ldexp(i2f(A), -8)), P), Eq - 133)``

The key code stored at an outlier channel is thereby removed from the score
and replaced by the BF16 value.

Online softmax and value accumulation
-------------------------------------

Each partition keeps, for each head h, a flag ``valid[h]`` (cleared at the
start of a step), a running maximum ``m[h]``, a running sum ``l[h]`` and the
running output ``O[h][d]`` for d = 0 to 127.

A tile with count n > 0 tokens is processed for head h as follows. Tokens at
and above n are masked: they take no part in the maximum and have weight 0.

1. ``mt = fmax`` over the scores of the n valid tokens, in token order from
   token 0.
2. ``mn = valid[h] ? fmax(m[h], mt) : mt``;
   ``r = valid[h] ? ldexp(i2f(exp2fix(fsub(m[h], mn))), -16) : +0``.
3. For each valid token t with value scale sv (exponent field ev, fraction
   fv) and value zero point zv:

   - ``pt = exp2fix(fsub(s_t, mn))``
   - ``w = 0`` if ev is 0; else with ``sh = 15 + Gv - ev``,
     ``w = (pt * (128 + fv) + 2^(sh - 1)) >> sh`` (0 when sh exceeds 40).
     w lies in 0 to 510.
   - ``S[d] += w * vcode[t][d]`` for every dimension,
     ``Z += w * zfix(zv)``, ``Psum += pt``.

   Gv is the largest exponent field of the value scales of all 128 tokens of
   the tile as filled, masked tokens included.
4. With ``A[d] = 256 * S[d] - Z`` (signed, 30 bits):
   ``term[d] = ldexp(i2f(A[d]), Gv - 143)`` and
   ``lterm = ldexp(i2f(Psum), -16)``.
5. If ``valid[h]``: ``O[h][d] = fadd(fmul(O[h][d], r), term[d])`` and
   ``l[h] = fadd(fmul(l[h], r), lterm)``. Otherwise ``O[h][d] = term[d]``
   and ``l[h] = lterm``. Then ``m[h] = mn`` and ``valid[h] = 1``.

A tile with count 0 changes nothing. With ``w`` defined this way, each token
adds ``w * 2^(Gv - 135) * (vcode - zv)``, which approximates
``2^(s - mn) * sv * (vcode - zv)``.

Combine and output
------------------

At the end of the step, for each head h, over the partitions i whose
``valid[h]`` is set (at least one is, because the length is at least 1):

- ``M = fmax`` of their m, in partition order from the lowest.
- ``e_i = ldexp(i2f(exp2fix(fsub(m_i, M))), -16)``
- ``L = fadd(...fadd(fadd(+0, fmul(l_a, e_a)), fmul(l_b, e_b))...)`` over
  those partitions in increasing order.
- ``f_i = fmul(e_i, frcp(L))``
- ``y_i[d] = fmul(O_i[d], f_i)`` for those partitions, and +0 for the others.
- ``out[d] = rne16(fadd(fadd(fadd(y_0[d], y_1[d]), y_2[d]), y_3[d]))``

Result beat b holds out[d] of head b div 8 for d = 16(b mod 8) to
16(b mod 8) + 15, element i in bits 16i + 15 to 16i, as the query.

Accuracy
--------

Against a float64 computation of the same attention (BF16 query before
quantization, keys and values dequantized as ``sk * (k - zk)`` with the
outlier channels replaced by their BF16 values, softmax in base 2), the
engine's error comes from the 8-bit query codes, the 9-bit weights, the
exp2 table (at most 0.55% per weight) and the FP32 rounding. The bench checks
every output of its random steps against the bit-exact model with no
difference, and against that reference within 2% of the largest output
magnitude of the head. The 2% bound holds within these data ranges: query
magnitudes below 0.5, key scales below 2^-4, key and value zero points from 2
to 8, key-scale exponents within a factor of 16 and value-scale exponents
within a factor of 4 across a tile, and outlier values below 1. Wider ranges
cost accuracy, because every weight of a tile shares the exponent of its
largest value scale (masked tokens included) and every query code of a head
the exponent of its largest element. The rounding of the query codes moves a
score in proportion to the key scale, and a weight is 2 to the power of its
score less the maximum. With query magnitudes up to 4, zero points up to 16 and value scales
spread by a factor of 8, the difference reached 10%.

Pass schedule
-------------

A partition works in slots of ``SLOT = 256 * 128 / LANES`` cycles (256 at
128 lanes, 512 at 64). A slot may carry a QK part (the scores of one head over
one tile) and a PV part (the weighted values of one head over one tile). At
128 lanes the QK part reads the key row of token t on cycle 2t of the slot,
and the PV part reads the value row of token t a fixed lag later, on an odd
cycle, so that the two parts take turns on the KV macros. The lag lets the
last scores and the tile maximum of the previous slot's QK part leave their
pipeline before the PV part needs them. At 64 lanes a row is read once (the
key on cycle 4t, the value on an even cycle a fixed lag after it) and its two
halves are processed on the following cycles. Each part reads its own scale
word, because the two parts of a slot can belong to different tiles. A pass
over a tile is nine slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - QK part
     - PV part
   * - 0
     - head 0
     - (head 7 of the previous pass, if any)
   * - 1 to 7
     - head s
     - head s - 1
   * - 8
     - (head 0 of the next pass, if any)
     - head 7

Slot 8 of one pass is slot 0 of the next, so in steady state a pass starts
every eight slots: 2,048 cycles at 128 lanes and 4,096 at 64. Slots start
SLOT cycles apart when they are queued back to back, and ``prt_tick`` marks
the end of a slot's PV part, after its last memory read. The score of token t
is written into entry t of the 128-entry score buffer by the QK part after the
PV part of the same slot has read entry t, so one buffer serves both heads.
The fold of step 5 for the PV part of a slot starts a fixed time after that
PV part ends, whatever its token count, and ends within the next slot; the top
sends an empty slot after the last PV part of a step, so that the fold has
ended before the results are read out.

The query codes reach the partition as four 256-bit words per head with the
head's ``Eq`` and ``Q``. The partition keeps two heads, one per parity of the
head number: the QK part of a slot reads the bank of its head, and the top
writes the words of head h only while no slot that reads bank ``h mod 2``
is queued or running.

Fill
----

The tile format and the credit rule are in the interface description. A key
or value beat writes one word into each of the four KV macros of the target
buffer on one cycle. An outlier or scale beat is written as eight 64-bit
words on eight consecutive cycles from a staging register, and the format
places beats of one side kind at least eight beats apart. Scale beat 0
restarts the buffer's Gv, so it must come first among a tile's scale beats.
The order of the other beats is free. Fill beats go only to buffers that no
queued or running slot reads, and a SLOT that reads a tile may reach the
partition in the cycle after the tile's last fill beat, but no earlier than
six cycles after the tile's last outlier or scale beat, whose words 1 to 7 are
written on the seven cycles after its word 0. Word k of a side beat reaches
its macro's port register k + 2 cycles after the beat reaches the partition,
a slot's first outlier and scale reads reach theirs four or more cycles after
its SLOT at either lane count, and a fill write to a macro takes precedence
over a read of it in the same cycle. The tile format meets the bound: its last
side beat, scale beat 15, comes six beats before the tile's last beat.

Latency
-------

Latency counts rising ``core_clk`` edges from the edge that stores the data
at its source register (or samples it at the pin) to the edge that stores it
at the destination, here at the SRAM or register named.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Latency
     - Bound
   * - Fill beat, pin to the first word written in the farthest SRAM
     - pin register, station, partition input, decode, write stage, SRAM
     - 5
     - 5
   * - Fill beat, pin to ``fill_credit`` out
     - pin register, credit register
     - 1
     - 5
   * - Query buffer output register to all four query registers
     - buffer output, station, partition input, query register
     - 3, same cycle
     - 5
   * - Partial result, partition output register to the combine input
     - station, combine input
     - 2
     - 4

The last word of a side beat is written seven cycles after its first (12
edges from the pin), because eight 64-bit words go into one single-port
macro. The fill bound counts to a beat's first word.

Partition boundary
------------------

Every partition port is registered on both sides. The partition has no index
pin: the top drives each partition's ``cmd_*`` port from registers of its own,
so that the per-partition fields (token counts, buffers, combine factors)
reach only that partition, while ``qry_*`` words and ``fill_*`` beats reach
every partition and are qualified by per-partition valids. The four
partitions receive every slot command on the same cycle, so they run in
lockstep. ``prt_tick`` pulses at the end of each slot; the top counts slot
credits with it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset pipeline
   * - ``fill_valid``
     - in
     - 1
     - Fill beat for this partition
   * - ``fill_kind``
     - in
     - 2
     - 0 key row, 1 value row, 2 outlier beat, 3 scale beat
   * - ``fill_buf``
     - in
     - 1
     - Target buffer (0 A, 1 B)
   * - ``fill_index``
     - in
     - 7
     - Token (key, value), outlier beat 0 to 23, scale beat 0 to 15
   * - ``fill_data``
     - in
     - 512
     - Beat
   * - ``qry_valid``
     - in
     - 1
     - Query word
   * - ``qry_bank``
     - in
     - 1
     - Bank of the word: the parity of its head
   * - ``qry_word``
     - in
     - 2
     - Word within the head: codes of dimensions 32w to 32w + 31, code d in bits 8(d mod 32) + 7 to 8(d mod 32)
   * - ``qry_data``
     - in
     - 256
     - 32 INT8 codes
   * - ``qry_exp``
     - in
     - 8
     - Eq of the head, taken with word 0
   * - ``qry_sum``
     - in
     - 15
     - Q of the head, taken with word 0
   * - ``cmd_valid``
     - in
     - 1
     - Command
   * - ``cmd_op``
     - in
     - 3
     - 1 SLOT, 2 CLEAR, 3 STATS, 4 READ, 5 PARK
   * - ``cmd_qk_en``, ``cmd_qk_buf``, ``cmd_qk_head[2:0]``, ``cmd_qk_count[7:0]``
     - in
     - 13
     - SLOT: QK part (count 0 to 128)
   * - ``cmd_pv_en``, ``cmd_pv_buf``, ``cmd_pv_head[2:0]``, ``cmd_pv_count[7:0]``
     - in
     - 13
     - SLOT: PV part
   * - ``cmd_index``
     - in
     - 6
     - READ: result beat
   * - ``cmd_factor``
     - in
     - 32
     - READ: f_i of the beat's head (FP32)
   * - ``prt_valid``
     - out
     - 1
     - Partial beat
   * - ``prt_data``
     - out
     - 128
     - READ: four FP32 y_i values. STATS: m in bits 31 to 0, l in 63 to 32,
       valid in 64 and 0 in 127 to 65 (m and l are free while valid is
       clear).
   * - ``prt_tick``
     - out
     - 1
     - A slot ended
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 9
     - Scan

Commands:

- SLOT is queued (two entries) and runs for SLOT cycles once the slot before
  it has ended, back to back. The top sends at most two SLOTs beyond the
  last ``prt_tick`` it has seen. A part with a count of 0, or disabled, reads
  no memory.
- CLEAR clears ``valid[h]`` for all heads. The top sends it at the start of
  each step, with no slot queued or running.
- STATS returns eight partial beats, heads 0 to 7, on consecutive cycles.
  Every partition takes each command on the same cycle, so the four replies
  reach the combine unit on the same cycle.
  The next STATS or READ follows at least eight cycles later.
- READ b returns four partial beats on consecutive cycles: beat j holds
  dimension 16(b mod 8) + 4j + i of head b div 8 times ``cmd_factor`` in
  bits 32i + 31 to 32i (i = 0 to 3), or +0 for a head whose ``valid`` is clear. The top sends
  READs at least four cycles apart. STATS and READ reply within 16 cycles of
  the command's arrival at the partition input register and are sent only
  with no slot queued or running and no fold in progress. A STATS follows a
  READ, and a SLOT or CLEAR follows a STATS or READ, only once its reply has
  left the partition.
- PARK stops the partition's gated clock once no slot is queued or running,
  no fold or reply is in progress and no command, fill beat or query word
  waits in the input registers. A command or beat that arrives in any cycle
  after PARK is therefore served with its usual latency. Any valid on
  ``fill_*``, ``qry_*`` or ``cmd_*``, and ``core_rst``, starts the clock
  again. The input valid registers and the enable register run on the free
  clock.

Memories
--------

Every SRAM sits behind a wrapper, and read data is captured in a register on
the cycle after the read, because the macros' read data is unknown while chip
enable is low. The project's overwrite models of all four macros (tb/models)
replace the kit's models, whose writes OR into the old word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per partition
     - Organization
   * - KV codes
     - fakeram_256x128
     - 8
     - Buffer A and B, four macros each; macro j holds dimensions 32j to
       32j + 31, code d in bits 4(d mod 32) + 3 to 4(d mod 32). Word t holds
       token t's key row, word 128 + t its value row.
   * - Outlier lists
     - fakeram_256x64
     - 2
     - One per buffer. Word 8u + i holds bits 64i + 63 to 64i of outlier beat
       u (192 words). Token t's list starts at bit 96t of the packed stream,
       in words ``floor(3t/2)`` and the next.
   * - Scales
     - fakeram7_128x64
     - 2
     - One per buffer; word t holds token t's record.
   * - Running outputs
     - fakeram_256x64
     - 2
     - Macro j, word 32h + k holds dimensions 4k + 2j (bits 31 to 0) and
       4k + 2j + 1 of head h, so that one read of both macros gives four
       consecutive dimensions.
   * - Query buffer (top)
     - fakeram7_64x256
     - 1
     - The group as received (word b is beat b), then in place the codes:
       word 4h + w holds word w of head h.

The running-output layout interleaves the two macros by pairs of dimensions
rather than splitting them into halves, so that a READ's partial beat of four
consecutive dimensions is one word of each macro.

Clocks and resets
-----------------

``core_clk`` (740.7 ps) runs everything but the AHB subordinate and its half
of the crossings, which run on ``hclk`` (2.0 ns, asynchronous). In mode
``shift`` every clock runs at 10 ns with ``scan_en`` at 1.

``core_rst_n`` goes through a two-flop synchronizer with asynchronous
assertion and synchronous release at the south end of the spine. The
synchronized reset then travels through the same stations as the commands, so
all four partitions leave reset on the same cycle and the top's port logic
leaves reset last. The synchronizer's output forces ``query_ready``,
``fill_credit`` and ``result_valid`` low from the moment ``core_rst_n``
asserts. A second synchronizer of ``core_rst_n`` on ``hclk`` tells the AHB
side that the core is in reset.

``ahb_hresetn`` is a synchronous reset of the AHB logic, released
synchronously by the AHB system and timed like the other AHB inputs.

Parking gates ``core_clk`` once, at its root at the south end of the spine,
by the park gate ``u_park_gate`` (a clock-gate wrapper). Everything on
``core_clk`` is below it, the four partitions' clock pins included, except
a small always-on group:

.. list-table::
   :header-rows: 1

   * - Always-on logic
     - Free-running flops
   * - Core reset synchronizer ``u_core_reset_sync`` and its two-flop
       synchronized copy ``u_core_reset_wake``
     - 4
   * - Park controller ``u_park_controller``
     - 4
   * - Core-side synchronizers of the length request and the status
       acknowledge
     - 4
   * - Fill pin register: valid
     - 1
   * - Query pin register: valid, and the group state that counts beats and
       drives ``query_ready``
     - 11
   * - Synchronizer of ``CONTROL.PARK_DISABLE`` ``u_park_disable_sync``
       (release 1.2)
     - 2

That is 26 free-running flops (24 before release 1.2). The pin registers' data flops (513 for fill,
263 for query) are clocked through gates of their own that open only in a
cycle with a valid, so they take no clock while parked. The query group
state is in the group because it must count a beat on the edge that samples
it, which can be the first edge after the gate has closed.

The engine is idle when the sequencer is parked (no step in progress and
none able to start, 15 quiet cycles), no valid is in any pin register,
station or command register, the quantizer is done, the result buffer is
empty with nothing reserved, the fill tracker has no credit due, its credit
register low and no tile to promise, the length handshake is at rest, and
the status handshake is at rest on a snapshot that the ``hclk`` side has
taken with ``PARKED`` set. A length that waits for a free buffer leaves its
handshake at rest. From release 1.2 the synchronized ``CONTROL.PARK_DISABLE``
bit must also be 0. The park controller closes the gate once the engine has
been idle for 8 consecutive cycles. That is longer than a PARK command takes
from the sequencer to the partitions' clock enables, so the partitions stop
their own clocks before the root stops. The sequencer's ``parked`` state and
its PARK command are unchanged.

The park-disable bit (release 1.2, made as an ECO on the released top) is
loaded on the free ``hclk`` in the write's data phase and reaches the
``core_clk`` side through a two-flop synchronizer on the free branch beside
the park controller. Its synchronized copy enters the controller's quiet
term, ahead of the idle count and the controller's register, so the gate
opens at the next edge and stays open while the bit is 1. The gate level
from the controller's register and the pin registers' valids to the gate's
enable is unchanged, and so is the wake path's clock budget below. The same
copy holds the sequencer's quiet count at zero and clears its ``parked``
state, as activity does. No PARK command is then sent, the idle condition
fails, and the status handshake runs on with snapshots that show ``PARKED``
at 0. From the end of the write's data phase, the synchronizer takes up to
three ``core_clk`` edges, the gate one more, the sequencer's ``parked`` and
the core's request one edge each, and each of the two handshake crossings
up to three edges of its destination clock and one more to act. With the
specified clocks a snapshot with ``PARKED`` at 0 is taken within 16 ``hclk``
cycles. Clearing the bit lets the sequencer count its 15 quiet cycles and the
controller its 8 idle cycles again.

The gate opens on any of these:

- a valid captured by the fill or query pin register, which bypasses the
  controller's register, so the gate passes the next edge, when the station
  takes the beat
- the synchronized length request
- a status acknowledge that falls while the core's request is high, which is
  how the ``hclk`` side asks for the snapshot again
- the two-flop synchronized copy of the core reset, and the controller's own
  reset from it
- the synchronized park-disable bit (release 1.2)
- ``scan_en``, the gate's test enable

The reset synchronizer's output is never used to open the gate, because it
asserts at any time and could glitch the gate's latch. Parking adds no cycle
to any latency bound of "Latency" and loses no transfer.

While the engine is idle the status handshake rests with the core's request
high and the ``hclk`` side's acknowledge high. The snapshot is kept only if
the engine has been idle from its load to the acknowledge, and it then stays
current, because nothing it shows can change until the engine wakes. A wake clears
the idle condition, the core drops the request and the handshake runs on
with fresh snapshots.

``core_rst_n`` must stay low for at least 4 ``core_clk`` cycles. When it
asserts while the gate is closed, the synchronized copy reaches the
controller two edges later (three if the copy's first flop resolves late),
the controller's register opens the gate one edge after that, and the first
gated edge must still find the reset synchronizer's output high. That output
stays high for two edges after release, so 3 cycles are needed and one more
is margin. The gate then stays open until the reset has passed every
station and the engine is idle again.

``ahb_hresetn`` opens every gate on ``hclk`` while it is asserted, so that
the synchronous reset reaches every flop. It clears the status acknowledge,
which wakes a parked core until the ``hclk`` side has taken the held
snapshot again, in the first ``hclk`` cycle after release.

In mode ``shift`` the test enable opens the park gate and every finer gate,
so every chain shifts whether or not the engine was parked. The state that
shift leaves is not defined, and a core reset must follow it.

The gate's enable is launched by the pin registers' valid flops at their
clock latency L and captured near the root one period later. With clock to
output, one OR gate, the wire to the root, the gate's setup, 22 ps of
uncertainty and 5% OCV in the period, L must stay below 550 ps at SS. The
clock tree therefore holds the insertion delay from ``core_clk`` to the
top's port registers, below the park gate, to at most 550 ps at SS, and
balances the always-on pin registers to the same latency with delay placed
ahead of their data gates, never behind them. The pin registers, the credit
register and the second stations then see no skew between them. Both figures
are for the clock checks after the clock tree is built and at sign-off.

On ``hclk`` the transfer registers of the AHB register file are gated by
transfers and the snapshot registers by a take. The ``hclk``-side
synchronizers of the core's requests, the status acknowledge and the length
request run on the free ``hclk``, so a snapshot sent by the core is taken with
no bus transfer.

The partition's own clock gate stops the partition between passes and after
a PARK command. Finer gates cover the query register, score buffer, lane
sums and copy bank, and at the top the fill, query, command and
partial-result stations, the quantizer and the combine unit. Every gate
takes ``scan_en`` as its test enable.

Power grid
----------

Each partition draws 148.9 mW at 0.7 V over the sustained workload (the
partition's own power run, memory estimates included), which is 212.7 mA on
each rail. The top's own cells and the query buffer add about 12 mW, so the
top's grid carries about 870 mA on each rail from the bumps down to the
partitions' M6 supply pins. The static drop limit of 3% is shared out as 0.7%
inside a partition and 2.3% (16.1 mV) at the top. The top's grid is sized for
2.0% (14.0 mV), which leaves 0.3 points for the difference between this
estimate and the sign-off analysis.

The sizes below use the resistances that the sign-off analysis uses: the
kit's extraction rules give 0.38 ohm a square on M6 and 0.40 on M7, the
analysis takes M8 and M9 at 0.40, and a cut of V6 or V7 has 8.2 ohm and a cut
of V8 6.3 ohm. The bumps are 16 um pads, each rail's 43.2 um apart both ways
with the other rail's halfway between, and a pad feeds the M9 straps of its
net under it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Vias to the layer below
   * - M9
     - vertical
     - 1.7
     - 1.0
     - 5.4
     - V8, 15 by 15 cuts at 0.114 um
   * - M8
     - horizontal
     - 1.7
     - 1.0
     - 5.4
     - V7, 22 by 7 cuts at 0.078 um
   * - M7
     - vertical
     - 0.544
     - 0.072
     - 10.794, and a second pair on each partition centre line
     - V6, 4 by 7 cuts at 0.078 um on each partition pin

The analysis treats a partition as a load on its supply pins and draws each
pin's share at the pin's middle. A partition has 45 M6 pins of each rail, 5.4
um apart and 0.288 um wide, so 4.73 mA leaves the top's grid at each pin's
middle, all on the partition's vertical centre line. The path from a pad to
that point sets the layers:

- M6 pin. The pin has 1.32 ohm/um, which costs 6.2 mV for every micron
  between the M7 strap and the pin's middle. The M7 pitch is therefore
  10.794 um, 27 pitches between the west and east centre lines, so that a VSS
  and a VDD strap stand astride both lines at 0.308 um, the least that the
  0.544 um straps and their 0.072 um spacing allow. A second pair at 1.052 um
  runs up each centre line and nowhere else.
- V6. A strap's crossing with a pin has 28 cuts (0.29 ohm), the most that the
  0.288 by 0.544 um overlap takes at the deck's cut pitch.
- M7. A 0.544 um strap has 0.74 ohm/um. The M8 straps follow the pins' 5.4
  um pitch and are offset so that no pin of either partition row lies more
  than 1.69 um from an M8 strap of its net, which gives at most 0.85 ohm
  between the M8 crossings and a pin.
- Pin in all. The near pair's path (0.41, 0.29 and 0.85 ohm) and the far
  pair's (1.39, 0.29 and 0.85 ohm) in parallel give 0.96 ohm, 4.5 mV at
  4.73 mA.
- M8 and M9. The straps carry power alone, so they are as wide as the deck
  allows at the pitch that the pins set: long M8 and M9 edges keep 1 um
  apart, and 1.7 um straps at 5.4 um give each rail 31.5% of both layers, or
  1.27 ohm a square in each direction. A west partition's centre line lies
  15 to 17 um from the straps under the nearest VDD pads, so half its
  0.875 mA/um crosses up to about 16 um of this mesh on each side. Carried
  the whole way by M8, that is at most 8.9 mV. A trial of the fourth layout
  with 1.6 um straps every 5.4 um (1.35 ohm a square) read 16.8 mV at
  ``u_part0``, of which about 10 mV lay between the M8 crossings and the
  pins' middles, which leaves 6.8 mV in the mesh. Scaled to 1.27 ohm a
  square, that is 6.4 mV.

The V7 and V8 arrays (154 and 225 cuts, 0.05 and 0.03 ohm) add about 0.4 mV
at the current of one pin. The sum is about 11 mV (1.6%) on VDD at the west
partitions, and less on VSS, whose pads have straps within 4 um of both
centre lines. The first layout with this grid reads 1.51% on VDD and 1.03% on
VSS (runs, Top grid from the current). Each
partition pin crosses 22 M7 straps of its rail and their 28-cut arrays, so
in the layout, where a partition's current is spread over its area, the M6 to
M7 vias carry about 0.2 mA each.

M7 is the top's own routing layer, and the long buses run up the spine on M5
and M7 (Berwick-ATTN bus plan, Route and layers), while no top route crosses
a partition. The pitch of 10.794 um keeps the spine's M7 as open as the 10.8
um of the earlier grid, six straps of each rail across the spine. Halving the
pitch to 5.397 um changed the drop by less than 0.1 point but took twice the
spine's M7 tracks for straps, and the routed top's setup slack fell from
+21.2 ps to +8.0 ps (runs, Top grid from the current).

Test
----

Flip-flops are replaced by scan flops after the floorplan, and the chains are
stitched by location after global placement: four chains per partition
(``scan_in[3:0]`` to ``scan_out[3:0]``) and four at the top, chains 16 to 19 of
``scan_in[19:0]``, with chain 19 on ``hclk``. Chains 0 to 15 are the
partitions' (chain 4p + c is chain c of ``u_partp``). The reset synchronizers
are left off the chains, and registers use synchronous resets, because the
kit's scan flop has no asynchronous reset.

Sizes
-----

The requirements estimated 73,000 cells a partition and 28,000 at the top.
At 64 lanes the partition synthesizes to about 103,000 cells and the top to
about 37,000, about 450,000 with the four copies, and these figures replace
the estimates. The table splits each level's synthesized cells by unit, so
that the excess can be traced. More than half of the partition is in the
output fold, the value accumulator and the online softmax, whose FP32 fold
lanes, lane sums, copy bank and 128-entry score buffer do not shrink with
the lanes. More than half of the top is in the combine unit, mostly its FP32
adders and stored partial results. The top's cells outside any unit are
mostly inverters (4,121).

The pass keeps every module, so its total can differ a little from the flat
synthesis that the layout starts from. Both totals are given.

.. unit sizes begin

Made by ``make unit-sizes`` at commit 9fcc5bf, from a synthesis of each level at SS that keeps every module, with logic optimised across the modules' borders.

``attn_part``: 102,765 standard cells and 14 macros or partitions, 102,779 in all, against 102,779 in the level's own flat synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 10 16

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
     - Share of cells
   * - ``u_output_fold``
     - 22,623
     - 3,864
     - 3,094
     - 2
     - 22.0%
   * - ``u_value_accumulator``
     - 20,118
     - 5,450
     - 3,082
     -
     - 19.6%
   * - ``u_online_softmax``
     - 16,373
     - 6,081
     - 2,923
     -
     - 15.9%
   * - ``u_tile_memory``
     - 12,422
     - 3,724
     - 1,848
     - 12
     - 12.1%
   * - ``u_outlier_gather``
     - 10,348
     - 1,183
     - 1,403
     -
     - 10.1%
   * - ``u_dot_product_array``
     - 6,608
     - 296
     - 835
     -
     - 6.4%
   * - ``u_query_register``
     - 5,594
     - 3,630
     - 1,309
     -
     - 5.4%
   * - ``u_fill_port``
     - 4,813
     - 1,463
     - 733
     -
     - 4.7%
   * - Outside any unit
     - 2,216
     - 877
     - 328
     -
     - 2.2%
   * - ``u_pass_control``
     - 1,646
     - 567
     - 261
     -
     - 1.6%
   * - ``u_command_input_gate``, ``u_fill_input_gate``, ``u_partition_gate``, ``u_query_input_gate``
     - 4
     - 0
     - 1
     -
     - 0.0%
   * - Total
     - 102,765
     - 27,135
     - 15,817
     - 14
     - 100%

``berwick_attn``: 37,408 standard cells and 5 macros or partitions, 37,413 in all, against 37,413 in the level's own flat synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 10 16

   * - Unit
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
     - Share of cells
   * - ``u_combine``
     - 20,854
     - 6,051
     - 3,142
     -
     - 55.7%
   * - Outside any unit
     - 4,540
     - 6
     - 229
     - 4
     - 12.1%
   * - ``u_query_quantizer``
     - 2,698
     - 658
     - 415
     -
     - 7.2%
   * - ``u_result_fifo``
     - 1,998
     - 1,070
     - 412
     -
     - 5.3%
   * - ``u_fill_tracker``
     - 1,323
     - 716
     - 266
     -
     - 3.5%
   * - ``u_step_sequencer``
     - 1,032
     - 381
     - 176
     -
     - 2.8%
   * - ``u_query_loader``
     - 1,023
     - 408
     - 182
     -
     - 2.7%
   * - ``u_query_buffer``
     - 912
     - 257
     - 145
     - 1
     - 2.4%
   * - ``u_north_fill``
     - 528
     - 524
     - 153
     -
     - 1.4%
   * - ``u_south_fill``
     - 528
     - 524
     - 153
     -
     - 1.4%
   * - ``u_registers``
     - 428
     - 136
     - 63
     -
     - 1.1%
   * - ``u_north_query``
     - 284
     - 283
     - 83
     -
     - 0.8%
   * - ``u_south_query``
     - 284
     - 283
     - 83
     -
     - 0.8%
   * - ``u_north_result``
     - 266
     - 260
     - 77
     -
     - 0.7%
   * - ``u_south_result``
     - 266
     - 260
     - 77
     -
     - 0.7%
   * - ``u_south_command``
     - 139
     - 137
     - 40
     -
     - 0.4%
   * - ``u_north_command``
     - 138
     - 137
     - 40
     -
     - 0.4%
   * - ``u_status_sender``
     - 109
     - 101
     - 30
     -
     - 0.3%
   * - ``u_length_receiver``
     - 52
     - 20
     - 9
     -
     - 0.1%
   * - ``u_core_reset_hclk``, ``u_core_reset_sync``
     - 6
     - 4
     - 2
     -
     - 0.0%
   * - Total
     - 37,408
     - 12,216
     - 5,777
     - 5
     - 100%

.. unit sizes end
