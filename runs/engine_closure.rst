Top closure
===========

The sixth whole sign-off run of the top, on ``mlp_engine.45``, left setup,
static drop and the global route open (Whole sign-off runs, Top, sixth
run). This record follows the changes that came from those misses, each at
its cause, and the layouts that they gave: ``mlp_engine.48`` (0be7792),
whose whole sign-off left static drop and the M7 width rule open (Whole
sign-off runs, Top, seventh run), and ``mlp_engine.51`` (541a43a), which
closed them.

Global route
------------

On ``mlp_engine.45`` the global route reported 3,683 crowded gcell edges
after the routed hold repair, most of them horizontal ones in the north
strip at the mouth of the channel between slices 0 and 1, full of weight
bits::

    violation type: Horizontal congestion
        srcs: net:net1139 net:net2136 ... net:wt_data[1635] net:wt_data[1681] ...
        comment: capacity:11 usage:20 congestion:9
        bbox = (161.8800, 312.9300) - (162.4500, 313.5000) on Layer -

Its setup went from 0.0 ps placed to -64.7 ps routed before the routed
repair (``mlp_engine.43``). The new supply grid (below) puts more and
wider stacks over the slices, and the first global route on it found 150
crowded edges, all vertical, in single gcell columns running the whole
height of slices 0 and 1 (runs/mlp_engine_congestion_first_try.png)::

    comment: capacity:3 usage:5 congestion:2
    bbox = (27.3600, 209.1900) - (27.9300, 209.7600) on Layer -

Each column lay beside a supply stack. The global route closed M7 over a
stack out to the pins' margin, which cut the gcell holding the pins
nearest the stack to three tracks or fewer, and the trunks from those pins
overflowed it down the whole slice. The stacks' columns are now whole
gcells, which the pins keep out of and the global route closes. The
region adjustment takes only gcells that the region passes beyond, so it
reaches 0.2 um past each column. Drawn to the column's edges it left the
edge gcells open and gave 739 crowded edges in a trial; drawn to 0.2 um
past them it gave one.

The incremental session of the global route now opens before the routed
hold repair, so that the repair's buffers are routed in it.

.. list-table::
   :header-rows: 1

   * - layout
     - crowded gcell edges, first global route
     - after the hold repair
     - edges short of free tracks
     - setup before the routed repair
   * - ``mlp_engine.45``
     - not kept
     - 3,683
     - 1
     - -64.7 ps (``mlp_engine.43``)
   * - new grid, columns to the pins' margin
     - 150
     - 137
     - 0
     - -11.7 ps
   * - ``mlp_engine.48``
     - 1
     - 1
     - 0
     - -10.8 ps (``mlp_engine.46``)
   * - ``mlp_engine.51``, 53 M9 straps
     - 2
     - 3
     - 0
     - -5.8 ps (``mlp_engine.49``)

On ``mlp_engine.48`` one horizontal gcell edge in the spine, beside a code
macro, took one track of the router's reserve. On ``mlp_engine.51``, with
the grid below, two edges do so in the first global route and three after
the hold repair, each by one track; no edge is short of free tracks
(runs/mlp_engine_congestion.png). Its worst setup path had 46.6 ps placed
and 13.5 ps after the clock tree, and -5.8 ps routed before the routed
repair, within the 15 ps of the placed figure that the closure asked. The
detailed route ended with no violation in both layouts.

Static drop
-----------

On ``mlp_engine.45`` the sign-off read 3.95% (27.7 mV) on VDD at the
slices' supply pins and 17.4% (122 mV) on VSS in the north strip. Its
current files gave the causes:

- The stacks from M9 to the slices' M6 pins had one cut column (3 cuts on
  V6 and V7, 2 on V8, 8.6 ohm), and the M9 column nearest the middle of
  slice 0 took 62 mA of the slice's 137 mA at 3.5 mA a stack.
- The north strip's VSS M6 strap had no stack to M9. The strip's M8 strap
  of VDD stood between, and the grid generator left out every stack of the
  other supply beside it. The top row's ground rail lay on the die's edge,
  which gets no vias to the straps, and fed the port buffers along the
  rail alone.
- The spine's east end lay 22 um from the nearest VDD M9 strap.

``mlp_engine.48`` took stacks of three cut columns, M9 every 8.1 um, no
M8 in the strips, denser M5 over the memories and rows one row in from
the die's edges. Its sign-off read 2.01% (14.1 mV) on VDD at the code
macros and 2.15% (15.0 mV) on VSS at the slices' pins, and the deck found
the three-column landing on M7 (0.968 um) over M7's width limit of
0.64 um. Its current files showed that the analysis feeds a block's
current into each supply pin at the pin's middle and, for a slice, at
both ends: over slice 0 the VSS columns at the slice's ends and middle
carried 40, 48 and 45 mA, and those between them almost nothing. Each
slice pin took 3.4 mA at its middle, 7.7 um from the nearest VSS strap.

The grid of ``mlp_engine.51`` puts an M9 strap at each such point (see
the specification, Power), with stacks of two cut columns at a vertical
cut pitch of 0.078 um (4, 4 and 3 cuts, 3.1 ohm). The variants were
compared beforehand with the open tool's drop analysis on the layout of
``mlp_engine.48`` and the power of each instance from its sign-off run,
which gave that run's figures to 0.1 mV:

.. list-table::
   :header-rows: 1

   * - grid on the layout of ``mlp_engine.48``
     - VDD
     - VSS
   * - as laid out (three columns, M9 every 8.1 um)
     - 14.1 mV, code macros
     - 15.0 mV, slices
   * - two columns, same straps
     - 16.8 mV, slices
     - 17.3 mV, slices
   * - two columns, VSS at the slices' middles
     - 19.2 mV, slices 1 and 3 (no stack at the channel's straps)
     - 12.0 mV, slices
   * - and the channel's straps inside the slices, VDD over the scale file
     - 13.9 mV, slices 1 and 3
     - 14.5 mV, code macros
   * - and VDD at the code macros' middles, M5 joined to M8 over them
     - 13.9 mV, slices 1 and 3
     - 11.5 mV, code macros
   * - and a vertical cut pitch of 0.078 um (the grid of ``mlp_engine.51``)
     - 12.4 mV, slices 1 and 3
     - 11.5 mV, code macros

Joining the scale file's M5 straps to M8 as well raised its VSS drop to
19 mV, so the scale file keeps a grid of its own without that joint.
Doubling the M8 pattern's density took the code macros to 39 mV; neither
is in the flow. The whole sign-off of ``mlp_engine.51`` read 1.77%
(12.4 mV) on VDD at the slices' pins and 1.65% (11.5 mV) on VSS at the
code macros.

Setup
-----

The sign-off's worst paths on ``mlp_engine.45`` ran from ``act_data`` to
the activation code write registers (-13.8 ps), which stood by the code
macros at the band, 90 um on from the end of the trunk::

    act_data[214] (in)                                       0.6362
    input191/Y (BUFx2_ASAP7_75t_L)                           0.6633
    rebuffer11391/Y (BUFx12f_ASAP7_75t_SL)                   0.6827
    rebuffer11392/Y (BUFx2_ASAP7_75t_L)                      0.7942
    ... four more buffers
    u_activation_buffer.code_write_data[214]$_DFF_P_/D       0.9768
                                                            -0.0138   slack (VIOLATED)

The code write registers now take the rows below the weight ingress, under
the pins of their half, and the write into the code macros has a cycle of
its own. The flow's worst placed path had 28.5 ps on ``mlp_engine.48`` and
46.6 ps on ``mlp_engine.51``, whose whole sign-off read +8.6 ps of setup
and +5.2 ps of hold.

Flat timing
-----------

``make flat-timing`` on ``mlp_engine.51`` and ``mlp_slice.15`` passed in
every mode and corner, with every boundary and hand-off path met
(``mlp_engine.48`` passed too, by +13.2 ps and +9.0 ps):

.. list-table::
   :header-rows: 1

   * - paths
     - setup, func, SS
     - hold, func, FF
   * - whole design
     - +4.4 ps
     - +6.9 ps
   * - top to slice
     - +11.6 ps
     - +42.8 ps
   * - slice to top
     - +14.8 ps
     - +16.2 ps
   * - hand-off, h banks to requantizer
     - +12.4 ps
     - +23.4 ps
   * - hand-off, requantizer stages
     - +14.6 ps
     - +15.7 ps
   * - hand-off, requantizer to broadcast
     - +48.7 ps
     - +19.9 ps
   * - hand-off, broadcast to slices
     - +11.6 ps
     - +50.9 ps
   * - hand-off, slice edge to lanes
     - +28.9 ps
     - +55.4 ps

Insertion delay at the slow corner: the top's flops 313.0 to 338.5 ps
(mean 321.5 ps); at the fast corner the top's flops 188.1 to 213.5 ps and
the slices' flops 193.7 to 205.6 ps.

Hold, three readings
--------------------

On ``mlp_engine.45`` the flow's timing read -1.2 ps of hold on
``wt_data[1747]`` to its ingress register, flat timing -0.9 ps and the
sign-off +3.5 ps. The port's budget is referred to the mean clock
arrival at the registers, and that mean differs between them: the flow
takes it over the top's registers and the slices' timing views, flat
timing over every register of both levels, and the sign-off over the
design that it reads. The flow and flat timing share the flow's
extraction, and the sign-off extracts its own. The 0.3 ps between the
flow and flat timing is therefore the mean's, and the 4.4 ps to the
sign-off the extraction's and the mean's together, which were not taken
apart. On ``mlp_engine.51`` all three meet hold: +3.6 ps by the flow,
+6.9 ps in flat timing and +5.2 ps at sign-off.

Own checks
----------

On the netlists of ``mlp_engine.51`` and ``mlp_slice.15``: equivalence
passed at both levels (the top with the reference's unknowns free), the
scan shift passed through all 20 chains, and the four-state reset check
passed (1,408 cycles). ``make flow-checks`` passed: 24 floorplan checks of
the slice, 43 of the top, the SLVT share (5.6% at the top) and the flow
gate of both final stages (constraints, supply pins, router violations,
setup and hold in both modes). The gate notes the top's three gcell edges
in the router's reserve.
