Grimstad-MLP engine specification
=================================

The engine is a fused gated-MLP decode block. For one token it computes
h = SiLU(Wg x) * (Wu x) for its shard of up to 4,096 intermediate rows, and
then FP32 partial sums of Wd h for up to 4,096 outputs. A reduction network
outside the block adds the partial sums of the 16 engines of the accelerator.
The weights stream in as MXFP4 at one 2,176-bit beat per cycle, and the
engine never stores them. It is built in ASAP7 for a 1.47 GHz clock (680 ps)
at the slow corner (SS, 0.63 V, 100 C).

The engine has two levels. The top (``mlp_engine``) holds the ports, the
activation buffer, the h buffer, the requantizer, the scoreboard, the
register file and the partial-sum collector. Four identical hardened slices
(``mlp_slice``, instances ``u_slice0`` to ``u_slice3``) each hold four
dot-product lanes, one SiLU epilogue and four partial-sum stores. Lane
``l = 4s + q`` is lane ``q`` of slice ``s``.

The ports and registers as seen from outside are in the interface guide
(Grimstad-MLP interface). This document gives the arithmetic, the work
order, the pipeline, the floorplan and the clocking.

Work order
----------

Shapes are set by three registers: ``D`` inputs (a multiple of 32, 64 to
4,096), ``I`` intermediate rows (a multiple of 32, 32 to 4,096) and ``O``
outputs (a multiple of 16, 16 to 4,096). With ``K = D/32`` input blocks and
``C = I/32`` chunks, a token's weight stream is a fixed sequence of beats
that the engine follows by counters. A beat carries no tag.

* A gate/up beat ``GU(g, k)`` carries input block ``k`` of row group ``g``
  (rows ``8g`` to ``8g+7``). Weight block ``b`` of the beat goes to lane
  ``b``. Lane ``2p`` takes gate row ``8g+p`` and lane ``2p+1`` the up row
  ``8g+p``. A row group takes ``K`` beats, ``k`` ascending.
* Chunk ``j`` is h rows ``32j`` to ``32j+31``, which are row groups ``4j``
  to ``4j+3``. ``GU(j)`` is the ``4K`` beats of those four row groups.
* A down beat ``DN(j, n)`` carries, for chunk ``j``, output rows ``16n`` to
  ``16n+15``. Lane ``l`` takes output ``16n+l``, with the 32 weights of
  columns ``32j`` to ``32j+31``. ``DN(j)`` is ``O/16`` beats, ``n``
  ascending.
* The order is GU(0), GU(1), DN(0), GU(2), DN(1), ..., GU(C-1), DN(C-2),
  DN(C-1). With ``C = 1`` it is GU(0), DN(0).

A token has ``C * (4K + O/16)`` beats. For the required shard (``D`` =
4,096, ``I`` = 896, ``O`` = 4,096) that is 28 x 512 + 28 x 256 = 21,504
beats, which must take at most 22,149 cycles (3% over one beat a cycle).

Number formats
--------------

All rounding is round to nearest, ties to even (RNE). The significand is
rounded first with no limit on the exponent, and the range is checked on the
rounded value, so a value that rounds up to 2^-126 is kept and one that
rounds up to 2^128 becomes infinity. No FP32 or BF16 value inside the
engine is ever subnormal: results below the smallest normal number are
flushed to +0, and a subnormal or negative-zero input in either format
reads as +0. Every zero result is +0. Any NaN input gives the canonical
NaN, 0x7FC00000 in FP32 and 0x7FC0 in BF16.

Element codes
~~~~~~~~~~~~~

A weight element is E2M1 (sign ``c[3]``, exponent ``c[2:1]``, mantissa
``c[0]``). Its magnitude in units of 1/2 is the integer ``W``: 0, 1, 2, 3,
4, 6, 8, 12 for codes 0 to 7. E2M1 has no NaN or infinity.

An activation element is E4M3 (sign ``c[7]``, exponent ``e = c[6:3]``,
mantissa ``m = c[2:0]``, bias 7). Codes 0x7F and 0xFF are NaN, and there
is no infinity. Its magnitude in units of 2^-9 is the integer ``A``: ``m``
when ``e = 0``, else ``(8 + m) << (e - 1)``. The largest finite magnitude
is 448 (``A`` = 229,376).

A scale is E8M0: code ``x`` means 2^(x-127), and code 255 is NaN.

Block product
~~~~~~~~~~~~~

A lane multiplies one weight block (32 codes ``w_i``, scale ``xw``) by one
activation block (32 codes ``a_i``, scale ``xa``):

#. If ``xw`` or ``xa`` is 255, or any ``a_i`` is NaN, the result is NaN.
#. Each product ``P_i = (-1)^(sw_i xor sa_i) * W_i * A_i`` is an exact
   integer in units of 2^-10 (``|P_i|`` < 2^22).
#. ``S`` is the exact sum of the 32 products (``|S|`` < 2^27, 28 bits in
   two's complement).
#. The block value is ``S * 2^(xw + xa - 264)``. It is rounded once to a
   24-bit significand (RNE). If the exponent after rounding is above 127
   the result is the signed infinity; if it is below -126 the result is +0.
   ``S = 0`` gives +0.

FP32 addition
~~~~~~~~~~~~~

``add(a, b)`` returns NaN if either input is NaN or if they are infinities
of opposite sign, the infinity if one input is infinite, and otherwise the
exact sum rounded once to FP32 (RNE), with overflow to the signed infinity,
results below 2^-126 flushed to +0, and an exact zero as +0. A subnormal
input is read as +0; none is produced inside the engine.

Row accumulation in a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

One FP32 add does not fit one cycle at the slow corner, so a lane keeps four
interleaved partial sums of a gate or up row. With block products
``V_0`` to ``V_{K-1}`` of one row, partial sum ``r`` (0 to 3) is the left-to-
right sum of the ``V_k`` with ``k mod 4 = r``, starting from ``V_r`` itself:
``acc_r = add(...add(add(V_r, V_{r+4}), V_{r+8})..., )``. A partial sum with
no product is +0. The row result is

    R = add(add(acc_0, acc_1), add(acc_2, acc_3))

SiLU product
~~~~~~~~~~~~

For each row pair the epilogue takes the gate result ``g`` and the up
result ``u`` and forms h as BF16:

#. If ``g`` or ``u`` is NaN or infinite, h is the BF16 NaN.
#. The sigmoid is a piecewise-linear table over ``|g|`` in [0, 16) with 128
   segments of 1/8. For ``|g|`` >= 16, ``s_pos`` = 65,536. Otherwise, with
   ``idx = floor(|g| * 8)`` and ``frac = floor(|g| * 2^13) mod 1024``,
   ``s_pos = T[idx] + floor((T[idx+1] - T[idx]) * frac / 1024)``.
#. ``s = s_pos`` when the sign of ``g`` is 0, else ``s = 65536 - s_pos``.
#. h is the exact value ``g * u * s * 2^-16`` rounded once to BF16 (8-bit
   significand, RNE), with overflow to the signed infinity and results
   below 2^-126 (and ``s = 0``) as +0.

``T[i]`` is ``round(65536 / (1 + exp(-i/8)))`` for ``i`` = 0 to 128. The
table below is generated by ``model/silu_table.py`` and is the definition.
``T[0]`` = 32,768 and ``T[128]`` = 65,536.

.. include:: silu_table.rst

Requantizing a chunk
~~~~~~~~~~~~~~~~~~~~

The requantizer turns the 32 BF16 values ``b_0`` to ``b_31`` of chunk
``j`` (``b_i`` is h row ``32j+i``) into one MXFP8 block:

#. If any ``b_i`` is NaN or infinite, the scale code is 255 and every
   element code is 0x00.
#. Otherwise ``emax`` is the largest BF16 exponent field among the
   ``b_i`` (zero has field 0), and the scale code is
   ``X = max(emax - 8, 0)``.
#. Element ``i`` is ``|b_i| * 2^(127 - X)`` rounded (RNE) onto the E4M3
   grid (steps of 2^-9 below 2^-6, three mantissa bits above), then
   clamped to 448, with the sign of ``b_i``. A zero magnitude is code 0x00.

Because the scale puts the largest element between 256 and 512 before
rounding, an element above 448 is clamped, with an error of up to 12%. This
follows the usual MX conversion, which saturates rather than rescales.

The block is laid out like an activation beat: element ``i`` in bits
``[8i+7:8i]`` and the scale in bits ``[263:256]``.

Down projection
~~~~~~~~~~~~~~~

Lane ``l`` multiplies its weight block of ``DN(j, n)`` by the requantized
block of chunk ``j`` (the same block for every beat of ``DN(j)``). Its
store holds ``P[16n+l]``: on chunk 0 the block value is written, on later
chunks ``P = add(P, V)``. The drained value is therefore
``add(...add(add(V_0, V_1), V_2)..., V_{C-1})``.

Saturating partial sums
~~~~~~~~~~~~~~~~~~~~~~~

This rule applies from the saturation change on, and replaces the overflow
to infinity in the stores alone. A store writes ``sat(V)`` on chunk 0 and
``sat(add(P, V))`` on later chunks, where ``sat`` turns an infinity into
the largest finite FP32 value of its sign and leaves every other value as
it is.

.. list-table::
   :header-rows: 1

   * - value from the store's adder
     - written
   * - +infinity, from a sum that rounds above 0x7F7FFFFF (+3.4028235e38)
       or from an infinite block value
     - 0x7F7FFFFF
   * - -infinity, from a sum that rounds below 0xFF7FFFFF or from an
       infinite block value
     - 0xFF7FFFFF
   * - NaN
     - 0x7FC00000
   * - a finite value
     - the value

Because ``add`` rounds before it checks the range, an exact sum between
0x7F7FFFFF and the tie half a unit above it rounds to 0x7F7FFFFF without
overflowing, and one at or above the tie overflows and saturates. Either
way the store holds the exact sum clamped to the finite range and rounded.

A saturated sum is an ordinary finite operand for the next add. A block
value of the same sign leaves it at the limit, and one of the opposite sign
lowers it (0x7F7FFFFF plus -2^126 is 0x7F3FFFFF, and plus 0xFF7FFFFF is
+0), so a drained value does not show that the sum once saturated.

A block value is infinite when its rounding reaches 2^128, for example a
down scale of 2^127 against a requantized block of large h (item DR-11 of
the design review). It saturates like an overflowing sum. Since a store
never holds an infinity, infinities of opposite signs no longer meet in
its adder: a later infinite block value sets the sum to the largest finite
value of its own sign, where the rule before the change gave NaN. NaN is
kept as before and stays NaN on every later add.

The gate and up rows in the lanes keep the FP32 addition above, with
overflow to infinity, and so does the block value itself. The saturation
sits between the store's adder and the write data, with no register stage,
so the write still follows the read by 6 cycles and the spacing of 9
cycles between two accesses to one output holds.

Error of the arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

Block products are exact until the single rounding to FP32. The sigmoid
table's largest absolute error over [0, 16) is 2.0e-4, about 2^-12.3
(``python3 model/silu_table.py --error`` prints it), below half a BF16 step
of the sigmoid for every ``|g|`` under 4.

Units and pipeline
------------------

Top
~~~

``weight_ingress``
   Registers ``wt_data`` once at the spine and sends 544 bits (blocks
   ``4s`` to ``4s+3``) to slice ``s``. ``wt_ready`` comes from the
   scoreboard.
``activation_buffer``
   Two buffers, each of four ``fakeram7_128x64`` (word ``k`` holds the 256
   bits of codes of block ``k``, 64 bits a macro) and one shared
   ``fakeregfile_128x64`` for the scale bytes (buffer ``t`` in byte lane
   ``t`` of word ``k``, written through the byte mask). One buffer loads
   from ``act_*`` while the other is read, one block a cycle.
``chunk_scoreboard``
   Follows the work order, holds down beats until their chunk is ready and
   the drain allows them, keeps four token descriptors, and issues drain
   reads.
``h_buffer``
   Four ``fakeram7_64x256``. Word ``w`` holds h rows ``16w`` to ``16w+15``
   (row ``16w+i`` in bits ``[16i+15:16i]``) in bank ``w mod 4`` at address
   ``w >> 2``. A staging register collects two row groups before each
   full-word write.
``requantizer``
   Reads the two words of a finished chunk (one bank pair, in one cycle),
   requantizes them and keeps up to two ready blocks.
``activation_broadcast``
   Registers the block for the slices: the activation buffer's block
   ``k`` on gate/up beats, the requantized block on down beats.
``psum_collector``
   Joins the four 128-bit slice drains into the 512-bit ``psum_*`` port,
   with a FIFO whose space is reserved before each drain read. The port
   shows one of two output slots, and ``psum_ready`` moves only the slot
   pointer and the valid flag, so that the 512 data registers never wait
   for it. A slot loads from the FIFO when it was empty at the start of
   the cycle.
``register_file``
   The register port, shapes, control, status and counters.
``reset_sync``
   Asynchronous assertion, synchronous release, bypassed by ``scan_mode``.

Slice
~~~~~

Every slice input and output is registered at the slice edge.

``dot_lane`` (four)
   Decodes, multiplies and sums 32 element pairs exactly, applies the
   scales and rounds to FP32, then accumulates gate/up rows in four
   interleaved partial sums and adds them at the row end. On down beats it
   passes the block value to its store.
``silu_epilogue`` (one)
   Takes the two gate/up pairs of the slice at each row end, computes the
   two h values one after the other and sends them to the top together.
``psum_store`` (four)
   One ``fakeregfile_128x64`` holding outputs ``16n+l`` for ``n`` = 0 to
   255, two a word (``n`` in word ``n >> 1``, half ``n & 1``, low half
   first). On a down beat it reads the word, adds its block value to its
   half and writes that half alone through the write mask (a plain write on
   chunk 0). On a drain read it reads the word and sends its half.

Slice port contract
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low; the top also asserts it while
       ``CTRL.abort`` is set
   * - ``wt_data``
     - in
     - 544
     - the slice's four weight blocks, block ``q`` in ``[136q+135:136q]``
   * - ``act_data``
     - in
     - 264
     - the broadcast activation block
   * - ``cmd_valid``
     - in
     - 1
     - a beat is present this cycle
   * - ``cmd_down``
     - in
     - 1
     - 1 for a down beat, 0 for a gate/up beat
   * - ``cmd_first``
     - in
     - 1
     - gate/up: first block of the row (``k = 0``); down: chunk 0 (plain
       write)
   * - ``cmd_last``
     - in
     - 1
     - gate/up: last block of the row (``k = K-1``); down: last chunk
   * - ``cmd_addr``
     - in
     - 8
     - down: output index ``n``
   * - ``cmd_drain``
     - in
     - 1
     - read output ``cmd_drain_addr`` of every store for the drain
   * - ``cmd_drain_addr``
     - in
     - 8
     - output index of the drain read
   * - ``h_valid``
     - out
     - 1
     - one row group's two h values are present
   * - ``h_data``
     - out
     - 32
     - BF16 h of row ``8g+2s`` in ``[15:0]`` and of row ``8g+2s+1`` in
       ``[31:16]``
   * - ``psum_valid``
     - out
     - 1
     - a drain read's data is present
   * - ``psum_data``
     - out
     - 128
     - ``P[16n+4s+q]`` in ``[32q+31:32q]``
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     -
     - scan; chains are inserted after synthesis

Timing rules at the slice boundary, which the top obeys and the slice
relies on:

* The slice never stalls. All four slices see the same commands in the same
  cycle and answer with fixed latencies, identical for every slice.
* ``h_valid`` follows the ``cmd_last`` gate/up beat of a row group by a
  fixed latency ``LAT_H``; row groups end at least two cycles apart, since
  ``K`` >= 2.
* A down beat reads its store word ``LAT_RD`` cycles after it arrives and
  writes it at most 8 cycles after that read. A drain read uses the same
  read slot (``LAT_RD`` cycles after ``cmd_drain``), and its data leaves on
  ``psum_data`` a fixed ``LAT_DRAIN`` cycles after ``cmd_drain``.
* The latencies are fixed as follows, counted at the slice pins.

  .. list-table::
     :header-rows: 1

     * - latency
       - cycles
       - from, to
     * - ``LAT_H``
       - 30
       - ``cmd_last`` gate/up beat to ``h_valid``
     * - ``LAT_RD``
       - 7
       - down beat or ``cmd_drain`` to the store's read
     * - store write
       - 6
       - the read to the masked write of the same beat
     * - ``LAT_DRAIN``
       - 10
       - ``cmd_drain`` to ``psum_valid``

* The top never sends a down beat with ``cmd_first = 0`` (which reads) and
  a drain read in the same cycle, and it issues two accesses to the same
  output at least 9 cycles apart. A read in the same cycle as a write to
  the same word returns the word as it was before the write.

Scoreboard rules
~~~~~~~~~~~~~~~~

A beat is accepted at the ``wt_*`` port only when all of these hold:

#. The token's activation buffer is fully loaded (its first beat).
#. For ``DN(j, 0)``: chunk ``j``'s requantized block is ready.
#. For ``DN(0, n)``: the previous token's partial-sum beat ``n`` has been
   accepted at ``psum_*`` (``DN(0)`` writes without reading), or the
   previous token had fewer than ``n+1`` beats. Where it waits for that
   beat, ``DN(0, n)`` can be taken from the fourth edge after the edge that
   takes it.
#. For ``DN(j, 0)`` with ``j`` >= 1 and ``O/16`` < 9: at least 9 cycles
   have passed since ``DN(j-1)``'s last beat, so that no output is read
   before its previous sum is written.

Drain reads of a token are issued in order, ``n`` ascending, each at least
9 cycles after ``DN(C-1, n)``, only in cycles without a reading down beat,
and only with space reserved in the collector. Tokens drain in order.

The engine keeps four token descriptors (the shape ``D``, ``I``, ``O`` and
the buffer), because four tokens can be live at once: one draining, one
running, one loaded and one loading. A descriptor is taken when the
token's first activation beat is accepted, and freed when its last
partial-sum beat is accepted. A buffer is free for the next load once its
token's last gate/up beat has been accepted.

Chunk hand-off and waits
~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off runs from the h-buffer write of a chunk's last word to that
chunk's block at the lane inputs. It must take at most 14 cycles when no
bank conflict delays it.

The wait latency ``L`` is counted from the acceptance of a chunk's last
gate/up beat to the first cycle in which its first down beat can be
accepted. It is the lane's row latency, the epilogue, the h staging and
the hand-off together, and it is exactly ``L_WAIT`` cycles (see Constants
below). ``DN(j, 0)`` is accepted no sooner than ``L`` cycles
after ``GU(j)``'s last beat. With the source never idle, the stream
carries ``D/8`` beats (``GU(j+1)``) between the two for ``j = 0``,
``O/16 + D/8`` for ``0 < j < C-1`` and ``O/16`` for ``j = C-1``, none when
``C = 1``, and the stall before ``DN(j)`` is ``L`` minus the cycles that
have passed since ``GU(j)``'s last beat, where that is positive. Those
cycles include the stalls before earlier chunks, so the waits of
consecutive chunks overlap and the total is less than the sum of
per-chunk differences. For the required shard at least 256 beats lie
between, and no chunk waits.

Floorplan
---------

The die is a near-square rectangle of 315.792 x 318.06 um. Four slices sit
2 x 2 above and below a central east-west spine that holds the top's logic
and its 13 macros. The north strip takes the weight and activation ports,
which face the router, and the south strip the partial-sum and register
ports and the clock entry.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - north strip
     - 315.792 x 5.4
     - ports of ``wt_*`` and ``act_*``, with buffers for the trunks over
       the slices
   * - slices 0 and 1
     - 152.928 x 103.68 each, 9.936 apart
     - R0, pins on their south edge
   * - spine
     - 315.792 x 99.9
     - 13 macros in a central band, the top's logic above and below
   * - slices 2 and 3
     - 152.928 x 103.68 each
     - mirrored about the x axis (MX), pins on their north edge
   * - south strip
     - 315.792 x 5.4
     - partial-sum and register ports, clock and reset entry

Sizes
~~~~~

The slice outline holds its cells and macros at 66% utilization. After the
scan swap a slice has 9,327 um2 of cells and 1,124 um2 of macros (four
register files of 8.36 x 33.6 um), so it needs 15,834 um2. Its width is a
multiple of 0.432 um (the common multiple of the M3 and M5 pitches and the
site) and its height a multiple of 2.16 um (an even number of 0.27 um
rows), and every copy is placed on that grid so that the pins of all four
copies land on the top's tracks.

The spine is sized for the top's cells after placement at about 60% of
its rows, which the clock tree and hold repair raise to at most 65%. The top's cells are planned at 11,000 um2 after the scan swap,
repair and the clock tree, which needs 18,300 um2 of rows, and the macros
with their halos take 11,500 um2. Over the die width that is a spine of
94.5 um (175 rows), and a square die then fixes the slice at 152.928 x
103.68 um. Once the weight ingress registers of all four slices took the
spine's north rows under their slices' columns, the placed cells filled
63% of those rows, so the spine was grown by 5.4 um to 99.9 um (185 rows)
with the slices unchanged, for an aspect ratio of 1.007. The channels between the slices and between a slice and the
spine are plain and 9.936 um or less.

Slice
~~~~~

Four lane columns run away from the spine edge, lanes 0 and 1 west of the
epilogue and lanes 2 and 3 east of it. The edge registers line the pin
edge. Each partial-sum register file stands at the outer end of its
lane's column with its pins (left edge, M4) facing the logic, and an
area beside each is left free for the later change to the store. The
slice routes on M1 to M6, with its pins on M3 and M5 on the spine edge.

Spine
~~~~~

The activation code macros (two stacked a column) and the scale file sit
at the centre beside the broadcast registers. The h banks go two west and
two east. Every macro turns its pins toward the centre and faces a channel
of at least 5 um. The weight ingress registers of every slice take the
spine's north rows, each under the column of its port, those of slices 0
and 2 in the west half and those of slices 1 and 3 in the east half. The
activation code write registers take the 5.4 um of rows below them, each
under the half whose pins carry its bit, so that an activation trunk ends
at its register and the write to the code macros at the band has a cycle
of its own. The
weight pins on the north edge share out the free stretches between the
supply stacks over the slices, each at most 18 um from the x of the slice
pin that its bit feeds.

Routing layers
~~~~~~~~~~~~~~

The top routes on M1 to M7. Over the slices it has only M7, which is
vertical, so the north inputs reach the spine as an M7 trunk over slices 0
and 1 and the partial sums leave over slices 2 and 3. M8 and M9 carry
power only.

Slices 0 and 1 are 305.856 um wide together, which is 4,779 M7 tracks at
the 0.064 um pitch. The supply stacks from M9 to the slices' M6 pins stand
in 52 columns over them, one under each M9 strap. Each column is the
stack's 0.628 um landing with the spacing beside it (0.868 um), widened
to the global route's 0.57 um gcells, and the 52 take 75.8 um. That
leaves 230.0 um, or 3,594 tracks, and 2,695 once the router keeps a
quarter of them back. The 2,444 north pins each start one trunk over
these slices, which fills 91% of the routable tracks and 68% of the free
ones. The pins
keep out of the columns, and the global route closes the columns, so no
trunk lands in a gcell that a stack shortens.

The nets that cross the spine's centre line (the weight bits of slices 2
and 3 from their ingress registers, the broadcast to slices 2 and 3, the
h writes of slices 2 and 3, and the partial sums of slices 0 and 1 to the
collector) pass the macro band on M5 and M7, over the macros and through
the channels beside them. They are about 2,500, against some 9,000 M5 and
M7 tracks across the die, less the supply straps and stacks, so the cut
is not the limit.

Power
~~~~~

The slices have M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um, with their supply pins on M6. A slice's rows start one row
above its south edge, since a rail on the die edge gets no vias to the
straps, and for the same reason the top's rows stop one row short of the
die's north and south edges. The top has its own rails and M5 and M6
straps in the spine and strips, M8 horizontal straps every 21.6 um of
each supply over the spine, and M9 vertical straps over the whole die,
which are its supply pins. The M8 pattern is offset so that no M8 strap
lies in either port strip. An M8 strap there barred the other supply's
stacks from the strip's M6 straps, and the north strip's ground then read
122 mV of drop along its rails. The top's M6 straps and the slices' M6
pins meet each M9 strap in a via stack of two cut columns, with four,
four and three cuts on V6, V7 and V8 (3.1 ohm). Its M7 landing is 0.628
um wide, within M7's width limit of 0.64 um, which three columns broke.
Over the memories the top adds M5 straps every 1.08 um, which meet each
M4 supply bar of a macro several times, and over the banks and code
macros these meet the M8 straps too. M7 carries no straps.

The M9 straps are placed from the blocks below them. The sign-off's drop
analysis feeds each block's current into its supply pins at each pin's
middle and, for a slice, at both of its ends (on ``mlp_engine.45`` the M9
column nearest the middle of slice 0 took 62 mA of its 137 mA), so a
strap stands at each such place:

.. list-table::
   :header-rows: 1

   * - place
     - straps
   * - middle of each slice
     - VSS, with VDD 4.2 um to either side
   * - middle of each code macro
     - VDD, with VSS 4.2 um to either side
   * - west and east die edges
     - VDD at the edge, VSS 4.2 um inside
   * - channel between slices 0 and 1, over the scale file
     - VDD at the middle, VSS 0.8 um inside each slice, VDD 4.2 um beyond

Between these the supplies alternate at most 8.5 um apart wherever a
strap fits 4.2 um from its neighbours, and 11.8 um apart in the two gaps
that flank the channel's straps, which gives 53 straps, 26 over each
slice. 4.2 um is the closest that the grid
generator keeps two straps.

The static drop budget of 3% per rail is shared as 1% inside a slice and
2% (14 mV at 0.7 V) at the top, because the drops of the two levels add.
The grid is sized from the currents of the sign-off's power run
(567.7 mW on ``mlp_engine.48``): 101.5 mW a slice, 145 mA at 0.7 V, and
about 160 mW for the top's own cells and macros. The via resistances are
8.2 ohm a cut on V6 and V7 and 6.3 ohm on V8, and a 0.288 um M6 pin has
1.32 ohm a micron.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - one cut column, M9 every 10.8 um (``mlp_engine.45``)
     - 27.7 mV at the slices' pins
     - 122 mV in the north strip
   * - three cut columns, M9 every 8.1 um, strips cleared (``mlp_engine.48``)
     - 14.1 mV at the code macros
     - 15.0 mV at the slices' pins
   * - the present grid, on the layout of ``mlp_engine.48``
     - 12.4 mV at the slices' pins
     - 11.5 mV at the code macros

The last row was computed by the open tool's drop analysis with the power
of each instance from the sign-off's run on ``mlp_engine.48``; it
reproduced that run's figures on the earlier grid to 0.1 mV. The macro
power estimates are 3 mW for each 128x64 macro and 5 mW for each 64x256
macro.

Clock
~~~~~

``clk`` enters at the south centre and runs up the channel between slices
2 and 3 to the spine centre. The top's tree feeds the top's registers and
macros and the four slice clock pins at the centre of each slice's pin
edge. Each slice builds its own tree from its pin. The top balances its
registers against the slices' insertion delay, so that the paths across
the slice boundary close in flat timing.

Slice budgets
~~~~~~~~~~~~~

Every path across the slice boundary runs from a register on one side to
a register on the other. Of its 680 ps, the top takes 300 ps for its
register, the wire across the channel and the skew between the two trees,
and the slice keeps 380 ps for the wire from its pin to its edge register.
The slice's constraints give each input and output 300 ps outside.

Constants
~~~~~~~~~

These figures of the design are fixed, and the testbench checks them.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``L_WAIT``
     - 39 cycles
     - chunk wait latency ``L``, from the acceptance of a chunk's last
       gate/up beat to the first cycle in which its first down beat can be
       accepted
   * - hand-off
     - 8 cycles to the slice pins, 9 to the lane inputs
     - from the h-buffer write of a chunk's last word (bound 14)
   * - ``RESET_OPEN``
     - 6 edges
     - from the release of ``rst_n`` to the first edge that takes a transfer
   * - drain round trip
     - 14 cycles
     - from reserving a collector place for a drain read to its reuse
   * - collector
     - 14 places
     - 12 queue entries and two output slots, enough to drain one beat a
       cycle with ``psum_ready`` held at 1

Clocks, resets and modes
------------------------

``clk`` is the only functional clock (``core_clk``, 680 ps in ``func``,
10 ns in ``shift``). ``rst_n`` is asserted asynchronously into
``reset_sync``; the ports close at the first clock edge after it falls and
the logic is reset from the next edge, so no port accepts a transfer while
the logic behind it is in reset. After release the units leave reset first,
then the slices, then the ports open. ASAP7 scan flops have no asynchronous
reset, so every other flop uses a synchronous reset or none. Datapath
registers have no reset.

Modes are ``func`` and ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1).
Clock gates (``clock_gate``, an ICG with its test enable on ``scan_en``),
SRAMs (``sram_*``) and the synchronizer (``reset_sync``) sit behind
wrappers.

The registers that are busy only around a row end or a chunk boundary run
on gated clocks. Each group has one clock gate, whose enable comes from
valid registers of the same unit through at most two gate levels, because
the gate sits near the clock root and its enable must settle before the
clock arrives there. The valid and control registers stay on the free
clock, and so does every register whose load would be decided by a pin.
While no row is in the epilogue its registers hold, so ``h_data`` moves
only in the eight cycles up to a row's ``h_valid`` and otherwise keeps its
last value, which spares the top's h registers the lanes' toggling. The
top still takes it only with ``h_valid``.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
   * - ``u_epilogue.u_datapath_gate`` in each slice
     - the held pair 1 and epilogue stages 1 to 8
     - 791
     - ``row_valid`` or any of ``row_stage[7:1]``
   * - ``u_requantizer.u_stage_gate``
     - the row pair and half group maxima and element stages 0 to 2
     - 1,535
     - ``group_valid``, ``pair_valid``, ``chunk_valid``, ``stage0_valid``
       or ``stage1_valid``
   * - ``u_requantizer.g_slot[i].u_slot_gate``, two
     - ready slot ``i``
     - 264 each
     - ``stage2_valid`` while ``write_slot`` is ``i``

RTL freeze
----------

The RTL is frozen from commit 680ac0e, which follows the clock gates of
the epilogue and requantizer and the collector's two output slots. The
freeze holds the slice outline of 152.928 x 103.68 um, whose rows the
slice's cells and macros fill to 66% at synthesis, and the die of
315.792 x 318.06 um. Both areas stand as goals of the sign-off. From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the sign-off's coverage check runs in CI.

Spare cells
-----------

Both levels carry spare gates and flops, so that a function fix found
after the base layers are fixed can be made by a change of metal and vias
alone. The plan is the table flow/spares/plan.tsv, which the layout's
spare stage builds from and the flow checks hold the layout to.

Mix of a cluster
~~~~~~~~~~~~~~~~

A cluster holds 14 spares and 2 tie cells, all LVT cells that the flow
already uses:

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - count
     - use in a fix
   * - ``inv``
     - INVx1
     - 2
     - inversions, the select of the multiplexer
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - any two-input function with the inverters
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - a gated term, an enable or a clear in one level
   * - ``xor2``
     - XOR2x2
     - 2
     - compares, parity, a conditional inversion
   * - ``mux``
     - AO22x1
     - 1
     - a two-input multiplexer with one inverter for the select
   * - ``buf``
     - BUFx4
     - 1
     - a wire to a slice pin or a port; BUFx4 is the driver that the
       slice's port budgets assume
   * - ``flop``
     - DFFHQNx1
     - 2
     - a registered result or a one-cycle delay
   * - ``tie``
     - TIELOx1
     - 2
     - hold the spares' inputs

One cluster builds a two-bit compare with a registered result on its own:
the two XOR2 take the bit pairs, a NOR2 joins them, and a flop registers
the result (its QN output gives the inverted sense, which one INV turns
back).

Reach and placement
~~~~~~~~~~~~~~~~~~~

A metal-only fix adds a wire from the logic to the spare and one back, with
no buffer on them. The estimate is the one of the slice budgets: of the
680 ps, 300 ps serve a register, a wire and the skew between trees. At SS
a flop gives its output in about 70 ps and needs about 25 ps of setup,
the trees allow 30 ps of skew, and two spare gates in a row take about
60 ps, which leaves about 115 ps for the two wires. A NAND2x1 at SS slows
by 5.1 ps per fF of load (its Liberty table from 11.5 to 23 fF), and the
signal wire is estimated at 0.173 fF and 32.3 ohm a micron. A wire of L um
so takes 0.88 L + 0.0028 L\ :sup:`2` ps, and two of them fit in 115 ps up
to L = 55 um. So every placed cell of a level must lie within 55 um
(Manhattan) of a cluster: the plan's reach.

Clusters stand by the data flow. Each region is found by query from the
placed cells of its unit, by name, and its clusters are spread by cutting
the region's cells in halves across their longer spread until there is one
part a cluster; a cluster stands at the median of its part, so it sits
where the unit's logic is densest.

.. list-table::
   :header-rows: 1

   * - level
     - region
     - clusters
     - cells found by
   * - slice
     - each partial-sum store's read-add-write path (``store0`` to
       ``store3``)
     - 6 each
     - ``g_lane[n].u_store.``
   * - slice
     - the epilogue
     - 8
     - ``u_epilogue.``
   * - slice
     - each dot lane outside its store (``lane0`` to ``lane3``)
     - 4 each
     - ``g_lane[n].`` but its store
   * - top
     - the register block, the chunk scoreboard, the requantizer
     - 6 each
     - ``u_register_file.``, ``u_scoreboard.``, ``u_requantizer.``
   * - top
     - the sequencer: the stream, token and reset sequencing registers of
       the engine itself
     - 3
     - registers with no unit in their name
   * - top
     - the weight ingress, the activation buffer, the h buffer, the
       broadcast, the collector
     - 4, 4, 3, 3, 6
     - their unit names
   * - top
     - cover
     - 12
     - each on the placed cell farthest from every cluster before it

The store regions have the densest clusters: each store's 1,500 or so
cells hold six, one for every 250 cells, against one for every 2,900
cells in a lane. The cover region exists because the top's port buffers
at the north and south edges lie up to 145 um from the unit regions'
clusters; its twelve clusters bring every top cell within 49.1 um. In the
slice every cell lies within 33.4 um of a cluster.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare and tie cells
     - share of synthesized cells
     - area
   * - slice
     - 48
     - 768
     - 1.28% of 59,880
     - 91.0 um\ :sup:`2`
   * - top
     - 53
     - 848
     - 1.82% of 46,645
     - 100.5 um\ :sup:`2`

The outlines, pins, macros, grid and channels are those of release 1.0,
and the die-area goals are unchanged. The slice's utilization at the
spare stage is 67.8% with the spares and 67.2% without them, as the
floorplan check counts it (``mlp_slice.16``).

How a spare is held
~~~~~~~~~~~~~~~~~~~

Every spare input but a flop's clock is tied low through one of its
cluster's two tie cells, which share the inputs in turn; every spare
output is left open. The gates and tie cells are dont_touch, with their
tie nets, and every spare is FIXED, so that no later repair sizes,
buffers or moves them. The flops are not dont_touch: the clock tree
builder stops on a dont_touch sink. Their clock pins are joined to the
clock net before the tree is built, so the tree takes them in as sinks
and balances them; a fix that needs a register then finds one already
clocked, with no clock wire to draw in metal and no skew to work out. A
tied clock pin would save those sinks' share of the tree, but a
metal-only change would then have to reach the tree's leaves.

Spare flops are not on a scan chain: the chains are stitched in the
placement stage, before the spare stage adds them, and they have no scan
input. The scan shift check counts every flop of the final netlist: each
one is on a chain, a spare, or one that the level's setup keeps off the
chains (the top's reset synchronizer). The chain lengths are those of
release 1.0.

Names and list
~~~~~~~~~~~~~~

A spare is named ``spare_REGION_cNN_TYPE_K`` (for example
``spare_store0_c03_nand2_1``), its tie nets ``spare_REGION_cNN_tied_K``.
The spare stage writes the list of spares with their type, cell, region
and cluster beside the layout (spares.tsv), and flow/lib/spares.tcl has
``spare_nearest TYPE X Y``, which gives the nearest spare of a type whose
output is still open: the query that a metal-only change starts from.
``make spare-query`` (part of the flow checks) runs it on both final
layouts, with spares put in use in the session, and on a broken copy that
must fail.

Release 1.0
-----------

Release 1.0 is commit 8e86be3: the frozen RTL with its two changes after
freeze, the slice ``mlp_slice.15``, the top ``mlp_engine.51``, and the
saturation change of the partial-sum stores as the patch in eco/ and its
scripted stage on the slice's routed layout. ``make signoff`` from a clean
checkout of it gave SIGNOFF PASS for all four configurations, every step
passing in one run, and
``signoff run --release`` passed for each of them.

Release 1.1
-----------

Release 1.1 is commit 90fc941: release 1.0's RTL, with spare cells at
both levels (see Spare cells) on the new layouts ``mlp_slice.18`` and
``mlp_engine.56``, and the saturation change applied again by its script
to the new slice. The outlines, pins, macros, grid, channels and limits
are release 1.0's. The slice, the top and the changed slice passed their
whole sign-off. The changed top passed every check but its frozen check,
which the sign-off tool stops when the start DEF has the final DEF's
bytes, as the changed top's own layout does by design; that item stands
open as a tool row, and an own check stands in. ``signoff run
--release`` passed for the slice, the top and the changed slice, and
failed for the changed top on that open item alone, since a release may
leave nothing open. Release 1.0 (8e86be3) stays buildable from its
commit.
