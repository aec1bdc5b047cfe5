Own checks on the final netlists
================================

The project's own checks ran at 750fce0 on the final layouts of
mlp_slice.13 and mlp_engine.25.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, slice
     - pass in 28 s, registers free, scan held off
   * - equivalence, top
     - pass in 22 s, slices compared at their pins; the reference holds an
       unknown (a read past the end of the collector's queue), so any
       netlist value passes there
   * - scan shift, slice
     - pass, 4 chains
   * - scan shift, top with the slice's netlist inside
     - pass, 20 chains
   * - four-state reset
     - pass, 1,408 cycles, no unknown control output

Each of the three was seen to fail on its planted fault (``make
fault-checks``): a changed gate, a flop left out of chain 0, and
``reg_ack`` reset to an unknown.

Weak: the top's equivalence claim is weaker where the reference holds an
unknown, the scan simulation has no delays, and the reset check runs on
the RTL with one seed.
