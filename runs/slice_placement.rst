Slice floorplan and placement
=============================

The slice was floorplanned and placed at 680 ps at the slow corner, with
scan flops, clock gates, both modes, 5% and 10% derates and the clock
uncertainty in, from the RTL of 2b07fad and 491113a with the work tree's
later edits. Placement meets setup with ideal clocks.

.. image:: mlp_slice_place.png

Lane columns
------------

The first placement had no columns. Lanes 0 and 3 wrapped around lanes 1
and 2, and lane 1 filled the north band between the two west macros, so
the lanes met the epilogue at several places and the lane wires ran
across each other. The floorplan now gives each unit a column for the
first, wirelength-only placement, sized from the cell area that each
unit's cells have by their path: 31.91 um for lanes 0 and 3, 29.2 um
below the macros for lanes 1 and 2, and 17.8 um for the epilogue, above a
4.86 um band that holds the edge registers. The timing pass then starts
from those places with the columns lifted, because the layout tool closes
a column to repair and clock buffers. The picture shows lanes 0 to 3 in
green, yellow, cyan and magenta and the epilogue in red.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - setup slack (ps)
     - hold slack, ideal clocks (ps)
     - cells
     - utilization
   * - mlp_slice.2
     - no
     - +20.8
     - -14.7
     - 62,961
     - 0.668
   * - mlp_slice.3
     - yes
     - +20.6
     - -14.5
     - 63,062
     - 0.669

Timing is the same either way, and the columns keep each lane's wires
inside its own column, which the router will need.

Scan chains
-----------

The first stitch ran each chain from the south edge to the north end of
its stripe, so the last flop of each chain sat 110 um from its scan_out
pin, and at the top that wire missed the 300 ps budget by 178 ps. Each
chain now climbs the west half of its stripe and returns down the east
half, so both ends lie by the pins. The four chains hold 2,825 or 2,826
flops each.

Latest figures
--------------

From the worst path, which is inside the epilogue, with five full adders
in a row::

    u_epilogue.up_fraction_1[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)   91.9
    u_epilogue._08718_/CON (FAx1_ASAP7_75t_L)                    262.4
    u_epilogue._08722_/SN (FAx1_ASAP7_75t_L)                     592.1
    u_epilogue.mantissa_sum_2[22]$_DFF_P_/D                        592.1   data arrival time
                                                                   622.8   data required time
                                                                    30.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 139.968 x 114.48 um
   * - cells after placement
     - 61,173
   * - cell area
     - 9,447 um2
   * - utilization (cells and macros)
     - 0.660
   * - SLVT cells
     - 9.4%
   * - setup slack, func, slow
     - +30.7 ps
   * - hold slack, ideal clocks, fast
     - -15.5 ps

Checks
------

The floorplan check passed 24 of 24 items on the placed slice, and the
Vt check passed. Both were seen to fail once on a bad copy: the DEF with
the die one row taller and ``h_valid`` moved to the north edge gave::

    [mlp_slice] FAIL: height 114.750 um is an even number of rows (425.0)
    [mlp_slice] FAIL: 1003 pins on the south edge
    22 passed, 2 failed

and a copy with every third LVT cell swapped to SLVT gave::

    FAIL: SLVT share 40.4% is over 25%
    FAIL: 3791 flops, clock gates or clock tree cells are not LVT

A second run of the placement stage at 8 threads from the same power grid
database wrote a DEF with the same checksum.

Clock tree and routing trial
----------------------------

The clock and route stages ran once on the same netlist to try their
scripts. The tree has 503 LVT buffers in four levels, 178 to 189 ps of
insertion delay and 12 ps of skew at the registers. The router finished
with no violations, with 284,916 um of wire on M2 to M6 and none above.
The first try stopped at the fillers, since only LVT fillers were named
and the SLVT cells' implant needs its own; both flavours are named now.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup slack (ps)
     - hold slack (ps)
     - cells
     - utilization
     - violations
   * - mlp_slice.6
     - place
     - +30.7
     - -15.5 (ideal clocks)
     - 61,173
     - 0.660
     - -
   * - mlp_slice.7
     - cts
     - +16.9
     - +10.0
     - 65,956
     - 0.690
     - -
   * - mlp_slice.8
     - route
     - +15.9
     - +8.3
     - 66,740
     - 0.693
     - 0

The route figures rest on the layout tool's own extraction at the slow
and fast corners, and on the typical-only views of the register files.

Not checked
-----------

Static IR drop, antennas, the GDS merge and a full sign-off run have not
been run yet. The early
sign-off run passed its lock, placement, exceptions and constraint checks,
and failed its SDC check only where the configuration gives no port
budget, driver or load for the slice's ports.
