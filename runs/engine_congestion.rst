Engine congestion and long nets
===============================

These runs placed the top on the committed RTL of 90d6e56, in the new
floorplan (see the floorplan record), to find what the layout itself
adds to the failing paths and to the congestion. The RTL's own paths
(``psum_ready`` and ``wt_valid`` into wide logic) stay in every run and
are left to the RTL changes. Each change below came from the failing
paths, the global route's congestion report or the picture of the run
before it.

Repair buffers on the port nets
-------------------------------

In the taller spine the worst slack went from -441 ps to -151 ps
(mlp_engine.11), but the design repair still added 50% to the cell area
and found 2,160 "long wires", nearly all of them port nets over a slice.
A weight bit for slice 3 took nine buffers from the north strip down the
channel::

    wt_data[1894] (in)                                   301.8
    max_length35179/Y (BUFx2_ASAP7_75t_SL)               332.8
    rebuffer4199/Y (BUFx16f_ASAP7_75t_SL)                408.4
    rebuffer43135/Y (BUFx2_ASAP7_75t_SL)                 630.4
    u_weight_ingress.slice_weight[1894]$_DFF_P_/D        630.7   data arrival time
                                                          -1.0   slack (VIOLATED)

With the buffers taken out, the same net on M6 and M7 reaches the
register at 347.5 ps, with 270 ps to spare. A buffer on such a net can
only stand at either end of the slice, where it shortens no wire. The
2,952 port nets whose pins stand over a slice are now kept to M4 to M7
and left unbuffered through placement. The other nets whose pins lie
over 100 um apart (about 1,500) keep to M4 to M7 as well, so that the
repair spaces their buffers for those layers.

Pins and supply stacks
----------------------

The south pins of the clock, reset, scan and register ports started at
the middle of the die and ran east past the channel, so part of them
stood over slice 3. They are now centred on the channel.

The north pins stood at the x of the slice pin that each feeds. Two
trunks stand over each weight pin of slices 0 and 1, one for the slice
below the spine, and none over their partial-sum pins, so the global
route overflowed at the weight pins. Spread evenly in the order of their
targets, the pins still overflowed M7 in 31 columns over the slices, one
under each M9 strap, where the via stacks to the slices' M6 pins fill
1.6 um of M7 every 5.4 um. The pins now share out only the free stretches
between the stacks, and each lands at most 18 um from its target.

Keeping back 10% of M7 in the global route, not 20%, cut its overflow
from 1,102 to 504 gcell edges, all with free tracks. On the new RTL the
detailed router then could not follow the packed trunks: five passes
without timing left 22,395 violations, against 17,051 with a quarter of
M7 kept back, which the flow now uses.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - cells
     - SLVT
     - global route
   * - mlp_engine.11
     - spine of 94.5 um
     - -150.6
     - -108.3
     - 54,963
     - 17.3%
     - 344 edges over, 13% of the die over 100%
   * - mlp_engine.12
     - port nets over the slices unbuffered, south pins centred
     - -75.3
     - -47.1
     - 44,245
     - 14.8%
     -
   * - mlp_engine.13
     - slice chain outputs within 180 ps
     - -52.0
     - -40.2
     - 42,630
     - 12.2%
     -
   * - mlp_engine.14
     - north pins spread clear of the supply stacks
     - -44.0
     - -21.5
     -
     -
     - 1,102 edges over, all with free tracks
   * - mlp_engine.15
     - slice views from the routed slice, design repair in LVT
     - -97.1
     - -88.6
     - 43,355
     - 11.3%
     -
   * - mlp_engine.16
     - nets over 100 um on M4 to M7
     - -56.3
     - -60.1
     - 42,799
     - 13.0%
     -

mlp_engine.15 is the first run on the slice's views from its routed
layout. Their arcs carry the slice's own clock tree, about 165 ps, which
the placer takes off the slices' clock pins while the clocks are ideal,
so the boundary paths time as the balanced trees will. The loss came
from the longer arcs of the routed slice at the chain pins, which the
next run took back by keeping the long nets on the upper layers.

SLVT
----

mlp_engine.9 had 27.7% SLVT cells, 14,249 of them buffers. The design
repair, which buffers for slew, load and length, now chooses LVT cells
alone, since SLVT leaks ten times as much as LVT and gains nothing
there. Setup repair may still choose SLVT on the late paths. With the
chains gone as well, the share stayed between 11% and 15% in these runs.

Routing trial
-------------

The top went through the clock tree and into detailed routing once on
the state of mlp_engine.16. The router first stopped with no access
point for the 503 M3 pins of each slice (DRT-0073). The slice's abstract
closes every used layer over the bounding box of all its shapes, which
the cells' implants and the wire ends at the pins pass by 23 nm, and
that strip below the pin edge shut the pins in. The abstract is now
clipped to the outline, and the pins route.

The router then left 161,043 violations after its first pass and 153,952
after the second, most of them shorts on M4 to M7 in the spine's south
rows and in the north channel. The run was stopped. The picture showed
the partial-sum collector and about a thousand repair buffers placed in
the north channel, which has rows but only 10 um of width. Soft
blockages over the channels and port strips now keep the placer in the
spine and leave those rows to repeaters and the clock trunk.

Not checked
-----------

These runs rest on the slices' abstract and Liberty views and on
typical-only views of the memories. The route trial was not repeated on
this RTL after the last two changes, which were judged on the new RTL
instead (see the top's placement record).
