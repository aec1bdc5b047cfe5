Design review
=============

The plan was read against the statement of work by people who had not
written it, and each fault below was shown by a concrete case. The fixes are
in the specification. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lane 0 in ``DN(1)``: outputs 64 and 80 share store word 2 and come on
       consecutive beats, so a whole-word write-back loses one of them.
     - serious
     - Each beat writes its own half through the write mask, and the top
       issues two accesses to one output at least 9 cycles apart, which
       bounds the read-add-write at 8 cycles without an interlock.
     - ``small_o``
   * - DR-2
     - ``D`` = 64, ``I`` = 64, ``O`` = 4,096 back to back with
       ``psum_ready`` low for 60 cycles: the next token's ``DN(0)`` (a plain
       write) replaces sums that have not left.
     - serious
     - ``DN(0, n)`` is accepted only after the previous token's
       partial-sum beat ``n`` has been accepted.
     - ``drain_hold``
   * - DR-3
     - Abort while the h staging register holds half a word: the next
       token's rows are shifted, and a buffer still marked loaded takes the
       rest of the aborted stream as a new token.
     - serious
     - Abort clears every unit that holds token state, the input ports stay
       closed while it is set, and the sources restart at a token boundary.
     - ``abort``
   * - DR-4
     - A registered ``psum_ready`` that falls for one cycle makes a slice
       drop one beat and send another twice.
     - serious
     - The top issues each drain read only with space reserved in the
       collector's FIFO, so the slices never see back-pressure and no beat
       is lost or repeated.
     - ``psum_random``
   * - DR-5
     - Tokens of 4,096 and 2,048 overlap: a shape write during the first
       cuts its rows or its drain short, or leaves the second waiting.
     - serious
     - The shape is copied into the token's descriptor when its load starts.
     - ``shapes``
   * - DR-6
     - A reset synchronizer that only acts on clock edges leaves the ready
       and acknowledge outputs live for several cycles of reset.
     - serious
     - The ports close at the first edge after ``rst_n`` falls and the logic
       is reset from the next edge (see item R2-4 for why the gating is
       registered).
     - ``reset``
   * - DR-7
     - ``D`` = 64, ``I`` = 4,096, ``O`` = 16: every down chunk waits about 22
       cycles, which the plan did not allow for.
     - minor
     - The specification gives the wait before each ``DN(j)`` from ``L``,
       ``D/8`` and ``O/16``; it is zero for the required shard.
     - ``handoff``, ``workload``
   * - DR-8
     - Three lanes split a gate/up pair across slices, and two lanes with
       one store each hold only 2,048 outputs.
     - minor
     - ``LANES`` is 4 or 2, and a slice keeps four stores and a 128-bit
       drain. Only 4 is built.
     - ``make lanes``, a miss: both levels elaborate with two-lane
       slices, but the lint finds the 128-bit drain fed from 64 bits,
       since the RTL gives each lane its own store and so keeps two, and
       ``small_o`` fails on unknown partial sums, since the epilogue
       reads lanes 2 and 3; the engine has no lane count of its own
   * - DR-9
     - ``I`` = 0 or ``O`` = 0 gives no work order, and the drain resends old
       sums.
     - minor
     - ``I`` is at least 32 and ``O`` at least 16; an out-of-range write is
       ignored.
     - ``registers``
   * - DR-10
     - East slices at x = 150 um put their M3 pins off the top's tracks, and
       110 um is not a whole number of rows.
     - minor
     - Outlines are multiples of 0.432 um by an even number of rows, and
       every copy is placed on that grid.
     - floorplan check
   * - DR-11
     - A down scale of 2^127 against large h makes the lane's product
       infinite before the add, so a saturating add alone still gives
       infinity.
     - minor
     - The saturating change treats an infinite product as an overflow.
       Free area beside each store takes its cells.
     - ``saturate`` at the engine's pins and at the slice's pins, on the
       saturation change's sources (case ``infinite_product``)
   * - R2-1
     - ``D`` = 64, ``I`` = 64, ``O`` = 16 with the weight source pausing
       after the gate/up beats: ``DN(0)`` and ``DN(1)`` arrive back to back
       and ``DN(1)`` reads a word before ``DN(0)`` has written it.
     - serious
     - When ``O/16`` is below 9, ``DN(j)`` waits until 9 cycles after
       ``DN(j-1)``'s last beat.
     - ``small_o``
   * - R2-2
     - Token A still has down chunks while B is loaded and C loads into A's
       freed buffer: three shapes are live, and with a blocked drain four.
     - serious
     - Four descriptors, each freed when its token's last partial-sum beat
       is accepted; ``act_ready`` stays 0 while none is free.
     - ``shapes``
   * - R2-3
     - Token A (``O`` = 4,096) drains while token B (``D`` = ``I`` = 64,
       ``O`` = 16) reaches ``DN(1)``: both need the store's one read port.
     - serious
     - Drain reads use the read port only in cycles without a reading down
       beat; the top arbitrates and the slice never stalls.
     - ``shapes``
   * - R2-4
     - ``rst_n`` falls 50 ps before an edge: an asynchronously gated
       ``wt_ready`` reaches the router after that edge, so the router counts
       a beat that the engine drops, or goes metastable.
     - serious
     - The port gating comes from a register, so outputs change only after
       clock edges; the ports close first, then the logic is reset, and
       after release the ports open last.
     - ``reset``
