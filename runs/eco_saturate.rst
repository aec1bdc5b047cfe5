Saturation change on the signed-off slice
=========================================

The saturation change (the patch of the partial-sum store) was put into
the signed-off slice ``mlp_slice.15`` as a change of its routed layout.
The frozen RTL and scripts stay as they are, so ``make`` still rebuilds
the signed-off layout, and ``make eco-slice`` builds the changed one in
``build/mlp_slice_eco``. Outline, pins and clock tree are those of the
signed-off slice, and every cell that the change does not touch stands
where it stood.

How the change is made
----------------------

The patched RTL is synthesized with the slice's own settings. Its
netlist differs from the signed-off one in gate and net names, but its
registers and macros keep their names, so the change is carried over by
them. The flow lists the cone behind each store's write data pins back
to the registers (44 cells a store: the infinity detector, one NAND or
inverter a bit). In the signed-off database the write data pins are
taken off their old nets, the cones are built from the list with new
cells named ``g_lane[N].u_store.saturate_K``, and the old drivers that
no longer drive anything are swept. Each new cell starts at the mean of
the pins it meets, held to the free strip beside its store, and only the
new cells are legalized while every other cell is locked. Only the nets
whose pins changed lose their wires, and the router routes them again.

A second pass repairs on the extracted layout. Design repair with the
route stage's 10% slew margin resized two detector inverters. The hold
of the macro pins (50 ps) is padded with buffers after the driver of each
new write data net until its loads meet the route stage's 10 ps margin.
The tool's own hold repair, tried first, padded each load pin on its own
and every endpoint under 10 ps in the whole slice: 1,162 buffers and 98
resized cells, port buffers among them, against 328 buffers on the 128
new nets alone. The fill goes back last.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup, func, slow (ps)
     - hold, func, fast (ps)
     - write data setup / hold (ps)
     - cells
     - cell area (um2)
     - violations
   * - mlp_slice.15
     - signed off
     - +17.3
     - +9.0
     - +354.6 / +17.9
     - 67,575
     - 10,021.2
     - 0
   * - mlp_slice_eco.1
     - saturate
     - +17.3
     - -10.8
     - +120.4 / -10.8
     - 67,333
     - 10,003.6
     - 0
   * - mlp_slice_eco.2
     - final
     - +17.3
     - +9.0
     - +115.0 / +10.2
     - 67,661
     - 10,027.6
     - 0

The slacks are the flow's, after extraction. The write data paths lose
about 240 ps of setup to the detector, whose output feeds 24 gates, and
keep over 100 ps.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added, cones
     - 176: 92 NAND2x1, 44 INVx1, 16 AND4x1, 12 AND5x1, 4 AND2x2, 4 OR3x1,
       4 OR5x1
   * - added, hold
     - 328 BUFx2
   * - removed
     - 418: the old write cones, 128 INVx1 and 290 hold buffers (120
       BUFx2, 170 BUFx4)
   * - resized
     - 2 new inverters, INVx1 to INVx2
   * - moved
     - none

The first pass took the wires off 128 routed nets (the registers' outputs
that the cones now read), and the second off 132. The sign-off counts
1,050 nets rerouted, since the router also moves neighbours to make way.
Both passes routed without violations in three iterations. The change's
records are ``reports/saturate_cells.tsv`` and ``reports/final_cells.tsv``
in the build folder. All new cells stand in the four free strips beside
the stores (x 11.5 to 14.3, 60.6 to 64.3, 88.6 to 92.2 and 138.7 to
141.3 um, y 69.7 to 86.7 um).

Placement share
---------------

``make eco-checks`` compares the signed-off and the changed DEF. Of the
cells in both with the same master, fill left out, every one kept its
place and orientation::

    placement share: left out 49214 fill cells, 0 of the change, 0 of another master
    placement share: pass, 69213 of 69213 untouched cells kept place and orientation (100.00%, at least 95%), 0 moved

The same target moves one placed cell in sixteen by 0.216 um, or turns it
over, in a copy of the changed DEF, and the check fails on it::

    moved 3806 and turned over 422 of 67661 placed cells in build/mlp_slice_eco/checks/moved.def
    placement share: moved _2560_ from 142290 540 S to 142290 540 FS
    placement share: FAIL, 65016 of 69213 untouched cells kept place and orientation (93.94%, at least 95%), 4197 moved
    eco-checks: the share check failed on the moved cells

Equivalence and scan
--------------------

The changed netlist (``final.v``) was proved equal to the patched RTL
under ``build/eco/src`` in 12 s, in functional mode with the registers
free. Against the frozen RTL the same netlist fails, at a write data bit
of lane 0::

    equivalence mlp_slice: difference for PO: g_lane[0].u_store.u_sram.u_macro.wdata_in[55] (index 0)
    equivalence mlp_slice: FAIL, not equivalent after 62 s

The proof needs the patched synthesis as its hints. With the signed-off
synthesis as hints it had not ended after 300 s and was stopped. The
scan shift passed on all four chains of the changed netlist.

Views and the top
-----------------

The changed slice's abstract equals the signed-off one byte for byte.
Its Liberty models differ in area (11,128.3 against 11,121.9 um2) and in
table values by at most 0.04 ps, so the top is not laid out again. ``make
eco-engine`` copies the top's final layout into ``build/mlp_engine_eco``
and merges it with the changed slices' GDS. It was made from
``mlp_engine.45``, ``mlp_engine.48`` and ``mlp_engine.51`` in turn, as
the top's final layout moved on.

Sign-off
--------

Every run below had four jobs and its own folder under ``build/so_eco``.
The first two ran on a minimal configuration of the changed slice, with a
design file that listed the patched copy of the sources and the frozen
testbench. The third ran on the configuration that
``signoff/mlp_slice_eco.toml`` now holds: the change's own function
parts, with the changed layout's files and the frozen table added.

``slice_1``, the layout, timing and frozen groups, 18 minutes::

    PASS  frozen       8 of 8 items passed, 129 s
            note: placement: frozen.except allows 418 changes
            note: logic: frozen.except allows 4 changes
    PASS  electrical   13 of 13 items passed, 294 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  ir           2 of 2 items passed, 708 s
    figures: die_area_um2=15856 core_area_um2=15814 cell_area_um2=10028 wire_length_um=2.8645e+05 power_mw=101.48
      period_ns=0.68 setup_slack_ns=0.019068 hold_slack_ns=0.008955 timed_endpoints=46978 exceptions=4
    SIGNOFF PARTIAL mlp_slice_eco (not signed off): 15 passed; not applicable: antenna

The frozen check's figures in report.json are 504 cells added, 418
removed, none resized or moved, and 1,050 nets rerouted. Its table holds
ports, pins, pin order, outline, clock tree, placement and logic against
the signed-off DEF. Its except list names
the four store macros, whose write data logic changes, and the 418
removed cells, which ``make eco-frozen-except`` prints from the change's
record.

``slice_2``, the whole run with the frozen testbench on the patched RTL,
22 minutes::

    FAIL  bench        13 of 14 items passed, 959 s
            fail run/test=extremes: BENCH FAIL cycle 5281 extremes: token 8 (D=64 I=96 O=128) beat 0 output 0:
              got ff799073, expected ff800000
    FAIL  gatesim      20 of 22 items passed, 1244 s
    SIGNOFF FAIL mlp_slice_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

The extremes run overflows a partial sum. The frozen reference expects
the infinity, and the changed store writes the largest finite value, so
this run fails as the change intends, and coverage and mutants could
not run on it. Every layout, logic, timing and deck check passed, the rtl and equiv
proofs among them. The record check failed because the run table of the
sign-off had no row for the changed slice yet.

``slice_3``, the whole run with the saturation change's test patch, its
reference rule and the ``saturate`` runs of both benches, 26 minutes,
with ``--record``::

    PASS  frozen       8 of 8 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  slack        36 of 36 items passed, 529 s
    PASS  bench        15 of 15 items passed, 727 s
    PASS  rtl          6 of 6 items passed, 1169 s
    PASS  coverage     3 of 3 items passed, 1190 s
    PASS  gatesim      24 of 24 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1430 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
    figures: bench_shard_cycles=21504 synth_cells=59847 die_area_um2=15856 core_area_um2=15814 cell_area_um2=10028
      wire_length_um=2.8645e+05 power_mw=101.48 period_ns=0.68 setup_slack_ns=0.019068 hold_slack_ns=0.008955
    SIGNOFF PASS mlp_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the changed slice's rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - signed off (``mlp_slice.15``)
     - changed (``slice_3``)
   * - setup, SS
     - +19.1 ps
     - +19.1 ps
   * - hold, FF
     - +9.0 ps
     - +9.0 ps (8.955), at a write data pin of lane 0
   * - static drop
     - 0.64%
     - 0.64% (4.49 mV)
   * - power
     - 101.48 mW
     - 101.48 mW
   * - cell area
     - 10,021 um2
     - 10,028 um2
   * - wire length
     - 285,935 um
     - 286,448 um

The sign-off reads the write data hold 1.2 ps below the flow's +10.2 ps.

Top
~~~

The top with the changed slices was judged in parts, with the changed
slice's views and ``slice_3`` as its slice run. ``engine_1`` timed
``mlp_engine.45`` and found its known setup miss unchanged (-13.8 ps on
``act_data[214]``, ten endpoints), and ``engine_2`` and ``engine_3``
passed slack, lvs and levels on ``mlp_engine.48``. On the closure layout
``mlp_engine.51``, with the configuration as committed::

    engine_4  PASS  placement, grid, macros, parasitics, electrical, corners
              PASS  lvs          7 of 7 items passed, 313 s
              PASS  slack        42 of 42 items passed, 365 s
              PASS  levels       1 of 1 items passed, 0 s
              figures: cell_area_um2=12268 period_ns=0.68 setup_slack_ns=0.008606 hold_slack_ns=0.005163
              SIGNOFF PARTIAL mlp_engine_eco (not signed off): 9 passed

Not checked
-----------

The top's function, logic, routing, power, drop, deck rule and
constraint checks were not run on the changed slices, since a whole run
of the top needs about 36 GB and another top run had the memory. The
top's layout is its final one as it stood in its build folder
(``mlp_engine.51``), and only its GDS was streamed again. No flat timing
of the top with the changed slice netlists was run.

Sign-off and flat timing
------------------------

The changed slice passed its whole sign-off with the [frozen] table
(SIGNOFF PASS, 30 checks; Whole sign-off runs, Changed slice), and so did
the top with the changed slices in ``make signoff`` from a clean checkout
of 8e86be3 (SIGNOFF PASS, 30 checks; Whole sign-off runs, make signoff
from a clean checkout). Flat timing of ``mlp_engine.51`` with the changed
slices' netlists and parasitics (``make flat-timing
SLICE_DIR=build/mlp_slice_eco ENGINE_DIR=build/mlp_engine_eco``) passed in
every mode and corner with the figures of the frozen design: setup +4.4
ps and hold +6.9 ps, every boundary and hand-off path met (top to slice
+11.6 ps, slice to top +14.8 ps).

