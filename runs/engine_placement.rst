Engine floorplan and placement
==============================

The top was floorplanned from the slice's abstract and placed at 680 ps
at the slow corner, timed against the slice's models of its placed
layout, in both modes, with scan flops, derates and uncertainty in. On
the RTL of 90d6e56 it misses setup by 441 ps after placement. Most of the
miss lies on paths that the RTL builds in one cycle from a port into wide
logic or across the spine, and the repair's buffer chains on those long
nets make it worse. A global route of the placed top is congested. The
floorplan passes its check.

.. image:: mlp_engine_place.png

The picture shows the slices in green, the weight ingress in yellow in
the spine rows beside each slice's pins, the activation buffer in cyan,
the h buffer in magenta and the requantizer in red.

Floorplan
---------

The die is 289.872 x 304.56 um. The channel between the slices is
9.936 um, which puts the east slices at x = 149.904 um, a multiple of
0.432 um. The spine is 64.8 um high and holds the 46.8 um macro band with
9 um of rows above and below. From west to east the band holds two h
banks, two columns of two activation code macros, the scale file, two
more code columns and two h banks, 10.2 um apart. Every macro west of the
scale file turns its pins east and every one east of it turns them west.
Weight pins stand over the slice that each bit feeds, at the x of that
slice's own pin, so slice 0 and slice 2 bits share the west half on M5
and M7.

Ingress rows
------------

In the first placements 974 of the 2,176 ingress registers sat in the
north strip and 373 in the channel, so their outputs crossed a slice to
reach its pins. The floorplan now gives each slice's 544 ingress
registers the spine rows beside its pin edge for the first placement,
and the timing pass starts from there. On the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - ingress rows
     - WNS (ps)
     - TNS (ns)
     - ingress registers in the spine
   * - mlp_engine.7
     - no
     - -395.8
     - -273.5
     - not counted
   * - mlp_engine.8
     - yes
     - -355.1
     - -388.3
     - 2,175 of 2,176

The worst slack improved and the total grew, so the rows stay for the
structure that the specification asks for, and the total is left to the
RTL changes below.

Failing paths
-------------

From the placement's list of the worst path of each register in
mlp_engine.9, times in ps. The RTL changes named are what the layout
needs; the RTL owners decide the form.

.. list-table::
   :header-rows: 1

   * - end
     - start
     - slack
     - logic
     - buffers
     - wire
     - what the RTL does there
   * - ``u_psum_collector.psum_data`` (512 bits), ``entry``,
       ``reserved``, ``fifo_count``; ``u_scoreboard.drain_credit``,
       ``drain_pointer``, ``drain_beat``, ``retire_pointer``
     - ``psum_ready``
     - -441.0 to -41.5
     - 74 to 332
     - 93 to 483
     - 21 to 127
     - ``psum_taken = psum_valid & psum_ready`` enables the 512 output
       registers, the FIFO and the drain counters in the cycle of the
       port, after its 340 ps budget. Register ``psum_ready`` at the port
       and size the skid buffer for the extra cycle, as the specification
       intends.
   * - ``u_scoreboard.wt_ready``, ``fetch_chunks``, ``fetch_blocks``,
       ``stream_blocks``, ``stream_chunks``, ``stream_beats``,
       ``previous_beats``, ``buffer_busy``, ``buffer_loaded``;
       ``u_activation_buffer.held_first``, ``held_second``,
       ``code_enable``
     - ``wt_valid``
     - -221.1 to -47.9
     - 104 to 300
     - 149 to 299
     - 58 to 94
     - ``wt_accept = wt_valid & wt_ready`` steers the scoreboard and the
       activation buffer in the cycle of the port, up to 210 um from the
       north pin, after its 300 ps budget. Register ``wt_valid`` with
       ``wt_data`` in the ingress and act on the registered accept a
       cycle later.
   * - ``u_scoreboard.token_beats``, ``token_blocks``, ``token_chunks``
     - ``act_valid``
     - -44.1 to -26.0
     - 85 to 95
     - 212 to 248
     - 60 to 64
     - The same for ``act_accept`` with its 270 ps budget.
   * - ``u_weight_ingress.slice_weight``
     - ``wt_data``
     - -134.2
     - 0
     - 423
     - 35
     - No logic: the port wire crosses a slice, where no buffer can
       stand, and the repair strings buffers at both ends. This is the
       layout's part, below.
   * - ``u_h_buffer.staging``, ``u_h_buffer.g_bank[*].u_bank.u_macro/wd_in``
     - ``u_h_buffer.staging``
     - -158.9, -105.0 to -23.4
     - 12 to 36
     - 503 to 622
     - 56 to 69
     - The staging register writes all four banks, two at each end of
       the spine, 270 to 310 um apart, and feeds itself back. Keep one
       staging copy for each bank pair.
   * - ``u_requantizer.group_step_max``, ``chunk_max``
     - ``u_h_buffer.group_data``, ``u_requantizer.group_step_max``
     - -157.8, -68.4
     - 388, 361
     - 235, 168
     - 106
     - The exponent maximum of a row group takes one cycle after a 150 um
       trip from the h staging register, and the chunk's maximum another.
       Split each maximum over two stages.
   * - ``u_requantizer.stage1_normal``, ``stage1_shift``,
       ``stage1_exponent``
     - ``u_requantizer.stage0_*``
     - -84.0 to -27.6
     - 103 to 200
     - 346 to 414
     - 87 to 111
     - The scale and its two floors, 8 bits each, feed the compares and
       shifts of all 32 elements. Keep a copy for each group of eight
       elements.
   * - ``u_activation_broadcast.act_data``
     - ``u_scoreboard.stream_down``
     - -95.3
     - 122
     - 450
     - 98
     - ``select_down`` chooses between the requantized and the buffered
       block for all 264 bits of the broadcast register. Register a copy
       of the select beside the broadcast register.
   * - ``u_scoreboard.live_count``
     - ``u_scoreboard.retire_pointer``
     - -49.2
     - 407
     - 91
     - 130
     - Pointer compare and count update in one cycle.
   * - ``psum_data``
     - ``u_psum_collector.psum_data``
     - -309.3
     - 6
     - 491
     - 79
     - The output register loads from the FIFO's read multiplexer in the
       spine, so it stands there and the port wire crosses slice 2 or 3
       after it. A second register by the port, with the skid buffer one
       entry deeper, gives the crossing a cycle of its own.

The worst register-to-register path with logic alone, from mlp_engine.5
on an earlier revision of the scoreboard, had 18 cells in a row::

    u_scoreboard.stream_pointer[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    52.3
    _32093_/Y (INVx2_ASAP7_75t_SL)                                     115.3
    _32143_/Y (XOR2x2_ASAP7_75t_L)                                     316.9
    _32162_/Y (OA22x2_ASAP7_75t_L)                                     487.5
    _45472_/Y (AO32x1_ASAP7_75t_L)                                     742.6
    u_scoreboard.wt_ready$_DFF_P_/D                                    742.7   data arrival time
                                                                       635.7   data required time
                                                                      -107.0   slack (VIOLATED)

The layout's part
-----------------

Long nets over the slices get chains of repair buffers at their ends. A
port wire into the ingress, for example, carried eight buffers in the
north strip and two in the spine::

    wt_data[1930] (in)                                                 303.6
    max_length38341/Y (BUFx2_ASAP7_75t_SL)                             341.4
    max_length38348/Y (BUFx2_ASAP7_75t_SL)                             593.5
    rebuffer1486/Y (BUFx2_ASAP7_75t_SL)                                694.8
    u_weight_ingress.slice_weight[1930]$_DFF_P_/D                      696.8   data arrival time
                                                                       625.9   data required time
                                                                       -70.8   slack (VIOLATED)

while 120 um of M7 alone would take about 15 ps. A try with the top's
buffers held to LVT (mlp_engine.10) took the same paths to -866 ps, which
shows how much of the delay sits in these chains. The next step is to
keep the repair from splitting nets that cross a slice, and to repair on
global routes, where those nets are known to lie on M7.

A global route of mlp_engine.8 and of mlp_engine.7 found 44% and 43% of
the die over capacity, with the horizontal layers M2, M4 and M6 at 92% to
102% of their tracks and M7 at 45%, and the tightest spots at the inner
edges of slices 0 and 1 beside the channel. Over the slices the top has
no horizontal layer, so every net whose ends differ in x must turn in a
strip, the channel or the spine. This needs a closer look before the
routing round.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - cells
     - SLVT
   * - mlp_engine.2
     - first placement
     - -195.1
     - -260.9
     - 54,214
     - 12.9%
   * - mlp_engine.4
     - estimates by the extraction rules, scan ports given the whole period
     - -228.5
     - -265.6
     - 56,939
     - 13.1%
   * - mlp_engine.6
     - RTL revision
     - -272.1
     - -299.6
     - 56,895
     - 14.1%
   * - mlp_engine.8
     - RTL revision, ingress rows
     - -355.1
     - -388.3
     - 60,498
     - 22.4%
   * - mlp_engine.9
     - RTL revision
     - -441.0
     - -402.9
     - 61,090
     - 27.7%
   * - mlp_engine.10
     - top's buffers held to LVT, taken back
     - -865.9
     - -826.7
     - 61,712
     - 3.7%

Two further runs of mlp_engine.9's flow, the last on the RTL as
committed in 90d6e56, reproduced its figures exactly. The
scan outputs of the slices missed their 300 ps budget in functional mode
by 110 to 178 ps, over the 260 um from slice 0 to the south edge; the
chain ports carry nothing in functional use, so the functional
constraints now leave them the whole period, and the shift constraints
keep the budget.

Not checked, and failing
------------------------

mlp_engine.9 breaks the 25% SLVT share (27.7%, of which 14,249 cells are
buffers): the Vt check fails on it. The top has not been through the
clock tree or routing. The slice models come from the placed slice with
ideal clocks, so the top's paths to and from the slices carry no slice
clock latency yet. The early sign-off run of the top could not start
because its configuration names no views for the slice; with them named
in a scratch copy it asked for a typical view as well, which the slice
now writes.
