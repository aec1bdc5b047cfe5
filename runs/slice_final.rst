Slice sign-off layout
=====================

The slice ran from synthesis to its final layout at the new outline of
152.928 x 103.68 um, on the slice RTL of c0a633a, with scan, clock gates,
both modes, the 5% and 10% derates and the uncertainty in. ``make
slice-final`` leaves ``final.odb``, ``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` in the slice's build folder, and the
views for the top in ``views/``, written from the final layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup, func, slow (ps)
     - hold, func, fast (ps)
     - cells
     - cell area (um2)
     - utilization
     - SLVT
     - overflow
     - violations
   * - mlp_slice.10
     - place
     - +42.3
     - -21.8 (ideal clocks)
     - 61,347
     - 9,464
     - 0.668
     - 10.9%
     - -
     - -
   * - mlp_slice.11
     - cts
     - +15.6
     - +10.0
     - 65,960
     - 9,911
     - 0.696
     - 10.2%
     - -
     - -
   * - mlp_slice.12
     - route
     - +18.3
     - +8.7
     - 66,572
     - 9,972
     - 0.700
     - 10.1%
     - 0
     - 0
   * - mlp_slice.13
     - final
     - +18.3
     - +8.7
     - 66,572
     - 9,972
     - 0.700
     - 10.1%
     - 0
     - 0

Shift mode meets setup by 9.3 ns and hold by the same 8.7 ps at the fast
corner. The final stage found no antenna violation, no rule violation by
the router's check, no unconstrained endpoint and no supply pin without a
net.

Clock tree
----------

The slice builds its own tree from its ``clk`` pin: 515 LVT buffers in
four levels, 182 to 192 ps of insertion delay and 9.4 ps of skew at the
registers, with 37.5 ps between registers by the timer once the derates
are in. Hold repair took 4,098 buffers at the clock tree stage, most of
them on the chain links between flops that stand side by side, and 612
more after the global route.

Antennas and fill
-----------------

The technology LEF gives ASAP7 no antenna rules and the platform has no
diode cell, so the final stage checks antennas and reports what the
router left, which is nothing, and repairs nothing. Filler and decap
cells of both flavours fill the rows after detailed routing.

Layout stream
-------------

The GDS is merged in KLayout from the final DEF, the standard cells'
layouts and the technology's layer map. The register files have no
layout in the platform and stay empty cells, which the merge allows by
name and reports. It holds 160 cells under ``mlp_slice``::

    [mlp_slice] allowed without a layout fakeregfile_128x64
    [mlp_slice] wrote build/mlp_slice/final.gds with 160 cells under mlp_slice

Views for the top
-----------------

The abstract and the Liberty of each corner are written from the final
layout and its extracted wires, each corner in a session of its own and
from the functional SDC without its input drivers. The abstract closes
M1 to M6 over the whole slice. Its obstructions came out 23 nm larger
than the outline at the pin edge, which shut the top's router out of
every M3 pin, and are now clipped to the outline. The slow view has the
tree in every arc, with 143 to 222 ps of clock tree path by slew.

Two changes to the slice came out of the top's runs: the central stores
are 0.864 um apart, and the chain outputs are driven within 180 ps of
the clock (see the floorplan record).

Not checked
-----------

No sign-off run was made on this layout. IR drop, LVS and the DRC deck
have not been run. The route used the router's own extraction rules at
one corner for both corners' timing, as the platform has one set. The
partial-sum stores are timed by their typical views with a 10% derate.
