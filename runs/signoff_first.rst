First sign-off checks
=====================

The sign-off command was run on the function checks and, early, on each
level's placed layout. No whole run has been made yet.

Function
--------

The bench check ran the eleven testbench runs of the engine at 0889acc
and the slice's runs, through the engine, at f562d41 with the top's
memory models named. Both pass::

    PASS  design       14 of 14 items passed, 31 s
    PASS  bench        14 of 14 items passed, 111 s
    figures: bench_shard_cycles=21504

The mutants check at 0889acc missed its bar::

    FAIL  mutants      1 of 2 items passed, 1109 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Eight of the thirty drawn mutants survived, and three of the twenty in
control logic, which passes. Five survivors sit in the leading-zero and
sticky logic of the lanes' and stores' FP32 adders and in the epilogue's
carry-save tree, which random values seldom reach; two in the reset
sequencing, where the testbench did not yet check the exact opening edge;
one in the h buffer's end of token; and one is an h-bank address bit
stuck at 1, which aliases chunks that are always read before they could
be overwritten. The testbench has since gained hand-built tokens for the
rounding edges, short resets and high row groups; no mutant run has judged
them yet, so the item stays in signoff/pending.

Early runs
----------

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - verdict
     - timed endpoints
   * - mlp_slice
     - placed DEF of the first outline
     - lock, placement, exceptions, constrained and sdc pass
     - 46,976
   * - mlp_engine
     - placed DEF of mlp_engine.22
     - lock, placement, exceptions, constrained and sdc pass
     - 70,991

The engine's first early run failed the sdc check on scan ports whose
functional delays were 0::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more: [0, 0] ns as written at SS (max above 0)

The scan ports now keep 300 ps in both modes. The early run notes that
``rst_n`` is timed by its ``set_max_delay`` alone, which is its written
exception.

Not run
-------

Coverage, gate-level simulation, equivalence, crossings, the layout,
timing, power, drop and deck checks of the command, and the levels check.
