Hand-off views and the two-lane check
=====================================

Hand-off views
--------------

``make views`` ran on the final layouts ``mlp_slice.15`` and
``mlp_engine.45`` (flow at fa07ad3, four threads) and wrote both levels'
views in about a minute. The read-back linked each level's netlist to its
abstract and models one corner a session, read its parasitics and both
modes' constraints, and opened each GDS::

    views: mlp_slice GDS read, top cell mlp_slice, 162 cells, 152.928 x 103.703 um
    views: mlp_slice slow read, 1003 signal and 2 supply pins in the LEF, the signal pins in the Liberty too, 119376 instances, parasitics and both modes read, worst setup 17.3 ps
    views: mlp_engine GDS read, top cell mlp_engine, 231 cells, 315.792 x 318.106 um
    views: mlp_engine slow read, 3085 signal and 2 supply pins in the LEF, the signal pins in the Liberty too, 182989 instances, parasitics and both modes read, worst setup -7.6 ps

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - slice, worst setup over both modes
     - +17.3 ps
     - +73.6 ps
     - +98.9 ps
   * - top, worst setup over both modes
     - -7.6 ps
     - +69.6 ps
     - +113.0 ps

The slice's three models are the same, line for line, as those in the
slice's own views folder, from which the top was built and signed off.
Shapes that reach past the edge make the GDS 23 nm taller than the
slice's outline and 46 nm taller than the die. The abstracts' obstructions
are clipped to the outlines. Run a second time on links to the same
layouts in other folders, the rules wrote byte-identical timing models.
``make views-eco`` ran once on the layouts with the saturation change as
they stood while that change was being laid out, which have no run
number yet. Every view was read back, the slice with 119,446 instances
(70 more) and +17.3 ps at the slow corner, +74.3 ps typical and +100.2 ps
fast, and the top with the same figures as above.

``make views`` ran again on ``mlp_slice.15`` and the top's closure layout
``mlp_engine.51`` (49914a7, four threads), from build folders seeded with
both layouts, whose stamps matched, so only the GDS streams were rerun and
they gave the same bytes. Every view was read back::

    views: mlp_engine GDS read, top cell mlp_engine, 234 cells, 315.792 x 318.060 um
    views: mlp_engine slow read, 3085 signal and 2 supply pins in the LEF, the signal pins in the Liberty too, 181552 instances, parasitics and both modes read, worst setup 7.2 ps

.. list-table::
   :header-rows: 1

   * - level
     - slow
     - typical
     - fast
   * - top on ``mlp_engine.51``, worst setup over both modes
     - +7.2 ps
     - +90.0 ps
     - +131.3 ps

The slice's lines and its models are the same as above. The top's GDS
now has the die's size.

The read-back was seen to fail three ways. Its first version counted the
supply pins against the Liberty and failed every corner (``the LEF has
1005 pins and the Liberty 1003``). A copy of the slice's abstract cut at
100,000 characters stopped the session with a LEF parse error, and a
copy of its ``func.sdc`` naming a port that does not exist failed each
corner with ``3 constraints match nothing``.

Two-lane check
--------------

``make lanes`` copies the RTL with the slice's ``LANES`` default changed,
lints both levels against the frozen sources with the same waivers,
elaborates both in the four-state simulator and runs ``small_o`` there.
It runs four lanes first as a control, which must pass every step, then
two. It took about 70 seconds::

    lanes 4: 5 steps, 0 listed misses, 0 faults
    lanes 2: lint/mlp_slice miss, listed: %Warning-WIDTHEXPAND: mlp_slice.sv: Operator ASSIGNDLY expects 128 bits on the Assign RHS, but Assign RHS's VARREF 'store_data' generates 64 bits.
    lanes 2: lint/mlp_engine miss, listed: %Warning-WIDTHEXPAND: ...
    lanes 2: elaborate/mlp_slice pass
    lanes 2: elaborate/mlp_engine pass
    lanes 2: bench/small_o miss, listed: BENCH FAIL cycle 125 small_o: token 0 (D=64 I=64 O=16) beat 0: unknown bits in psum_data
    lanes 2: 5 steps, 3 listed misses, 0 faults

The three misses stand in tests/lanes/pending with their causes. The
slice gives each lane its own store, so two lanes keep two stores and
drive 64 of the 128 drain bits, where the design review's fix keeps four
stores. The epilogue takes its second gate/up pair from lanes 2 and 3,
which do not exist at two lanes, so the second h value of a row group is
unknown, and the unknown reaches every partial sum through the
requantized block. The engine has no lane count of its own, and the
testbench and its reference model the 16-lane engine alone.

With an empty pending list the two-lane run failed on its three steps
(``FAIL, not listed``), and with a row listing the four-lane ``small_o``
it failed on that row (``passes but is listed as a miss``).

Only ``small_o`` ran at two lanes. The lint does not flag the epilogue's
reads of lanes 2 and 3, which the bench shows.
