Engine clock tree and routing
=============================

The top of 5914232 went through the clock tree, global and detailed
routing, a timing change on the routed layout and the final checks
(mlp_engine.23 to mlp_engine.27). ``make engine-final`` leaves the top's
``final.*`` and its GDS, with the slices' layout merged in. The routing
settings below were found on runs of the top's RTL as it stood in the
work tree just before that commit, whose spine and logic differ little.

Clock tree
----------

The top's tree feeds its registers, its 13 memories and the four slices'
clock pins from the clock port at the south edge: 706 LVT buffers, 170
to 351 ps of latency, with the top's registers balanced against the
slices' own trees of about 165 ps, and 62 ps between registers by the
timer with the derates in. Setup repair at the tree keeps the port
trunks whole, since it strung ten buffers on a partial-sum trunk when
free. Hold repair keeps 10 ps at the fast corner and took 10,861
buffers.

Global route
------------

.. list-table::
   :header-rows: 1

   * - setting
     - why
   * - M7 keeps a quarter of its tracks back
     - at a tenth the global route packed the trunks over the slices
       closer than the detailed router could follow
   * - M4 to M7 closed in the north channel
     - its free tracks drew hundreds of weight trunks from the slices
       beside it. Five passes without timing left 17,051 violations with
       the channel open and 74 with it closed.
   * - M7 closed at the supply stacks over the slices
     - the global route saw one or two tracks where the stacks leave
       none and ran a trunk down each stack column (772 edges over,
       GRT-0116)
   * - no setup repair on the global routes
     - it made no gain on a 70 ps miss and then stalled for over ten
       minutes, with every set of moves tried

The last global route ended with 36 gcell edges over the adjusted
capacity, all with free tracks, and hold repair on it added 5,895
buffers.

Detailed route
--------------

The router closed in twelve passes::

    49195 12331 1122 67 57 18 50 12 12 12 2 0

and then spent ten of its seventeen minutes leading wires off the blocks
and away from their neighbours, the trunks over the slices most of all.
Turning off its cures of wires that neighbours throw did not shorten
that step.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup, func, slow (ps)
     - TNS (ns)
     - hold, func, fast (ps)
     - cells
     - cell area (um2)
     - SLVT
     - violations
   * - mlp_engine.22
     - place
     - +25.3
     - 0
     - -19.9 (ideal clocks)
     - 70,169
     - 10,904
     - 3.1%
     - -
   * - mlp_engine.23
     - cts
     - +2.2
     - 0
     - +10.0
     - 81,736
     - 12,134
     - 6.0%
     - -
   * - mlp_engine.24
     - route
     - -26.2
     - -1.28
     - +0.8
     - 87,631
     - 12,651
     - 5.6%
     - 0
   * - mlp_engine.26
     - eco
     - -5.3
     - -0.05
     - +9.0
     - 91,127
     - 12,908
     - 5.7%
     - 0
   * - mlp_engine.27
     - final
     - -5.3
     - -0.05
     - +9.0
     - 91,127
     - 12,908
     - 5.7%
     - 0

Timing change on the routed layout
----------------------------------

On the extracted wires of the route, the setup repair closed most of the
miss by sizing 356 cells, from -26.2 ps to -5.4 ps, and did not stall as
it had on the global routes. Hold repair to 10 ps then added 3,495
buffers, the incremental route closed in seven passes, and the final
layout is taken from this stage. A second run of the whole flow from
synthesis gave the same figures at every stage and the same route
report, byte for byte.

Shift mode meets setup by 9.3 ns and hold by 9.0 ps. The final stage
found no antenna violation, no rule violation by the router's check, no
net without wire, no unconstrained endpoint and no open supply pin. The
GDS holds 214 cells under ``mlp_engine``, with the three memory masters
allowed empty::

    [mlp_engine] allowed without a layout fakeram7_128x64
    [mlp_engine] allowed without a layout fakeregfile_128x64
    [mlp_engine] allowed without a layout fakeram7_64x256
    [mlp_engine] wrote build/mlp_engine/final.gds with 214 cells under mlp_engine

Failing paths
-------------

After routing the top missed setup by 26.2 ps on two groups of paths::

    u_h_buffer.g_bank[1].u_bank.u_macro/rd_out[194] (fakeram7_64x256)    594.4
    max_length34139/Y (BUFx2_ASAP7_75t_L)                                781.3
    rebuffer8476/Y (BUFx16f_ASAP7_75t_SL)                                890.1
    u_requantizer.stage0_values[450]$_DFF_P_/D                           987.7   data arrival time
                                                                          -26.2   slack (VIOLATED)

The h banks stand at the ends of the spine and are clocked 35 ps after
the requantizer, and their read data crosses 120 um through a string of
small buffers that the design repair put in at placement. The slices'
drains into the collector's queue missed by up to 24.8 ps. After the
timing change the worst paths are the same h bank reads, at -5.3 ps, and
``psum_ready`` into the collector's output stage, at -5.2 ps. The flow
gate holds ``mlp_engine:slack:setup/func/slow`` as pending.

Not checked
-----------

No sign-off run was made on this layout, and the spine's cells stand at
66% of its rows after the hold buffers of three repairs. The figures
rest on the slices' abstract and Liberty views and on typical-only views
of the memories. Flat timing across the levels has not been run. The
clock tree puts the top's registers up to 62 ps apart by the timer,
which may exceed the sign-off's 30 ps for registers on port paths.
