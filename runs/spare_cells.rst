Spare cells, release 1.1
========================

This record follows the spare cells from the plan (see the specification,
Spare cells) through both levels' layouts to their sign-off. The layouts
with spares are ``mlp_slice.16`` to ``mlp_slice.18`` and ``mlp_engine.52``
to ``mlp_engine.56`` in runs/runs.csv, built at 812cfb0 (flow inputs)
with eight threads. Release 1.0's layouts, ``mlp_slice.15`` and
``mlp_engine.51``, were rebuilt from 8e86be3's inputs on the same
machine before the change and give the "before" columns below.

Plan against placement
----------------------

The spare stage of each level built every cluster of the plan, and the
spare check (flow/checks/spares.py, run by the floorplan check on the
spare stage's layout and by the flow gate on every later stage) found
each cluster complete, placed and fixed, every spare input on its
cluster's tie nets, every flop's clock on the clock net and every spare
output open.

.. list-table:: Clusters by region (cells = clusters x 16)
   :header-rows: 1

   * - level
     - region
     - planned
     - placed
   * - slice
     - store0, store1, store2, store3
     - 6 each
     - 6 each (96 cells each)
   * - slice
     - epilogue
     - 8
     - 8 (128 cells)
   * - slice
     - lane0, lane1, lane2, lane3
     - 4 each
     - 4 each (64 cells each)
   * - top
     - regs, scoreboard, requant
     - 6 each
     - 6 each (96 cells each)
   * - top
     - sequencer
     - 3
     - 3 (48 cells)
   * - top
     - ingress, actbuf, hbuf, bcast, collect
     - 4, 4, 3, 3, 6
     - 4, 4, 3, 3, 6
   * - top
     - cover
     - 12
     - 12 (192 cells)

.. list-table:: Cells by type, each level
   :header-rows: 1

   * - level
     - inv
     - nand2
     - nor2
     - aoi21
     - oai21
     - xor2
     - mux
     - buf
     - flop
     - tie
     - all
   * - slice (48 clusters)
     - 96
     - 96
     - 96
     - 48
     - 48
     - 96
     - 48
     - 48
     - 96
     - 96
     - 768
   * - top (53 clusters)
     - 106
     - 106
     - 106
     - 53
     - 53
     - 106
     - 53
     - 53
     - 106
     - 106
     - 848

The slice's spares take 91.0 um2 (1.28% of its 59,880 synthesized cells)
and the top's 100.5 um2 (1.82% of 46,645). The slice's utilization at
the spare stage is 67.8% with the spares and 67.2% without, by the
floorplan check; the top's spine holds 54.4% of its rows, against 54.0%
in release 1.0 (limit 65%). Every slice cell lies within 33.4 um of a
cluster and every top cell within 49.1 um; the reach is 55 um.

The slice and the top with their clusters marked (``make pictures``):

.. image:: mlp_slice_spares.png
   :width: 400

.. image:: mlp_engine_spares.png
   :width: 400

Timing and routing against release 1.0
--------------------------------------

Figures of the flow's own timing (setup at SS, hold at FF, in ps), from
runs/runs.csv. Placement is the spare stage's layout against release
1.0's placed layout, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level and stage
     - release 1.0 setup / hold
     - release 1.1 setup / hold
     - overflow 1.0 / 1.1
   * - slice, placed
     - +27.4 / -15.5
     - +24.4 / -15.4
     - \-
   * - slice, routed (``mlp_slice.15`` / ``mlp_slice.18``)
     - +17.3 / +9.0
     - +9.4 / +8.6
     - 0 / 0
   * - top, placed
     - +46.6 / -18.8
     - +38.0 / -19.6
     - \-
   * - top, clock tree
     - +13.5 / +9.9
     - +2.6 / +10.0
     - \-
   * - top, routed before its timing change
     - -5.8 / -0.3
     - -29.5 / -5.3
     - 3 / 1
   * - top, final (``mlp_engine.51`` / ``mlp_engine.56``)
     - +5.4 / +3.6
     - +14.5 / +10.2
     - 3 / 1

The top's first global route, before hold repair, has one crowded gcell
edge against two in the rebuilt release 1.0 layout, one track over in
each (runs/mlp_engine_congestion.png now shows release 1.1's; release
1.0's stands in the history at 8e86be3). The slice's global route has no
overflow in either. The spares cost the slice 8 ps of routed setup, since
its clusters sit in the stores' read-add-write paths and the epilogue,
among the cells of its worst paths; the top's final setup and hold came
out better than release 1.0's, from its routed-layout timing change.

Each level's route stage runs the global and the detailed route in one
script, so detailed routing was not held back for the judgement: the
placed figures were read first, and the global route's figures from the
route stage's congestion reports. Both flows take 2 and 9 minutes.
In the next session the slice's route stage was split, in a scratch
worktree (not committed), into a global-route stage that writes its
database and figures and a detailed-route stage that reads it. The
netlist came out the same, but the detailed wires differ from
``mlp_slice.18``'s (routed setup +8.9 ps and hold +9.0 ps, against +9.4
and +8.6 ps), so the split would give new layouts and a new sign-off; it
is left for the next change of the layouts.

Flat timing (``make flat-timing``) on ``mlp_engine.56`` with
``mlp_slice.18``: setup +6.5 ps at SS and hold +8.6 ps at FF; boundary
paths +15.4 ps setup and +16.3 ps hold, hand-off paths +14.5 ps setup and
+15.4 ps hold, all met (release 1.0: +4.4 and +6.9 ps).

Clock arrival and the top's sign-off setup against release 1.0
--------------------------------------------------------------

Release 1.0's layouts were rebuilt from 8e86be3 in a build of their own
in the next session, so that both could be read side by side.

``make clock-arrivals`` lists the clock arrival at each of the top's
flops at the slow corner (the mean of the early and late rise arrival,
with the routed top's parasitics and the slice's slow view) and
summarizes it by unit. The list of release 1.0 was written by the same
script on the rebuilt ``mlp_engine.51``, and given as ``CLOCK_BEFORE``
(build/mlp_engine/reports/clock_compare.txt)::

    flops                         count     min    mean     max  spread
    release 1.0, all              14971   313.0   321.5   338.5    25.5
    release 1.1, all              15077   303.0   323.3   352.9    49.9
    release 1.1, all but spares   14971   309.0   323.3   352.9    43.9
    release 1.1, spares, cover       24   303.0   318.6   331.3    28.3
    u_psum_collector, 1.0 / 1.1    7204   313.1 / 312.7  ...  328.9 / 339.5
    u_requantizer, 1.0 / 1.1       2081   320.2 / 316.7  ...  338.5 / 352.9
    change of the 14971 flops in both: mean +1.9, from -16.4 to +28.8

(rows shortened from the report). The spare flops set the early end: the
cover region's flops at the south die edge arrive at 303.0 to 308.0 ps.
They are not the main cause of the wider spread: without them the
functional flops still spread over 43.9 ps, with the late end at the
requantizer's slot registers (352.9 ps, against 338.5 ps in release 1.0).
The spread inside each unit grew too, most from about 15 ps to about
26 ps.

The same lists at the clock tree stage (``ARRIVALS_STAGE=cts``, timed
from placement estimates) and after routing (``ARRIVALS_STAGE=route``)
place the change: at the tree stage the spread was 20.4 ps in release 1.0
and 26.2 ps in 1.1, after routing 25.6 and 49.9 ps. In 1.0 the
requantizer's latest registers came 10 ps earlier once routed (348.7 to
338.5 ps), in 1.1 not (353.3 to 352.9 ps). Their clock path, written for
``u_requantizer.slot[487]`` on both routed layouts (``ARRIVALS_PATHS``,
reports/clock_arrivals_route.txt.paths in each build), has six buffers
above the slot's clock gate in 1.1 against four in 1.0, so the gate's
output comes 31.4 ps later (216.3 against 184.9 ps at its early
arrival), and the three buffers below it are 5 ps quicker than 1.0's
four. The tree was built over 106 more sinks, among FIXED spare cells.
The sign-off's clock checks pass on both. Why the branch is deeper was
traced in a later session, below.

Why the slot gates hang deeper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Traced on the layouts rebuilt on a new build machine (the flow's figures
as recorded: ``mlp_engine.56`` +14.5 / +10.2 ps, ``mlp_engine.51`` +5.4 /
+3.6 ps), with release 1.0 rebuilt from 8e86be3 in a build of its own.
Two targets were added for it: ``make clock-trace`` walks a flop's clock
path from its clock pin up to the port, one line a driving cell, with its
place, the fanout and length of the net that it drives (routed, or the
half perimeter before routing) and its early arrival; ``make
clock-probe`` runs the top's tree stage script in a scratch folder from a
given start database and prints where the tree builder leaves the top's
three clock gates and the range of clock arrivals at the top's flops
(without the spares, slow corner, placement estimates), right after the
tree and at the stage's end. Both read another build's folder when given
its ENGINE_DIR and SLICE_DIR, and build nothing.

1. The top's own start is the same: its netlist, floorplan and grid DEFs
   are byte for byte release 1.0's, and so are its stage scripts up to
   placement. Its placement is not, because the slice's timing views
   differ (the slice now carries spares), and the top's placement is
   timing-driven: the slot gate of
   ``u_requantizer.g_slot[1]`` was placed at (170.8, 177.4) um, 2.9 um
   from release 1.0's place.
2. The tree builder moves clock gates towards their registers. On release
   1.0's placement it moved the requantizer's stage gate 69.2 um and left
   the two slot gates within 1.5 um of their places. On release 1.1's it
   moved all three, the slot gates 56.8 and 53.3 um, to about (149.9,
   144) um: the middle of their 264 registers each, which spread from
   x = 66 to 237 um, and near x = 150 um, where the tree's first two
   levels stand (probe runs of the tree stage; both end with the gates
   where the flow's own tree stage left them in each release).
3. At that place the gate of ``g_slot[1]`` is fed by a branch that runs
   from the die's middle 44 um east to a third-level buffer at (194.6,
   161.2) um and back west to a fourth-level one at (149.6, 163.1) um with
   one load, then a leaf buffer: six buffers above the gate against four.
   The gate's own tree then runs 140.0 um east (routed) to the slot
   register's leaf buffer. In release 1.0 the gate stood at (171.5,
   180.1) um, beside its leaf buffer at the third level.
4. At the tree stage (placement estimates) that costs the slot register
   ``slot[487]`` 15.1 ps of early arrival (326.7 against 311.6 ps). After
   routing both trees gain about 8 to 10 ps at the root, but the long
   nets of release 1.1's branch come out slower than estimated (the
   detour net 127.5 um routed against 117.1 estimated, the gate's net
   140.0 um against 98.2), so the register keeps its tree-stage arrival
   (327.1 ps) while release 1.0's falls to 300.4 ps: 26.7 ps later in all,
   the requantizer's late end of the spread.

Two further probes of release 1.1's tree stage, neither adopted, since a
changed tree means new layouts and a new sign-off:

.. list-table::
   :header-rows: 1

   * - tree stage started from
     - slot gates
     - arrivals at the stage's end, all top flops
     - requantizer's latest
   * - release 1.0's placement (release 1.0)
     - left in place (1.5 and 1.4 um)
     - 268.3 to 287.0 ps, spread 18.7
     - 287.0 ps
   * - release 1.1's spare stage (the flow)
     - moved 56.8 and 53.3 um
     - 266.9 to 290.2 ps, spread 23.3
     - 290.2 ps
   * - the same, slot gates locked in place
     - kept
     - 276.4 to 296.4 ps, spread 20.0
     - 294.3 ps
   * - release 1.1's placement without the top's spare cells
     - moved 56.9 and 61.1 um
     - 276.9 to 294.7 ps, spread 17.8
     - 294.7 ps

So the gates move on release 1.1's placement with or without the spare
cells, and holding them in place does not bring the requantizer's
registers earlier at this stage: the rest of the tree comes out
differently too. The spare cells widen the spread at the tree stage
(17.8 to 23.3 ps) by letting some functional flops arrive earlier, not
by the gates' move. The wider spread after routing follows from the
builder's choice of branch on a slightly different placement and from
the long nets of that branch; no single setting of the flow was found
that causes it. The probes' commands::

    make clock-probe PROBE_DIR=SCRATCH/p11
    make clock-probe PROBE_DIR=SCRATCH/p11_lock \
      PROBE_LOCK='u_requantizer.g_slot[0].u_slot_gate.u_icg u_requantizer.g_slot[1].u_slot_gate.u_icg'
    make clock-probe PROBE_DIR=SCRATCH/p11_nospares PROBE_START=build/mlp_engine/place.odb
    make clock-probe PROBE_DIR=SCRATCH/p10 ENGINE_DIR=R10/mlp_engine \
      SLICE_DIR=R10/mlp_slice PROBE_START=R10/mlp_engine/place.odb
    make clock-trace CLOCK_STAGE=cts      # and CLOCK_STAGE=final, in both builds

where SCRATCH is a scratch folder and R10 the build folder of release
1.0. One slip on the way: the
first run of ``make clock-probe`` on release 1.0's folder had that
folder's files as make prerequisites, so make redid its stages with
release 1.1's flow; the folder was rebuilt from 8e86be3 (the same
placement checksum as before), and both targets now only check that
their inputs exist.

The top's worst sign-off setup path, from ``psum_ready`` to
``u_psum_collector.shown_select[9]``, was read in both releases' slow
corner reports: release 1.1's release run and ``signoff run
signoff/mlp_engine.toml --only slack`` on the rebuilt release 1.0. The
port budget counts from a register at the mean clock arrival (349.1 ps
in 1.0, 348.9 ps in 1.1):

.. list-table::
   :header-rows: 1

   * - ``shown_select[9]``
     - release 1.0
     - release 1.1
   * - data path from the port
     - 238.1 ps
     - 240.3 ps
   * - capture clock arrival
     - 302.6 ps
     - 296.7 ps
   * - register and its setup time
     - SDFHx1, 22.2 ps
     - SDFHx2, 23.1 ps
   * - slack
     - +13.2 ps
     - +4.3 ps

So the slack fell by 8.9 ps: the collector's slot-select registers now
hang on a branch of the tree that arrives 5.9 ps earlier, the path's
buffering after the port takes 2.2 ps longer, and the register, resized
by the repair, needs 0.9 ps more setup time, all from the rebuilt tree
and the timing repair that followed it (the reference moved 0.2 ps the
other way). In release 1.0 the worst
path was ``scan_in[0]`` into slice 0 (+8.6 ps).

The slice's timing views against the corrected closing notes
-------------------------------------------------------------

The sign-off command's closing notes were corrected after its version
1.2: a partition's timing view is written for one corner in a run of
its own, since with several corners loaded the fast view takes the slow
delays and hides hold misses at the top, and the views' constraints
carry no ``set_driving_cell`` that names the slow library. The flow
already did both (flow/lib/views.tcl writes each corner's model in a
session that reads that corner's Liberty alone, from constraints with
the driving cells taken out). On the slice's views rebuilt from the
committed flow on a new build machine (``mlp_slice.18``, the same
figures as the release run), the clock-to-output of ``h_valid`` at its
smallest load and input slew reads 257.1 ps in the slow view, 188.6 ps
in the typical and 149.4 ps in the fast, so each view holds its own
corner's delays. Only this one arc was read; the views' other arcs were
not compared.

Own checks on the final netlists with spares
--------------------------------------------

* Equivalence with the RTL: pass at both levels (tools/equivalence.sh,
  slice in 13 s, top in 11 s).
* Scan shift: pass, 4 slice chains and 20 top chains, the lengths of
  release 1.0; the check now counts every flop off the chains: 96 spare
  flops in the slice, 106 in the top, and the top's two synchronizer
  flops, which its setup excludes. It fails, as ``make fault-checks``
  shows, on a copy of the slice netlist with one spare flop renamed off
  the spare names.
* Four-state reset check: pass, 1,408 cycles.
* Flow checks: pass at both levels, and the spare check fails on a copy
  of the slice's spare-stage layout with the cluster
  ``spare_epilogue_c01`` taken out (epilogue 7 clusters of 8, 752 cells
  of 768).
* Views: ``make views`` and ``make views-eco`` built and read back every
  view; the top's slow view reads setup +10.0 ps.
* Spare query (added in the next session, in ``make flow-checks``):
  ``spare_nearest`` on each level's final layout, in 82 cases over the
  nine spare types: at a spare's own centre it gives that spare; with that
  spare's output on a net it gives the nearest spare of the type whose
  output is open (held to a search of the spare list); with every spare
  of the type in use, and for a type outside the mix, it gives none. Both
  levels pass; a broken copy of the query that takes used spares fails 45
  of the 82 cases at each level. The check first stopped on the database's
  refusal to connect a pin of a dont_touch instance (ODB-0369): a change
  must lift a spare's dont_touch for its connections and set it again,
  which the integration guide now says. Taking a spare's input off its
  tie net is refused the same way while the tie net is dont_touch
  (ODB-0372, seen in a scratch session on the slice's final layout).

Saturation change on the new slice
----------------------------------

``make eco-slice`` applied the saturation change to ``mlp_slice.18`` by
its script. It added 474 cells and removed 406, none of them a spare (the
change's cell lists name no ``spare_`` cell), and its except list was
regenerated by ``make eco-frozen-except`` into
signoff/mlp_slice_eco.toml. ``make eco-checks``: 69,976 of 69,976
untouched cells kept place and orientation (100%, at least 95%), and the
share check fails at 94.00% on a copy with one cell in sixteen moved.
The changed slice's routed figures are those of the frozen slice: setup
+9.4 ps, hold +8.6 ps.

The changed top, signoff/mlp_engine_eco.toml, now has a [frozen] table
that holds the top's ports, pins, pin order, outline, clock tree,
placement and logic to the frozen top's final DEF.

Whole sign-off runs
-------------------

Slice ``mlp_slice.18``, ``signoff run signoff/mlp_slice.toml -j 7``
(build/so_full/slice8), 20 minutes::

    PASS  slack        36 of 36 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 1117 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mlp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +16.4 ps, hold +8.2 ps, static drop 0.62%, 101.6 mW; mutants 30 of
30 and 19 of 20 (release 1.0: +19.1 ps, +9.0 ps, 0.64%, 101.5 mW).

Changed slice, ``signoff run signoff/mlp_slice_eco.toml -j 7``
(build/so_full/slice_eco2), beside it, 20 minutes::

    PASS  frozen       8 of 8 items passed, 219 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS mlp_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +16.4 ps, hold +8.2 ps, static drop 0.62%, 101.6 mW; 474 cells
added, 406 removed, none moved or resized.

Both runs' figures were then recorded in runs/signoff.csv.

Top ``mlp_engine.56``, ``signoff run signoff/mlp_engine.toml -j 7 -D
slice_report=build/so_full/slice8/report.json`` (build/so_full/engine8),
40 minutes::

    PASS  slack        42 of 42 items passed, 480 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +4.3 ps (release 1.0: +8.6 ps) on the input path from psum_ready
to ``u_psum_collector.shown_select[9]``, hold +10.5 ps (+5.2 ps), static
drop 1.78%, 567.5 mW; mutants 28 of 30 and 20 of 20, the two survivors of
release 1.0. The setup path's cause was not traced beyond its ends.

Changed top, ``signoff run signoff/mlp_engine_eco.toml -j 7 -D
slice_report=build/so_full/slice_eco2/report.json``
(build/so_full/engine_eco2), beside it, 40 minutes::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL mlp_engine_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

Every other check passed, with the top's figures. The changed top's DEF
is, by design, a byte copy of the frozen top's final DEF (``make
eco-engine`` copies it when the changed slice's abstract is the same),
and the sign-off stops its frozen check when the start has the final
layout's bytes. The start as the frozen top's database instead stopped
on a database revision that the sign-off's reader does not take; a copy
of the start DEF with one comment line added let the check run, and it
passed its 7 items (build/so_test/frozen_copy, ``--only frozen``). That
copy was a diagnosis only and serves no run. The item stands in
signoff/pending with a 'tool:' reason, so the changed top's whole run
now ends SIGNOFF OPEN at best, and ``make eco-top-frozen`` stands in: it
passes when the two DEFs are equal byte for byte and fails on a copy with
one cell in sixteen moved. Both tops' figures were recorded in
runs/signoff.csv.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_CORES=7`` in a fresh clone of 90fc941 with an
empty build folder and an empty HOME, with CI's run beside it for its
first 19 minutes, passed every step in one run of 75 minutes, and
rebuilt the DEF and GDS of ``mlp_slice.18`` and ``mlp_engine.56`` and the
DEF of the changed slice to the main build's bytes::

    slice-layout       pass    2 min
    engine-layout      pass   11 min
    eco-slice          pass    1 min
    slice-signoff      pass   20 min  SIGNOFF PASS mlp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    eco-slice-signoff  pass   20 min  SIGNOFF PASS mlp_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    eco-engine         pass    1 min
    engine-signoff     pass   37 min  SIGNOFF PASS mlp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    eco-engine-signoff pass   37 min  SIGNOFF OPEN mlp_engine_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
    equivalence        pass    0 min
    scan-shift         pass    0 min
    reset-xcheck       pass    0 min
    flat-timing        pass    1 min
    flow-checks        pass    0 min
    views              pass    1 min
    eco-views          pass    1 min

The clone stood where the locked limits are not found, so its lock check
was not applicable; the whole runs above, in the main checkout, passed
it. The changed top ends SIGNOFF OPEN on its tool row alone. ``signoff
run --release`` was run in the next session (Release runs).

Four sessions later, on yet another new build machine, the same command
in a fresh clone of 7fc9bab (empty build folder and HOME), with CI's run
in another clone beside it for its first 39 minutes, passed every step in
one run of 127 minutes; the DEF and GDS of all four layouts equal the main
build's bytes (the changed top's DEF again the frozen top's), and the
sign-off figures equal the release runs' (setup +16.4 and +4.3 ps, hold
+8.2 and +10.5 ps, drop 0.62% and 1.78%, 101.6 and 567.5 mW; mutants
29 of 30 and 19 of 20 in both slices, with the survivors of release
1.0's whole runs, a trailing-zero count bit and lane 2's ``adder_valid``
reset, and 28 of 30 and 20 of 20 at both tops, with release 1.0's two)::

    slice-layout       pass    3 min
    engine-layout      pass   18 min
    eco-slice          pass    2 min
    eco-slice-signoff  pass   36 min  SIGNOFF PASS mlp_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    eco-engine         pass    1 min
    slice-signoff      pass   41 min  SIGNOFF PASS mlp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    eco-engine-signoff pass   57 min  SIGNOFF OPEN mlp_engine_eco (not signed off): 29 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults
    engine-signoff     pass   56 min  SIGNOFF PASS mlp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    equivalence        pass    1 min
    scan-shift         pass    0 min
    reset-xcheck       pass    0 min
    flat-timing        pass    1 min
    flow-checks        pass    1 min
    views              pass    2 min
    eco-views          pass    1 min

As before, the clone's lock check was not applicable, and the changed top
ends SIGNOFF OPEN on its tool row alone. CI's run (``.ci/run``, clean
clone of b7acecf, empty HOME) passed in 39 minutes beside it, against 18
minutes at eab296a beside lighter runs.

On a fifth new build machine, ``make signoff SIGNOFF_CORES=7`` in the main
checkout of 728d8de (no uncommitted change, the build folder empty, the
HOME of the session, and the locked limits beside the checkout) passed
every step in one run of 171 minutes, with CI's run in a clean clone
beside it for its first 44 minutes and design-rule draws of one to three
runs beside it throughout (Further design-rule draws, below)::

    slice-layout       pass    5 min
    engine-layout      pass   29 min
    eco-slice          pass    2 min
    eco-slice-signoff  pass   39 min  SIGNOFF PASS mlp_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-engine         pass    1 min
    slice-signoff      pass   47 min  SIGNOFF PASS mlp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco-engine-signoff pass   81 min  SIGNOFF OPEN mlp_engine_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
    engine-signoff     pass   82 min  SIGNOFF PASS mlp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    equivalence        pass    1 min
    scan-shift         pass    0 min
    reset-xcheck       pass    0 min
    flat-timing        pass    1 min
    flow-checks        pass    1 min
    views              pass    2 min
    eco-views          pass    2 min

Here the lock check ran and passed in each of the four runs. The flow's
figures of the rebuilt layouts equal the rows of ``mlp_slice.18`` and
``mlp_engine.56`` in runs/runs.csv (+9.4 and +14.5 ps setup, +8.6 and
+10.2 ps hold, 68,326 and 85,095 cells, one overflow at the top), the
changed top's final DEF is again the frozen top's bytes, and the sign-off
figures, read from each run's report.json, equal the release runs':
setup +16.4 and +4.3 ps, hold +8.2 and +10.5 ps, static drop 0.62% and
1.78%, 101.6 and 567.5 mW; mutants 29 of 30 and 19 of 20 in each slice
and 28 of 30 and 20 of 20 at each top with both benches. The bytes of
the GDS were not compared with an earlier machine's, whose build folders
are gone. CI's run (``.ci/run``, clean clone of 728d8de, empty HOME)
passed in 44 minutes beside it.

Release runs
------------

The build machine was replaced in the next session, and ``make slice
engine`` and ``make eco-slice eco-engine`` rebuilt the layouts from the
committed files: the flow's figures of ``mlp_slice.18`` and
``mlp_engine.56`` came out as recorded (setup +9.4 and +14.5 ps, hold +8.6
and +10.2 ps, one overflow at the top), and every sign-off figure below
equals the whole runs' above. The commits after 90fc941 change only
documents and the reason of the changed top's pending row, so these are
release 1.1's inputs. ``signoff run --release`` at seven jobs, two runs
at a time, each top with its slice's release run as its ``levels``
reference::

    signoff run signoff/mlp_slice.toml --release -j 7 --out build/so_full/release_slice
    PASS  drc          3 of 3 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 975 s
    SIGNOFF PASS mlp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/mlp_slice_eco.toml --release -j 7 --out build/so_full/release_slice_eco
    PASS  frozen       8 of 8 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 978 s
    SIGNOFF PASS mlp_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/mlp_engine.toml --release -j 7 -D slice_report=build/so_full/release_slice/report.json --out build/so_full/release_engine
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 2073 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mlp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    signoff run signoff/mlp_engine_eco.toml --release -j 7 -D slice_report=build/so_full/release_slice_eco/report.json --out build/so_full/release_engine_eco
    ERROR frozen       0 of 1 items passed, 14 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2076 s
    SIGNOFF FAIL mlp_engine_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The slices took 16 and 18 minutes, the tops 35 minutes each. The release
counts the mutants of the design's own bench alone: 27 of 30 and 18 of 20
in each slice (release 1.0: the same), 28 of 30 and 20 of 20 at the top.
The slice's survivors are the epilogue's clock-gate test enable, two bits
of a lane's NaN detection and the resets of two lane valid flags; the
slice's own-pin bench, an extra bench of the whole runs, catches all but
the ``adder_valid`` reset. The top's are release 1.0's two (Whole sign-off
runs, Release runs, in runs/signoff_whole.rst).

Three configurations pass their release bars. The changed top fails
them on its frozen check alone, which a release may not leave open: the
check, run again on its own with the same sign-off version 1.6d
(build/so_test/frozen_retry), stopped as before on the two DEFs' equal
bytes, so the 'tool:' row stands and ``make eco-top-frozen`` stands in.
In the next session, on another new build machine, make rebuilt the
slice, the top, the changed slice and the changed top from the committed
files to the same flow figures (``mlp_slice.18`` +9.4 / +8.6 ps,
``mlp_engine.56`` +14.5 / +10.2 ps with one overflow), and the check was
run alone once more with the same signoff 1.6d::

    signoff run signoff/mlp_engine_eco.toml --only frozen --out build/so_test/frozen_retry -j 2
    OPEN  frozen       0 of 1 items passed, 15 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The row stands; ``make eco-top-frozen`` passed on that build (the two
DEFs equal byte for byte, and it fails on a copy with cells moved). The
session after that began on yet another new build machine: make rebuilt
all four layouts to the same figures again (the slice with its views
in 3 minutes and the top in 10), the check alone stopped the same way in
13 s, and ``make eco-top-frozen`` passed. So again in the next session,
on a fourth new build machine (7fc9bab): make rebuilt the four layouts
in 22 minutes to the same flow figures and cell counts (the changed
top's final DEF again the frozen top's bytes), the check alone stopped
the same way in 15 s with signoff 1.6d, and ``make eco-top-frozen``
passed. In a later session on that machine, with the same signoff 1.6d,
the check alone stopped the same way in 19 s
(build/so_test/frozen_retry2), and ``make eco-top-frozen`` passed again.
On a fifth new build machine (728d8de), ``make signoff`` rebuilt the
four layouts (make signoff from a clean checkout, above), the changed
top's whole run stopped on this check as before, the check alone stopped
the same way in 21 s with signoff 1.6d (build/so_test/frozen_retry3), and
``make eco-top-frozen`` passed: the two final DEFs are equal byte for
byte, and the check fails on a copy with cells moved.

Further design-rule draws
-------------------------

As for release 1.0 (Whole sign-off runs, Further design-rule draws, in
runs/signoff_whole.rst), the DRC check alone was run again with other
seeds on release 1.1's GDS, each a PARTIAL run of that check and not a
sign-off, on the changed slice (whose layout holds the frozen slice's and
the change's cells) and on the top::

    signoff run signoff/mlp_slice_eco.toml --only drc --seed N -j 3 --out build/so_drc/slice_eco_sN
    signoff run signoff/mlp_engine.toml --only drc --seed N -j 4 -D slice_report=build/so_full/release_slice/report.json --out build/so_drc/engine_sN

.. list-table::
   :header-rows: 1

   * - layout
     - seed
     - windows
     - drc
     - minutes
   * - changed ``mlp_slice.18``
     - 2, 3, 4, 5
     - 36 of 176 each
     - PASS, 3 of 3 items, each seed
     - 9, 8, 7, 8
   * - ``mlp_engine.56``
     - 2, 3, 4, 5, 6
     - 205 of 1,024 each
     - PASS, 3 of 3 items, each seed
     - 30, 32, 33, 27, 27

With the release runs' own draw, that makes five draws of the changed
slice and six of the top, as for release 1.0. The markers of the rules
that stock blocks also break (21,966 to 22,631 in the slice, 158,132 to
160,689 in the top) were counted and not judged, as in the whole runs.
Every draw passed. Their union is worked out below, from later draws
that include these seeds.

Union of the draws
------------------

The layouts were rebuilt from committed files on a new build machine
(a726544; the slice's and the top's figures equal those of
``mlp_slice.18`` and ``mlp_engine.56``), and the DRC check alone was run
again with the release runs' seed and more, each a PARTIAL run and not a
sign-off: on the frozen slice (the release runs' slice run, with the LVS
check beside it, then seeds 2 to 26), on the changed slice (the same
seeds) and on the top (the release seed and seeds 2 to 14)::

    signoff run signoff/mlp_slice.toml --only drc --seed N -j 3 --out build/so_drc/slice_sN
    signoff run signoff/mlp_slice_eco.toml --only drc --seed N -j 3 --out build/so_drc/slice_eco_sN
    signoff run signoff/mlp_engine.toml --only drc --seed N -j 4 -D slice_report=build/so_drc/slice_drc_lvs/report.json --out build/so_drc/engine_sN

Each run ended "PASS drc 3 of 3 items" (the frozen slice's first run also
"PASS lvs 7 of 7 items"), in 7 to 9 minutes for a slice and 28 to 34
for the top. The stock-rule markers (20,668 to 22,998 in a slice,
156,239 to 160,689 in the top) were counted and not judged. The windows
that the runs cover together were counted from the clips that each run
leaves, by ``flow/checks/drc_windows.py`` (it places each clip in the
die's grid of windows from the clip's vias, and judges nothing)::

    $PYTHON_EXE flow/checks/drc_windows.py --def build/mlp_slice_eco/final.def --windows 176 build/so_drc/slice_eco_s*
    $PYTHON_EXE flow/checks/drc_windows.py --def build/mlp_engine/final.def --windows 1024 \
        --block mlp_slice --lef build/mlp_slice/views/mlp_slice.lef build/so_drc/engine_s*

.. list-table::
   :header-rows: 1

   * - layout
     - draws
     - windows each
     - union
   * - frozen slice ``mlp_slice.18``
     - 26 (release seed, 2 to 26)
     - 36 of 176
     - 167 of 176 (94.9%)
   * - changed slice ``mlp_slice.18``
     - 26 (the same seeds)
     - 36 of 176, the same windows as the frozen slice seed for seed
     - 167 of 176 (94.9%)
   * - top ``mlp_engine.56``
     - 14 (release seed, 2 to 14)
     - 205 of 1,024
     - 556 of 1,024 (54.3%): 406 of the 484 windows not wholly inside a
       placed slice (83.9%), and 150 of the 540 wholly inside one (27.8%)

The slice's union grew by seed as 36, 66, 87, 98, 110, 118, 128, 135,
138, 144, 147, 151, 153, 154, 158, 160, 160, 160, 162, 163, 163, 164,
165, 165, 166 and 167; the top's as 205, 293, 333, 365, 393, 411, then
453 at seed 8, 490 at seed 10, 503, 523, 539 and 556 at seed 14.

Not covered by any draw:

* In the slice, nine windows of its 16 by 11 (each 9.558 by 9.425 um),
  numbered by column from the west and row from the south: (0, 9),
  (7, 8), (7, 9), (7, 10), (8, 8), (8, 9), (8, 10), (15, 9) and (15, 10).
  All nine lie over the four register-file memories (``fakeregfile_128x64``,
  8.36 by 33.6 um at y 70.08 to 103.68 um, x 0, 67.672, 76.896 and
  144.568 um), whose GDS is empty. The draw took macro windows less often
  than others; it does not leave them out by rule, since later seeds drew
  four of the nine (below).
* In the top, 468 of its 32 by 32 windows (each 9.868 by 9.939 um): 390
  wholly inside a placed slice, whose inside the slice's own draws cover
  (167 of its 176 windows), and 78 across a slice's edge or outside the
  slices. Rows 11 to 13 and 18 to 20, in the spine between the slices,
  were drawn in full; the spine's gaps lie in rows 14 to 17, and which of
  the 78 lie over the top's memories was not worked out.

The run folders and clips lay in build/, which is not committed, and
were lost with that build machine; the figures above were read from
them and from the script's output in that session.

In the next session, on the layouts rebuilt on a fourth new build machine
(the changed slice's DEF and GDS the same bytes as the clean clone's of
7fc9bab), 24 more draws of the changed slice, seeds 27 to 50, four at a
time at three jobs each, all ended "PASS drc 3 of 3 items" in 12 to 16
minutes (stock-rule markers 20,660 to 23,040, not judged). Alone they
cover 170 of the 176 windows; four of them drew four of the nine windows
above: (7, 8) with seed 29, (8, 8) with seed 45, (0, 9) with seed 49 and
(7, 9) with seed 50. With the 26 earlier draws, 50 draws of the changed
slice cover 171 of its 176 windows (97.2%); the five in no draw, (7, 10),
(8, 9), (8, 10), (15, 9) and (15, 10), lie over the register-file
memories. The frozen slice was not drawn with these seeds; its union
stays at 167. These folders (build/so_drc/slice_eco_s27 to s50) are not
committed either.

On a fifth new build machine (728d8de, the layouts rebuilt by ``make
signoff``, above), more DRC-only runs were made beside it and after it,
each a PARTIAL run of that check and not a sign-off, with the same
commands (the top's ``slice_report`` the slice's whole run in
build/signoff-all/mlp_slice). Every run ended "PASS drc 3 of 3 items":

.. list-table::
   :header-rows: 1

   * - layout
     - seeds
     - minutes
     - stock-rule markers, not judged
   * - frozen slice
     - 29, 45, 49, 50, then 51 to 56
     - 15 to 22
     - 21,573 to 22,523
   * - changed slice
     - 52
     - 19
     - 21,837
   * - top
     - 2 to 8
     - 62 to 75, three at a time
     - 158,239 to 160,689

The frozen slice's seeds 29, 45, 49 and 50 drew the four windows that they
drew on the changed slice, (7, 8), (8, 8), (0, 9) and (7, 9), and seed 52
drew (15, 10) on both slices. Of the nine windows that the frozen slice's
26 earlier draws left, five are now drawn, so the frozen slice stands at
172 of its 176 windows in 36 draws; the changed slice, with seed 52, at
172 in 51 draws. The four in no draw of either, (7, 10), (8, 9), (8, 10)
and (15, 9), lie over the register-file memories. The frozen slice's
five new windows were read from its own runs' clips; the two slices'
draws were compared window for window only for seed 52, on which they
agree.

The top's union over the release seed (the top's whole run in
build/signoff-all/mlp_engine) and seeds 2 to 8 grew as 205, 293, 333,
365, 393, 411, 432 and 453, the growth recorded for the same seeds on the
earlier machine: the draws repeat seed for seed on the rebuilt layout.
Eight draws cover 453 of the 1,024 windows, 363 of the 484 not wholly
inside a slice. Seeds 9 to 14 were not run again, so the top's union
stays at the 556 recorded from 14 draws. The slice's seeds 57 and later
were stopped unfinished at the session's end and count for nothing.
These folders (build/so_drc) are not committed.

Failed on the way
-----------------

* The spare stage's first run stopped: the layout database takes FIRM,
  not FIXED, as the placement status that the DEF writes as FIXED.
* The top's first spare layout failed the reach check: port buffers at
  the north and south edges lay up to 145.3 um from the unit regions'
  clusters. Regions of the ports of each edge did not help: the edge's
  ports first took in the supply ports, which reach every cell, and
  without them the port buffers of the north ports still stand mostly at
  the spine, so the clusters went there. The cover region, which puts
  each cluster on the cell farthest from all clusters, brought the
  farthest cell to 64.4 um with eight clusters and to 49.1 um with
  twelve, which the plan now holds.
* The first top layout with spares, before the cover region, was stopped
  in its routed-layout timing change, since its spares were to change.
