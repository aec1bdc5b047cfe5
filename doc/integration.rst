Grimstad-MLP integration guide
==============================

The engine reaches you as one hardened block, ``mlp_engine``, which holds
its four slices (``mlp_slice``) and 13 memory macros. This guide gives
what you need to place it on the chip, power it, clock it, reset it, time
its ports and test it, and how to build its views. The ports and
registers are described in the Grimstad-MLP interface, and the floorplan
and clocking in the Grimstad-MLP engine specification.

Every figure below comes from the final layouts ``mlp_slice.15`` and
``mlp_engine.45`` and names the run that measured it. The slice is signed
off. The top is not, because its sixth whole sign-off run ended SIGNOFF
OPEN with setup and static drop open (Whole sign-off runs, Top, sixth
run). Figures marked open in the tables below can still change when the
top is closed.

Outline and pins
----------------

The block is 315.792 x 318.06 um with its origin at the lower left corner.
Every signal pin lies on the
north or south edge, on M5 and M7, with no pin on the east or west edge.
The abstract closes every layer from M1 to M9 over the whole outline, so
no chip wire may cross the block, and its supply is joined from above M9.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - x (um)
   * - north
     - ``wt_data``, ``wt_valid``, ``wt_ready``
     - 2,178
     - 1.056 to 313.632
   * - north
     - ``act_data``, ``act_valid``, ``act_ready``
     - 266
     - 69.216 to 246.944
   * - south
     - ``psum_data``, ``psum_valid``, ``psum_ready``
     - 514
     - 1.296 to 313.416
   * - south
     - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``
     - 127
     - 153.792 to 162.024

The counts are those of the abstract that ``make views`` wrote from
``mlp_engine.45``, 3,085 signal pins in all. The weight pins share out the
stretches between the supply stacks over the slices, so a weight bit's pin
stands at most 18 um from the slice pin that it feeds (see the
specification, Floorplan). The weights and activations come from the
router beyond the north edge, and the partial sums and the register port
leave across the south edge.

Supply
------

The block's supply pins are its M9 straps. They run north to south over
the whole outline, 1.6 um wide at a pitch of 21.6 um, with VDD and VSS
alternating (15 VDD straps and 17 VSS shapes in the abstract). Below M9
the block carries its own M8 straps, M5 and M6 straps and rails, and it
reaches each slice's M6 supply pins from M9 by via stacks.

Your grid must land on every M9 strap of both nets, since a strap that is
not fed reaches the cells beneath it only through M8 and the rails. The
sign-off's static drop analysis fed every M9 strap over its whole length.
Bumps or a coarser grid above the straps add a drop of their own, which
has not been analysed.

The static drop budget is 3% per rail (21 mV at 0.7 V), shared as 1%
inside a slice and 2% at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - VDD
     - VSS
     - run
     - state
   * - slice
     - 1%
     - 0.62% (4.37 mV at the lane 1 store)
     - 0.64% (4.49 mV)
     - sign-off of ``mlp_slice.15``
     - met
   * - top
     - 2%
     - 3.95% (27.7 mV at the slices' supply pins)
     - 17.4% (122 mV in the north strip's rows)
     - sign-off of ``mlp_engine.45``
     - open

The top's VDD drop sits at the via stacks of one cut column that join M9
to the slices' M6 pins. Its VSS drop sits in the 5.4 um strip along the
north edge, whose rows have no VSS strap on M8 (Whole sign-off runs, Top,
sixth run). Until these are closed, expect the cells along the north edge
to see their ground up to 122 mV above VSS, even with your grid ideal.

The whole block took 568.5 mW on the sign-off's workload, slices
included, and one slice took 101.5 mW in its own run. Both figures rest
on the macro estimates given below.

Clock
-----

``clk`` is the only clock. It enters at the south edge, at x = 153.8 um
on M5, and the block's tree takes it up the channel between slices 2 and
3 to the spine. The functional clock is 680 ps (1.47 GHz at SS, 0.63 V,
100 C) with 20 ps of setup and 10 ps of hold uncertainty. The shift mode
runs at 10 ns.

.. list-table::
   :header-rows: 1

   * - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - the top's own, mean arrival from ``clk``
     - 340.3
     - 257.8
     - 211.1
     - sign-off of ``mlp_engine.45``
   * - the top's flops, least to most
     - 328.8 to 366.1
     -
     - 200.3 to 234.0
     - flat timing on ``mlp_engine.45`` with ``mlp_slice.15``
   * - the slices' flops, every copy, from ``clk``
     - 327.3 to 349.3
     -
     - 200.5 to 216.3
     - the same
   * - a slice's own, mean arrival from its pin
     - 176.9
     - 130.7
     - 104.7
     - sign-off of ``mlp_slice.15``

The top balances its registers against the slices, so every register that
a port reaches is clocked about 340 ps after ``clk`` at SS. The top's
clock skew at its own registers was 37.3 ps, and 13.0 ps between the
registers on port paths. Give the registers that drive and sample the
block's ports the same insertion delay at every corner, because the port
budgets below count from the mean arrival of the block's own registers.

Reset
-----

``rst_n`` is active low, asserted asynchronously and released through a
two-stage synchronizer inside the block. Keep ``clk`` running through
reset, since the ports close and the logic resets on clock edges:

#. When ``rst_n`` falls, the ports close at the first rising edge after
   it. ``wt_ready``, ``act_ready``, ``psum_valid`` and ``reg_ack`` are 0
   from then on.
#. The logic is reset from the next edge. A pulse across one rising edge
   is enough, because the synchronizer holds the logic in reset for two
   more edges after the release. The testbench's ``reset`` run pulses
   ``rst_n`` across one and two edges in mid-traffic.
#. After ``rst_n`` rises, the sixth rising edge is the first that takes a
   transfer (``RESET_OPEN``). The units leave reset first, then the
   slices, then the ports open.

The path from the ``rst_n`` pin to the synchronizer is bounded to one
period (680 ps) and has no hold check, because no clock launches it. A
synchronous source is not needed. In shift mode ``scan_mode`` = 1 hands
``rst_n`` to the tester through the synchronizer's bypass, with a bound of
one shift period. The four-state reset check ran the top's RTL from all
unknowns through reset, register reads, a small token and an abort for
1,408 cycles with no unknown control output (Own checks on the final
netlists).

Port budgets
------------

Every port meets a register inside the block. Each interface has a budget
outside the block, in picoseconds, for its inputs and for its outputs.
An input's budget is the time from the clock's arrival at your launching
register to the data at the pin, and an output's is the time from the
pin to your capturing register's setup, both counted against a clock that
arrives when the block's own registers do. The hold side is 0 ps at both
ends. The block holds on inputs that change when the clock arrives, and
your capturing registers must meet their hold with their own wire.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - outside, in and out (ps)
     - inside (ps)
     - state
   * - weight ingress from the router
     - ``wt_valid``, ``wt_data``, ``wt_ready``
     - 300
     - 380
     - met at sign-off, and hold misses by 0.9 ps on ``wt_data[1747]`` in
       flat timing on ``mlp_engine.45``
   * - activation load
     - ``act_valid``, ``act_data``, ``act_ready``
     - 270
     - 410
     - open, ``act_data`` to the code write registers misses by 13.8 ps
       on ten paths, sign-off of ``mlp_engine.45``
   * - partial sums to the reduction network
     - ``psum_valid``, ``psum_data``, ``psum_ready``
     - 340
     - 340
     - met
   * - register port from the tile controller
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 370
     - 310
     - open, ``reg_rdata`` misses by 14.6 ps in flat timing on
       ``mlp_engine.45``, where the sign-off of the top alone passed it
   * - scan chain ends
     - ``scan_in``, ``scan_out``
     - 300
     - 380
     - met
   * - clock, reset and scan controls
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - none
     -
     - ``rst_n`` as under Reset

The constraints assume a BUFx4_ASAP7_75t_L driving each input and 4 fF on
each output. Until the top is closed, plan for at most 256 ps outside on
the activation inputs and 355 ps on the register port's outputs.
``scan_en`` and ``scan_mode`` must be held at 0 in functional use.

Scan
----

The block has 20 scan chains, each from ``scan_in[i]`` to
``scan_out[i]``. Slice ``s`` holds chains ``4s`` to ``4s+3``, and chains
16 to 19 hold the top's own flops. The synchronizer's flops are on no
chain.

.. list-table::
   :header-rows: 1

   * - chains
     - flops a chain
     - layout
   * - 0 to 15, four in each slice
     - 2,843 or 2,844
     - ``mlp_slice.15``
   * - 16 to 19
     - 3,742 or 3,743
     - ``mlp_engine.45``

The lengths are those that the stitch of each layout wrote. A shift takes
3,743 cycles, 37.4 us at the 10 ns shift clock. To shift, hold
``scan_en`` = 1 and ``scan_mode`` = 1, which opens every clock gate,
selects the chains and hands the reset to you. ASAP7's scan flops have an
inverted output alone, so a bit is inverted at every flop of a chain.
The scan shift check shifted a flush and a random pattern through all 20
chains of the final netlists and passed (Own checks on the final
netlists). It simulates without delays.

Only the functional and shift modes are constrained. Capture with
``scan_mode`` = 1 and ``scan_en`` = 0 is not timed, and no test patterns
are provided.

Memories with typical views only
--------------------------------

The platform's memory macros have only a typical Liberty view and no
layout. Everything below rests on them as estimates:

* Timing at SS and FF uses the typical view with a 10% derate (0.90 early,
  1.10 late) on the macros' cell delays, at both levels.
* Power counts 3 mW for each 128x64 macro and 5 mW for each 64x256 macro,
  the sign-off's estimates.
* The GDS holds the macros as empty cells, nine 128x64 macros (eight
  ``fakeram7_128x64`` and one ``fakeregfile_128x64``) and four
  ``fakeram7_64x256`` at the top, and four ``fakeregfile_128x64`` in each
  slice. Your chip's GDS needs the memories' real layouts in their place.
* The timing models of both levels hold these macros' typical arcs, so a
  slow or fast model is only as good as that view.

Views
-----

``make views`` writes the views of both levels from their final layouts
into build/views/, and reads each one back. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the layout, the slices merged in at the top
   * - ``LEVEL.lef``
     - the abstract, with the pins, the supply straps and every used
       layer closed over the outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one timing model a corner
   * - ``LEVEL.v``
     - the final gate netlist, the top's with the slices as cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the parasitics of the routed layout
   * - ``func.sdc``, ``shift.sdc``
     - each mode's constraints, as read on the layout

Each timing model is written in a session that loads one corner alone,
since with several loaded every model takes the slow clock-to-output.
Its constraints are the functional mode's with the input drivers taken
out, because the model would otherwise count the clock port's driver into
every arc. The top's model times its slices by their own models of the
same corner. The SDC files keep the drivers, as the sign-off read them,
and carry each port budget against the register that the mean clock
arrival picked on this layout.

The platform has one set of extraction rules, so the three SPEF files of
a level hold the same resistance and capacitance. They are written under
each corner's name so that a corner's model, netlist and parasitics go
together. The sign-off also extracted one set for all corners.

``make views`` on ``mlp_slice.15`` and ``mlp_engine.45`` read back every
file (Hand-off views and the two-lane check). The worst setup slack over
both modes, with the views' own parasitics, was:

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - slice
     - +17.3 ps
     - +73.6 ps
     - +98.9 ps
   * - top
     - -7.6 ps
     - +69.6 ps
     - +113.0 ps

The slice's models equal the views that the top was built and signed
off with. The top's slow figure is near the flow's own -7.1 ps, since the
views are extracted and timed as the flow does, and the sign-off read
-13.8 ps on the same layout.

For the layouts with the partial-sum saturation change, ``make views-eco``
runs the same rules on build/mlp_slice_eco and build/mlp_engine_eco into
build/views-eco/. ``VIEWS_SLICE``, ``VIEWS_ENGINE`` and ``VIEWS_DIR`` name
the folders for any other pair. ``make views-eco`` ran once, on changed
layouts that were still being closed, and read every view back (Hand-off
views and the two-lane check). Rerun it on the recorded changed layouts
before you use those views.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top setup at SS
     - -13.8 ps on ten activation port paths (-60.9 ps in all)
     - sign-off of ``mlp_engine.45``
   * - top static drop
     - VDD 3.95%, VSS 17.4%, against 2%
     - sign-off of ``mlp_engine.45``
   * - flat timing across both levels
     - setup -14.6 ps on ``reg_rdata``, hold -0.9 ps on one weight
       input, boundary and hand-off paths up to 1.4 ps short
     - flat timing on ``mlp_engine.45`` with ``mlp_slice.15``
   * - the top's global route
     - 3,683 overflows before detailed routing, with no router violation
       after it
     - ``mlp_engine.45``
   * - slices at ``LANES`` = 2
     - both levels elaborate, the lint finds the drain half driven and
       the testbench fails on unknown partial sums
     - ``make lanes`` (Hand-off views and the two-lane check)
   * - memories
     - typical views, power estimates and empty layouts
     - every run
   * - capture mode and test patterns
     - not timed, none provided
     -
   * - views of the changed layouts
     - built once on unrecorded layouts
     - ``make views-eco``
