Grimstad-MLP integration guide
==============================

The engine reaches you as one hardened block, ``mlp_engine``, which holds
its four slices (``mlp_slice``) and 13 memory macros. This guide gives
what you need to place it on the chip, power it, clock it, reset it, time
its ports and test it, and how to build its views. The ports and
registers are described in the Grimstad-MLP interface, and the floorplan
and clocking in the Grimstad-MLP engine specification.

Every figure below comes from the final layouts of release 1.0,
``mlp_slice.15`` and ``mlp_engine.51``, and names the run that measured
it, but for those of the section Spare cells, which come from the
layouts of release 1.1 with spares, ``mlp_slice.18`` and
``mlp_engine.56``. The slice is signed
off by its fifth whole run, which ended SIGNOFF PASS (Whole sign-off runs,
Slice, fifth whole run). The top is signed off too. Its first whole
sign-off on ``mlp_engine.51`` met setup (+8.6 ps), hold (+5.2 ps),
static drop, the deck and the connectivity check, and failed only on two
stale pending rows of static drop and on the recorded figures, which were
then updated (Top closure). The next whole run on the same layout ended
SIGNOFF PASS, with 30 checks passed and the same figures. The guide calls
these runs the sign-off of ``mlp_engine.51``.

The top that ``make engine`` builds now is ``mlp_engine.59``, the top of
release 1.1 routed again with the router's cures of nets that neighbours
throw. Its sign-off figures are in the README's table of targets, and
the figures of this guide were not measured on it. ``make views`` writes
its views.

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
     - 1.824 to 314.784
   * - north
     - ``act_data``, ``act_valid``, ``act_ready``
     - 266
     - 67.200 to 250.080
   * - south
     - ``psum_data``, ``psum_valid``, ``psum_ready``
     - 514
     - 1.968 to 313.368
   * - south
     - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``
     - 127
     - 153.792 to 162.024

The counts and ranges are those of the abstract that ``make views`` wrote
from ``mlp_engine.51``, 3,085 signal pins in all, and the ranges run from
the west side of the first pin to the east side of the last. The weight
pins share out the stretches between the supply stacks over the slices,
so a weight bit's pin stands at most 18 um from the slice pin that it
feeds (see the specification, Floorplan). The weights and activations
come from the router beyond the north edge, and the partial sums and the
register port leave across the south edge.

Supply
------

The block's supply pins are its 53 M9 straps, 27 of VDD and 26 of VSS,
each 1.6 um wide. They run north to south from 0.261 um above the south
edge to 0.261 um below the north edge. The straps stand where the blocks
beneath them take their current (see the specification, Power):

* a VSS strap over the middle of each slice, with VDD 4.2 um to either
  side
* a VDD strap over the middle of each activation code macro, with VSS
  4.2 um to either side
* VDD at the west and east edges, with VSS 4.2 um inside
* over the channel between slices 0 and 1, VDD at its middle, VSS 0.8 um
  inside each slice and VDD 4.2 um beyond.

Between these the supplies alternate, so that neighbouring straps are of
opposite nets, 4.2 to 11.8 um apart, and 26 straps stand over each
column of slices. The centres in the abstract of ``mlp_engine.51`` are:

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - x of the centres (um)
   * - VDD
     - 27
     - 1.2, 12.829, 27.688, 42.547, 57.405, 72.264, 80.664, 91.905,
       101.726, 111.373, 122.266, 131.912, 147.928, 157.896, 167.864,
       183.86, 193.507, 204.4, 214.046, 223.873, 235.128, 243.528,
       258.253, 272.979, 287.704, 302.429, 313.992
   * - VSS
     - 26
     - 5.4, 20.259, 35.117, 49.976, 64.835, 76.464, 86.285, 97.526,
       105.926, 116.819, 127.712, 136.112, 152.128, 163.664, 179.66,
       188.06, 198.953, 209.846, 218.246, 229.501, 239.328, 250.891,
       265.616, 280.341, 295.067, 309.792

The VSS pin also has two shorter M9 shapes, 0.8 um wide at x = 154.916
um, which the grid generator adds over the channels: one from y = 201.77
um to the north end of the straps, over the channel between slices 0 and
1, and one from the south end to y = 116.97 um, over the channel between
slices 2 and 3. The abstract further lists the ends of the top's M1 and
M2 rails and of its M6 and M8 straps on the west and east edges as shapes
of the supply pins. These are slivers 18 to 40 nm wide where the wires meet the
edge, so join the supply on M9 alone.

Below M9 the block carries its own M8 straps, M5 and M6 straps and rails.
Each M9 strap reaches the top's M6 straps and the slices' M6 supply pins
through via stacks of two cut columns, with four, four and three cuts on
V6, V7 and V8.

Your grid must land on every M9 shape of both nets, since a strap that is
not fed reaches the cells beneath it only through M8 and the rails. The
sign-off's static drop analysis fed all 55 M9 shapes (27 of VDD, 28 of
VSS) over their whole length. Bumps or a coarser grid above the straps
add a drop of their own, which has not been analysed.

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
     - 1.77% (12.4 mV at slice 1's supply pins)
     - 1.65% (11.5 mV at an activation code macro)
     - sign-off of ``mlp_engine.51``
     - met
   * - both
     - 3%
     - 2.39%
     - 2.29%
     - the sum of the two rows above
     - met

The top's figures are those of the sign-off of ``mlp_engine.51`` (Top
closure, Static drop). The sum bounds the drop that a cell inside a
slice sees with your grid ideal, at most 16.8 mV on VDD and 16.0 mV on
VSS.

The whole block took 567.2 mW on the sign-off's workload, slices
included, in the same run, and one slice took 101.5 mW in its own run.
Both figures rest on the macro estimates given below.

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
     - 326.2
     - 245.2
     - 199.4
     - sign-off of ``mlp_engine.51``
   * - the top's flops, least to most
     - 313.0 to 338.5
     -
     - 188.1 to 213.5
     - flat timing on ``mlp_engine.51`` with ``mlp_slice.15``
   * - the slices' flops, every copy, from ``clk``
     - 314.2 to 331.5
     -
     - 193.7 to 205.6
     - the same
   * - a slice's own, mean arrival from its pin
     - 176.9
     - 130.7
     - 104.7
     - sign-off of ``mlp_slice.15``

The top balances its registers against the slices, so every register that
a port reaches is clocked about 326 ps after ``clk`` at SS. In the
sign-off of ``mlp_engine.51`` the top's clock skew at its own registers
was 27.7 ps, and no register on a port path stood more than 9.1 ps from
the mean arrival. Flat timing, which extracts as the flow does, put the
mean over the top's flops at 321.5 ps at SS (Top closure, Flat timing).
Give the registers that drive and sample the block's ports the same
insertion delay at every corner, because the port budgets below count
from the mean arrival of the block's own registers.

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
one shift period. The four-state reset check ran from all unknowns
through reset, register reads, a small token and an abort for 1,408
cycles with no unknown control output (Top closure, Own checks).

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
     - met, with the worst hold of flat timing, +6.9 ps on
       ``wt_data[1414]`` at FF
   * - activation load
     - ``act_valid``, ``act_data``, ``act_ready``
     - 270
     - 410
     - met, with the sign-off's worst hold, +5.2 ps from ``act_data[116]``
       to its code write register at FF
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
     - met
   * - scan chain ends
     - ``scan_in``, ``scan_out``
     - 300
     - 380
     - met, with the worst setup of both runs, from ``scan_in[0]`` into
       slice 0, +8.6 ps at sign-off and +4.4 ps in flat timing
   * - clock, reset and scan controls
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - none
     -
     - ``rst_n`` as under Reset

The states are those of the whole sign-off of ``mlp_engine.51`` and of
flat timing on ``mlp_engine.51`` with ``mlp_slice.15``, which met setup
and hold on every path (Top closure, Setup and Flat timing). The
constraints assume a BUFx4_ASAP7_75t_L driving each input and 4 fF on each
output. ``scan_en`` and ``scan_mode`` must be held at 0 in functional
use.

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
     - ``mlp_engine.51``

The lengths are those that the stitch of each layout wrote. A shift takes
3,743 cycles, 37.4 us at the 10 ns shift clock. To shift, hold
``scan_en`` = 1 and ``scan_mode`` = 1, which opens every clock gate,
selects the chains and hands the reset to you. ASAP7's scan flops have an
inverted output alone, so a bit is inverted at every flop of a chain.
The scan shift check shifted a flush and a random pattern through all 20
chains of the netlists of ``mlp_engine.51`` and ``mlp_slice.15`` and
passed (Top closure, Own checks). It simulates without delays.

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
into build/views/, and reads each one back. It builds the layouts first
if they are out of date, and the top's views are made with the slice's
views from the same folder. Nothing built is committed.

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

The read-back links each level's abstract, netlist, parasitics and both
modes' constraints in one session a corner and opens each GDS for its top
cell. A read error, or a constraint that matches nothing, fails it.
``make views`` on ``mlp_slice.15`` and ``mlp_engine.51`` read back every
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
     - +7.2 ps
     - +90.0 ps
     - +131.3 ps

The slice's models equal, line for line, those that the top was built and
signed off with. The top's slow figure is near the flow's own +5.4 ps on
``mlp_engine.51``, since the views are extracted and timed as the flow
does, and the sign-off read +8.6 ps on the same layout.
``VIEWS_SLICE``, ``VIEWS_ENGINE`` and ``VIEWS_DIR`` name the build folders
and the views folder for any other pair of layouts.

Views with the saturation change
--------------------------------

With the partial-sum saturation change, only the slice's layout changes.
Its outline, pins and clock tree are those of the signed-off slice, so
its abstract is the same, byte for byte, and its timing models differ
from the frozen slice's by at most 0.04 ps. The top keeps its layout,
``mlp_engine.51``, and takes the changed slices' GDS and views. ``make
views-eco`` writes and reads back their views by the same rules, from
build/mlp_slice_eco and build/mlp_engine_eco into build/views-eco/. Both
changed configurations passed their whole sign-off in ``make signoff`` at
8e86be3, and the changed top's flat timing gave the frozen design's
figures (setup +4.4 ps, hold +6.9 ps). Hand off these views for a chip
that takes the saturating stores.

Spare cells
-----------

From release 1.1 on, both levels carry spare cells for a later
metal-only change (see the specification, Spare cells). Each cluster
holds two INVx1, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, two
XOR2x2, an AO22x1 (a multiplexer with one inverter), a BUFx4 and two
DFFHQNx1, with two TIELOx1 that hold every spare input low. Each slice
has 48 clusters (768 cells): six beside each partial-sum store's
read-add-write path, eight in the epilogue and four in each dot lane.
The top has 53 (848 cells): six each beside the register block, the chunk
scoreboard and the requantizer, three beside the sequencing registers,
20 over the other units, and 12 that cover the port buffers at the die's
edges. Every cell of the slice lies within 33.4 um of a cluster, and every
cell of the top within 49.1 um (the spare stages of ``mlp_slice.16`` and
``mlp_engine.52``); the plan's reach is 55 um.

The spares are FIXED and dont_touch, their outputs open. The spare flops
are sinks of the clock tree, already clocked, and on no scan chain; the
scan chains and their lengths are unchanged. A metal-only change is
expected to:

* find the nearest free spare of each type by ``spare_nearest TYPE X Y``
  in flow/lib/spares.tcl (or by the list spares.tsv that the spare stage
  writes), where X Y is where the fix is needed;
* take its inputs off the cluster's tie net and its output onto the
  fix's nets, in the routed database, with no cell added, moved or
  resized, and route only the changed nets. The database refuses a new
  connection to a pin of a dont_touch instance, so the change lifts the
  spare's dont_touch (and the tie net's, where it takes a pin off it) for
  its connections and sets it again after;
* hold the base layers with the sign-off's ``[frozen]`` table
  (``keep = ["base_layers", ...]``) against the released layout, and take
  the changed cells' names into its except list.

A fix that must reach a register pays for two unbuffered wires: the
reach was derived so that two 55 um wires and two spare gates fit the
share of the cycle that the slice budgets give a register, a wire and the
skew.

Open items
----------

Nothing is open at the top's sign-off, whose whole run on
``mlp_engine.51`` ended SIGNOFF PASS. The items below are limits of what
was checked or handed off.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - the top's global route
     - three gcell edges take one track each of the router's reserve, none
       is short of free tracks, and the detailed route has no violation
     - ``mlp_engine.51``
   * - design rules
     - each run of the deck takes 205 of the die's 1,024 windows; the
       whole run's draw and five more drawn with other seeds found no
       violation, and the union of the six draws was not worked out
     - sign-off of ``mlp_engine.51`` and its further design-rule draws
       (Whole sign-off runs, further design-rule draws)
   * - connectivity
     - the GDS's metal and vias were traced to the cells' pins, the
       slices to their pins alone, and no device was extracted, since the
       platform has no LVS deck
     - sign-off of ``mlp_engine.51``
   * - supply above M9
     - not analysed, the sign-off fed every M9 shape ideally
     -
   * - crosstalk at the top
     - not analysed, since no timing run here has a coupling term. On
       ``mlp_engine.59`` the router's cures of nets that neighbours throw
       are on, but the timing change on the routed layout repairs
       without them, because their buffers on the nets into and over the
       slices overflowed the global route. On the final layout the
       repair's cure finds 1,692 nets into or over the slices whose edges
       are slower than the 71.3 ps that it aims at
     - ``mlp_engine.59`` (Top routed with the router's cures)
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
