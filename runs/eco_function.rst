Saturation change: function checks
===================================

The saturation change (section Saturating partial sums of the
specification) runs on a patched copy of the frozen sources. The store
patch ``eco/psum_saturate.patch`` and the test patch
``eco/saturate_tests.patch`` are applied in that order by ``make
eco-sources``, and the copy is checked through ``signoff/mlp_slice_eco.toml``
and ``signoff/mlp_engine_eco.toml``, whose design files point into it. The
store patch was kept as it was, because no test showed it wrong.

Sign-off function checks
------------------------

Both levels ran with ``--only lock,design,bench,mutants,coverage -j 3``
(folders ``build/so_ecofn/slice`` and ``build/so_ecofn/engine``). Each
ended SIGNOFF PARTIAL with every check run passing.

.. list-table::
   :header-rows: 1

   * - figure
     - mlp_slice_eco
     - mlp_engine_eco
   * - bench
     - 12 runs of the engine testbench at ``u_slice0`` pass, with the five
       runs of the slice's own bench as the extra bench
     - 12 runs pass
   * - ``bench_shard_cycles``
     - 21,504
     - 21,504
   * - line coverage
     - 99.8% (535 of 536)
     - 99.9% (1,196 of 1,197)
   * - branch coverage
     - 99.6% (266 of 267)
     - 99.8% (526 of 527)
   * - mutants, all modules
     - 30 of 30 caught, 2 proved equivalent
     - 28 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught
     - 20 of 20 caught

The line and branch left out at both levels is the ``default`` item of
the sigmoid table's case, as in the frozen runs. The survivors lie outside
the change: at the slice, the lost reset of ``adder_valid`` in lane 2; at
the top, address bit 3 of h bank 1 stuck at 1 and the test enable of a
requantizer slot gate stuck at 1.

One mutant of the draw lies in the changed logic, bit 4 of ``new_sum``
stuck at 0 in the store's infinity test, and it was proved equivalent. The
adder gives NaN only as 0x7FC00000, so with an exponent field of 0xFF only
bit 22 of the fraction can be 1. A second draw of the slice's mutants
(``--seed 2``, folder ``build/so_ecofn/slice_seed2``) caught 28 of 30 (one
more proved equivalent) and 16 of 20 in control logic, which meets both
bars. None of its mutants lies in the changed logic. Its six survivors lie
in the lanes' pair adder, the trailing-zero count of the accumulating
adder and the epilogue's product tree, which the change leaves alone.

Changed logic
-------------

Because the draws hold few mutants of the two changed lines, five faults
were planted in a copy of the patched store, and the engine's
``saturate`` run (Verilator) was run on each.

.. list-table::
   :header-rows: 1

   * - planted fault
     - first failure
   * - NaN saturates too (exponent test alone)
     - token 4 output 0: got 7f7fffff, expected 7fc00000
   * - sign lost (always 0x7F7FFFFF)
     - token 1 output 0: got 7f7fffff, expected ff7fffff
   * - wrong limit (0x7F7FFFFE)
     - token 0 output 0: got 7f7ffffe, expected 7f7fffff
   * - only the low half of the word saturates
     - token 0 output 17: got 7f800000, expected 7f7fffff
   * - exponent field 0xFE saturates too
     - token 3 output 1: got ff7fffff, expected ff3fffff

Each planted fault fails the run on its first wrong sum.

Frozen store
------------

``make eco-test`` runs the model's self-tests with ``--saturate``, the
``saturate`` runs on the patched copy and the workload at the engine's pins
(``FIGURE shard_cycles 21504``), and then each saturation case alone on a
copy with the test patch but the frozen store. Every case but ``nan`` must
fail there on a wrong sum, and did:

.. code-block:: text

   saturate,saturate_case=overflow_positive FAIL  psum_data 7f800000..., expected 7f7fffff...
   saturate,saturate_case=overflow_negative FAIL  psum_data ff800000..., expected ff7fffff...
   saturate,saturate_case=infinite_product FAIL  psum_data ff800000ff8000007fc00000ff800000, expected ff7fffffff7fffff7f7fffffff7fffff
   saturate,saturate_case=saturated_then_opposite FAIL  psum_data ff800000..., expected ff3fffff...
   (engine) overflow_positive: got 7f800000, expected 7f7fffff
   (engine) overflow_negative: got ff800000, expected ff7fffff
   (engine) infinite_product: got 7f800000, expected 7f7fffff
   (engine) saturated_then_opposite: got 7f800000, expected 00000000
   eco-test: every case but nan fails on the frozen store

The ``nan`` case gives NaN under both rules and cannot fail on the frozen
store. The planted fault that saturates NaN shows that it catches a store
that does.

The model's saturating self-tests were seen to fail once on a model whose
switch does nothing: ``test_mxarith.py --saturate`` gave 1,036 failures of
34,654 checks, and the saturation token of ``test_engine.py`` gave 14
infinite outputs.

Frozen design
-------------

``make test-model`` passes with the same output as before the model's
switch (31,594 checks in ``test_mxarith.py``). ``signoff run
signoff/mlp_slice.toml --only lock,design,bench -j 3`` (folder
``build/so_ecofn/frozen``) passed lock, design and all 14 bench items, with
``bench_shard_cycles`` 21,504.

Not run
-------

Gate-level simulation, equivalence and every layout check of the change
were not run here; the change's layout and its ``[files]`` are still to
come, so these configurations point at the frozen netlists and layouts.
The frozen engine configuration was not rerun, and the slice's own unit
benches (``tb/units``) were not extended to the saturating rule.
