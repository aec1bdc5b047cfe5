Flow targets and checks
=======================

CI builds each level as far as it goes and then checks what the flow
left. These targets serve it.

.. list-table::
   :header-rows: 1

   * - target
     - leaves
   * - ``make slice-final``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and
       ``final.gds`` of the slice, and its views for the top in
       ``views/`` (abstract, and Liberty of the slow, typical and fast
       corners), all written from the final layout
   * - ``make engine-route``
     - the top's routed layout, ``route.odb``, ``route.def`` and
       ``route.v``
   * - ``make engine-final``
     - the top's ``final.*`` and its GDS with the slice's layout merged
       in, from the timing change on its routed layout (``eco.*``)
   * - ``make flow-checks``
     - nothing. It runs the checks below and fails when one fails.

Each stage's figures stand in ``<stage>.metrics`` beside its database:
slack by mode and corner, cells, area, utilization, threshold flavours,
unconstrained endpoints, supply pins without a net, illegal macros and,
once routed, nets without wire, router violations and global route
overflow. ``make record-slice`` and ``make record-engine`` add a stage's
figures to the run table.

Checks
------

``flow/checks/floorplan.py``
   Holds the placed layout, before hold repair and the clock tree add
   their cells, to the floorplan targets: the slice's
   grid and utilization, pin edges and layers, macro orientation and pin
   channels, the top's die aspect within 1.05, channels of at most 10 um,
   the top's cells at 60% or less of the spine's rows, the slices'
   orientation and grid, routing layers and supply straps.
``flow/checks/vt_share.py``
   Holds each level's last stage to 25% SLVT cells and LVT flops, clock
   gates and clock tree cells.
``flow/checks/flow_gate.py``
   Reads the flow's own figures and log of the last stage reached and
   fails on a constraint that matches nothing, an unconstrained endpoint,
   an illegal macro, a supply pin without a net, a net without wire or a
   router violation once routed, and negative setup slack, or negative
   hold slack once the clock tree is built, unless ``signoff/pending``
   lists the item. Items are named as the sign-off's are, such as
   ``mlp_slice:slack:setup/func/slow``. The log messages that it counts
   are listed with the tools.

Each check was seen to fail on a bad copy of its input. The gate, on a
copy of the final slice with three unconstrained endpoints, two open
supply pins, five router violations, a constraint naming a port that does
not exist and setup missed by 12 ps, with that slack listed as pending::

    [mlp_slice] FAIL: 1 constraints match nothing, first: [WARNING STA-0366] port 'scan_enable' not found. (mlp_slice:sdc)
    [mlp_slice] FAIL: 3 unconstrained endpoints (mlp_slice:constrained)
    [mlp_slice] FAIL: 2 supply pins without a net (mlp_slice:grid)
    [mlp_slice] FAIL: 5 router rule violations (mlp_slice:routing:violations)
    [mlp_slice] pending: setup slack -12.0 ps in func at slow (mlp_slice:slack:setup/func/slow: the epilogue adder misses by 12 ps in this copy)
    5 passed, 4 failed

and with no stage figures, or figures from before this check, it fails
because it cannot read what it needs. The floorplan check, on a copy of
a placed top with the die 27 um taller and half of every row taken
away::

    [mlp_engine] FAIL: 2444 pins on the north edge
    [mlp_engine] FAIL: die 315.792 x 340.000 um, aspect 1.077 within 1.05
    [mlp_engine] FAIL: top cells in the spine 9896 um2, 111.7% of its rows (8858 um2)
    40 passed, 3 failed

On the final slice the gate passes all ten items. On the final top it
passes nine and holds setup in functional mode, which misses by 5.3 ps,
as pending. ``make flow-checks`` runs every check and fails if any
failed.

Not checked
-----------

The gate reads the flow's figures and repeats none of the sign-off's
checks. Global route overflow is printed but not judged, since the
detailed route decides.
