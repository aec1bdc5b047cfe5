Engine on the registered-port RTL
=================================

The RTL of 5914232 registers every top port and deepens the partial-sum
collector to 14 entries, so that it drains one beat a cycle. These runs
took it from synthesis through the clock tree and into routing, at the
slow corner with scan, clock gates, both modes, derates and uncertainty
in, and the slices by their views from the final slice layout.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - cell area (um2)
     - after the scan swap (um2)
   * - 90d6e56
     - 27,020
     - 9,366
     - 4,101
     - 5,082
   * - 5914232
     - 48,623
     - 14,952
     - 7,024
     - 8,412

The RTL added 2,920 um2 at synthesis, close to the 2,500 um2 that the
spine was sized for.

First placement
---------------

On the 94.5 um spine (mlp_engine.17) the top met its placement goal with
-32.3 ps and 1.54 ns of total negative slack, and its cells took 10,603
um2, 60% of the spine's rows. One register group failed::

    register                      start                          slack  logic  buffers  wire  buffers  length (um)
    u_psum_collector.psum_data    u_psum_collector.read_index    -32.3  113.9  407.2    87.0  18       526

After the clock tree (mlp_engine.18) the worst slack fell to -53 ps, on
the partial-sum ports:

* ``psum_data[416]`` left its output register through ten rebuffers,
  230 ps, because the output stage stood all over the spine, some of it
  north of the macro band, up to 200 um from its pins. The setup repair
  at the tree then buffered the way from the register to the pin's
  driver, since the port net itself was kept whole only in placement.
* ``psum_ready`` enables all 512 output registers in the cycle of the
  port (see below), and missed by 52 ps.
* Every port path pays the 5% derate on about 330 ps of clock latency
  to the reference register, some 33 ps, with no common path to take
  back.

Changes
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - TNS (ns)
     - cell area (um2)
     - spine rows
   * - mlp_engine.17
     - first placement, 94.5 um spine
     - -32.3
     - -1.54
     - 10,603
     - 60%
   * - mlp_engine.18
     - clock tree
     - -53.0
     - -12.46
     - 11,090
     - 63%
   * - mlp_engine.21
     - all ingress in the north rows, output stage in the south rows,
       99.9 um spine
     - +11.4
     - 0
     - 10,413
     - 54%
   * - mlp_engine.22
     - supply stacks one cut column wide, M7 closed at the stacks in
       the global route
     - +25.3
     - 0
     - 10,904
     - 56%
   * - mlp_engine.23
     - clock tree of mlp_engine.22
     - +2.2
     - 0
     - 12,134
     - 62%

The ingress registers of slices 2 and 3 stood in the spine's south
rows, so their trunks ran on through the spine, 205 um from the port's
driver, with edges of up to 376 ps. All four slices' ingress registers
now take the spine's north rows, each under the slice column of its
port, and the registers of slices 2 and 3 drive the spine's height to
their slice. The partial-sum output stage takes the south rows for the
first placement. Placement then met setup with 4.7 ps to spare, but the
cells took 63% of the spine's rows, so the spine grew by 5.4 um to
99.9 um (mlp_engine.21) and the die to 315.792 x 318.06 um (1.007).

The global route of mlp_engine.21 failed (GRT-0116) with 772 gcell edges
over capacity, every one of them in an M7 column under an M9 strap over
a slice, where a trunk ran down to a register that stood below the
column. The stacks to the slices' M6 pins are now one cut column wide
(0.288 um of M7, from 1.6 um), the pins keep 0.3 um clear of them, and
the global route sees no track there. Its overflow fell to 37 gcell
edges, all with free tracks.

SLVT cells took 3.1% after placement and 6.0% after the tree. Hold
repair at the tree added 10,861 buffers, 1,230 um2, most of them on the
port inputs, whose minimum delay counts from the reference register's
early latency against the capturing register's late one.

RTL findings
------------

* ``psum_collector.sv``: ``output_load = psum_ready | ~psum_valid``
  enables the 512 output registers straight from the port, which keeps
  the port's 340 ps budget and needs a buffer tree across the spine.
  The run of mlp_engine.23 meets it with 2.2 ps to spare, and routed
  wires may take that away. A registered ready with a two-entry output
  stage would leave the port one register.
* ``psum_collector.sv``: the 14-way read multiplexer of ``queue_head``
  takes ``read_index`` to 7,168 multiplexer inputs spread over the
  spine (18 buffers, 526 um of wire in mlp_engine.17). A one-hot read
  select registered a cycle early, or copies of it by bit group, would
  shorten that tree.

Not checked
-----------

These figures rest on the slices' abstract and Liberty views and on
typical-only views of the memories. The spine's share after the tree,
62%, includes the hold buffers.
