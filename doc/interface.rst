Grimstad-MLP interface
======================

This guide gives what you see at the engine's ports and registers. The
arithmetic and the work order are in the Grimstad-MLP engine specification
(sections Work order and Number formats).

Every port is synchronous to ``clk``. A valid/ready transfer completes at a
rising edge where both are 1. A source holds valid and its data from the
cycle in which it raises valid until the transfer. Outputs come from
registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.47 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous assertion
   * - ``wt_valid``, ``wt_data``, ``wt_ready``
     - in, in, out
     - 1, 2176, 1
     - weight stream; block ``b`` in ``[136b+135:136b]``, element ``i`` of a
       block in ``[4i+3:4i]``, its E8M0 scale in ``[135:128]``
   * - ``act_valid``, ``act_data``, ``act_ready``
     - in, in, out
     - 1, 264, 1
     - activation load; element ``i`` in ``[8i+7:8i]``, scale in
       ``[263:256]``
   * - ``psum_valid``, ``psum_data``, ``psum_ready``
     - out, out, in
     - 1, 512, 1
     - partial sums; beat ``n`` holds outputs ``16n`` to ``16n+15``, output
       ``16n+l`` in ``[32l+31:32l]``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 20, 20
     - scan; hold ``scan_en`` and ``scan_mode`` at 0 in functional use

Activation load
---------------

A token's activation vector x is ``D/32`` beats, block ``k`` in beat ``k``.
The shape registers are copied into the token's descriptor when its first
activation beat is accepted, so a shape write applies from the next load. A
token's weight stream may start once its load is complete. Its first weight
beat can be taken from the fifth edge after the edge that takes its last
activation beat, and no sooner than the seventh edge after the edge that
takes its first.

``act_ready`` is 0 while reset or abort closes the ports. Before a
load's first beat it is also 0 while both buffers hold tokens that have not
finished their gate/up beats and while all four descriptors are in use. A
load that waits for a buffer can take its first beat from the third edge
after the edge that takes the last gate/up beat of the token in that
buffer. A load that waits for a descriptor can take its first beat from
the third edge after the edge that takes the oldest token's last
partial-sum beat.

Once a load has started, ``act_ready`` stays 1 through it, with one
exception. Because ``act_ready`` is decided a cycle ahead, in the cycle
after one in which it was 1 and no beat was taken, it is 0 before a load's
last beat when the next load could not start.

Weight stream
-------------

The weights of a token follow the work order of the specification. The
engine counts beats and expects the next token's first beat right after a
token's last. ``wt_ready`` is 0 while the next beat cannot be taken (see the
scoreboard rules of the specification).

``wt_ready`` is decided a cycle ahead. In the cycle after one in which
``wt_ready`` was 1 and no beat was taken, it is also 0 when the beat after
the offered one cannot be taken, and that cycle counts under the later
beat's cause. With a source that never idles this costs nothing.

Partial sums
------------

A token's ``O/16`` beats leave in order, ``n`` ascending, and tokens leave
in order. No beat is lost or sent twice whatever ``psum_ready`` does.
``psum_valid`` and ``psum_data`` hold until the beat is taken, short of a
reset or an abort. The drain of one token overlaps the next token's gate/up
beats.

From the saturation change on, a partial sum is never infinite. A sum that
leaves the FP32 range, or that takes an infinite block value, arrives as
0x7F7FFFFF (+3.4028235e38) or 0xFF7FFFFF by its sign, and later chunks add
to that value as to any other. A NaN arrives as 0x7FC00000. The
specification gives the rule in section Saturating partial sums. Before the
change such a sum arrives as an infinity, or as NaN where infinities of
opposite signs met.

Register port
-------------

The port uses a four-phase handshake. You raise ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the engine performs the
access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read; you
lower ``reg_req``; the engine lowers ``reg_ack``. ``reg_ack`` stays 0 during
reset, and ``reg_rdata`` holds its value while ``reg_ack`` is 1. Addresses
are byte addresses of 32-bit registers. An access whose two low address
bits are not zero acts as one to an unmapped address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4C5031
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``abort``, bits 31:1 read as 0 and are ignored on write
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - token, buffer and drain state, in the table below
   * - 0x000C
     - ``SHAPE_D``
     - RW
     - 4096
     - ``D``, bits 12:0
   * - 0x0010
     - ``SHAPE_I``
     - RW
     - 896
     - ``I``, bits 12:0
   * - 0x0014
     - ``SHAPE_O``
     - RW
     - 4096
     - ``O``, bits 12:0
   * - 0x0018
     - ``TOKENS``
     - RW
     - 0
     - tokens whose last partial-sum beat has been accepted; any write
       clears it
   * - 0x001C
     - ``STALL_CHUNK``
     - RW
     - 0
     - cycles with ``wt_valid`` = 1 and ``wt_ready`` = 0 because the next
       down chunk was not ready, whatever else held the beat; any write
       clears it
   * - 0x0020
     - ``STALL_DRAIN``
     - RW
     - 0
     - cycles with ``wt_valid`` = 1 and ``wt_ready`` = 0 because a down
       beat whose chunk was ready waited for the previous token's drain
       (``DN(0)``) or for the same-output spacing; any write clears it
   * - 0x0024
     - ``STALL_LOAD``
     - RW
     - 0
     - cycles with ``wt_valid`` = 1 and ``wt_ready`` = 0 because the next
       token's first weight beat could not be taken yet (its load not
       complete, or within the edges given under Activation load); any
       write clears it

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - meaning
   * - 0
     - a token is running, from its first weight beat to its last
   * - 2:1
     - bit ``1 + b`` is 1 while buffer ``b`` is loaded, from its load's last
       beat to its token's last gate/up beat
   * - 3
     - a drain is active, from ``DN(C-1, 0)`` until the token's last
       partial-sum beat is accepted
   * - 6:4
     - live tokens, which hold a descriptor

Tokens take buffers 0 and 1 in turn, starting from buffer 0 after reset and
after an abort.

A write of an out-of-range shape (not a multiple of 32 for ``D`` and ``I``
or of 16 for ``O``, or outside 64 to 4,096, 32 to 4,096 and 16 to 4,096) is
acknowledged and ignored, and the register keeps its value. The check
covers all 32 bits, so a value with any of bits 31:13 set is out of range
(0x00010040 is ignored). An access to an unmapped address is acknowledged;
a read returns 0 and a write does nothing. Counters saturate at
0xFFFFFFFF. A counter that increments in the cycle of a clearing write reads
0 afterwards.

A read returns the registers as they stand after the edge that first
samples ``reg_req``, and a write takes effect at the next edge. ``STATUS``
shows the effect of a transfer from the edge after the one that takes it.
``TOKENS`` counts at the second edge after the edge that takes a token's
last partial-sum beat, and a stall counter at the second edge after an
edge at which ``wt_valid`` is 1 and ``wt_ready`` is 0. A cycle in which
the ports are closed by reset or abort counts in no stall counter.

A shape write that meets a token's first activation beat applies to that
token when the edge that first samples its ``reg_req`` comes before the
edge that takes the beat. Otherwise the token keeps the old shape and the
write applies from the next load.

Reset
-----

``rst_n`` is the only reset and clears the whole engine, registers included.

* When ``rst_n`` falls, the ports close at the first rising edge after
  it: from then on ``wt_ready``, ``act_ready``, ``psum_valid`` and
  ``reg_ack`` are 0, and all work in flight is discarded. The outputs change
  only after clock edges, because the gating comes from a register.
* After ``rst_n`` rises, the sixth rising edge is the first that takes a
  transfer (``RESET_OPEN`` in the specification). A request or beat that is
  presented then is taken as the first of its kind.

Abort
-----

Writing 1 to ``CTRL.abort`` clears every unit that holds token state:
the loads, the buffers' loaded flags, the descriptors, the weight stream
position, the chunks, the lanes, the stores' pipelines and the drain. The
registers keep their values. From the edge after the one at which the
write's ``reg_ack`` rises, ``wt_ready``, ``act_ready`` and ``psum_valid``
are 0 and the register port works. A transfer at that edge or before
belongs to the aborted tokens. After
you write 0, the sources restart at a token boundary: the next activation
beat is block 0 of a new token and the next weight beat is that token's
first. That activation beat can be taken from the third edge after the edge
at which the write's ``reg_ack`` rises.
