Floorplan size
==============

The first floorplan gave the top a spine of 64.8 um, a 46.8 um macro band
with about 9 um of rows above and below it. The top's 4,330 um2 of
synthesized cells grew to 8,692 um2 at placement (mlp_engine.9), 93% of
the rows that the slices and macros left, and a global route found 44% of
the die over capacity. The spine now has room for the top's logic after
the RTL changes, and the slices are wider and shorter so that the die
stays square.

Sizes
-----

The slice keeps its rule: cells and macros at 66% of the outline, a width
that is a multiple of 0.432 um and a height that is a multiple of
2.16 um. The spine is sized for the top's cells after the clock tree at
60% of the spine's rows, which are the rows between the slices less the
macros and their halos. The figures below come from the synthesized and
placed netlists of the runs named.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - from
   * - slice cells after the scan swap
     - 9,327 um2
     - mlp_slice floorplan stage
   * - slice macros
     - 1,124 um2
     - four register files of 8.36 x 33.6 um
   * - slice outline needed at 66%
     - 15,834 um2
     - (9,327 + 1,124) / 0.66
   * - top cells at synthesis
     - 4,330 um2
     - mlp_engine.1
   * - top cells after the scan swap
     - 5,082 um2
     - floorplan of mlp_engine.9
   * - RTL changes (port registers, 14-entry collector)
     - +2,500 um2 at synthesis, about +3,000 after the swap
     - estimate of the RTL change
   * - top cells after the clock tree, planned
     - 11,600 um2
     - 8,100 um2 after the swap and about 40% for repair and the tree
   * - spine rows needed at 60%
     - 19,300 um2
     - 11,600 / 0.60
   * - spine macros with halos
     - 11,500 um2
     - 13 macros, 2 um and 1.08 um halos
   * - spine height
     - 99.9 um (185 rows)
     - (19,300 + 11,500) / 315.8 um, rounded to a row pair

The spine was first sized for 11,000 um2 at placement, 94.5 um. On the
registered-port RTL the top's cells took 11,205 um2 at placement once all
ingress registers stood in the spine's north rows, 63% of those rows, and
the spine grew to 99.9 um (see the record of the engine on that RTL).

For a square die, 2 x 5.4 um of port strips, two slice heights and the
spine must equal two slice widths and the 9.936 um channel. With the
outline rule this gives a slice of 152.928 x 103.68 um (354 and 48
steps), chosen for the first spine of 94.5 um, and with the spine of
99.9 um a die of 315.792 x 318.06 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slice outline
     - 139.968 x 114.48 um
     - 152.928 x 103.68 um
   * - slice utilization at the floorplan
     - 0.652
     - 0.659
   * - spine
     - 64.8 um
     - 99.9 um
   * - spine rows
     - about 7,300 um2 (estimated with the same halos)
     - 19,431 um2, band gaps included
   * - die
     - 289.872 x 304.56 um (1.051)
     - 315.792 x 318.06 um (1.007)
   * - die area
     - 88,283 um2
     - 100,441 um2

The flow prints the spine's share as it goes. On the RTL of 5914232 the
top's cells took 8,412 um2 after the scan swap (43% of the spine's rows),
10,904 um2 after placement (56%) and 12,134 um2 after the clock tree
(62%, with 1,230 um2 of hold buffers).

Slice at the new outline
------------------------

The slice was run from synthesis with the new width and nothing else
changed (mlp_slice.9): it met setup with 29.1 ps to spare at placement,
against 30.7 ps at the old outline, with 11.1% SLVT cells. Two later
changes came before the full run:

* The two central partial-sum stores stood back to back with their
  obstructions touching, which the router's check counts against the
  layout. They are now 0.864 um apart.
* The slice's chain outputs have 180 ps inside the slice, since the top
  carries each of them about 290 um to a port of its own that keeps
  300 ps outside (see the record of the top's congestion).

The full run is in the slice sign-off layout record.

.. image:: mlp_slice_place.png

The picture shows lanes 0 to 3 in green, yellow, cyan and magenta and the
epilogue in red, in the columns that the floorplan gives them.

Not checked
-----------

The top's placement and congestion at this size are in the records of
the top's congestion and of the engine on the registered-port RTL. The
die area grew by 14%. Static IR drop over the new outline has not been
run.
