First synthesis of both levels
==============================

The first synthesis of each level ran on the RTL as it stood in the work
tree on top of a36f19f, at the slow corner with the functional
constraints, the LVT and SLVT cells, and the flops that have a scan
twin. The slice was built alone and the top with the slice as a black
box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - macro area (um2)
     - SLVT cells
     - slack by the estimate
   * - ``mlp_slice``
     - 61,477
     - 11,302
     - 8,613
     - 1,101
     - 9.2%
     - met, 6 ps to spare
   * - ``mlp_engine``
     - 26,855
     - 9,181
     - 4,330
     - 9,097
     - 1.6%
     - met, 1 ps to spare

Both levels came in under the planned sizes (70,000 and 30,000 cells), so
the slice keeps four lanes. The cell area of the slice, 8,613 um2 before
the scan swap and 9,437 um2 after it, gives the outline at 66%
utilization: (9,437 + 1,124) / 0.66 = 16,002 um2, which over the fixed
width of 139.968 um rounds up to 114.48 um, a multiple of 2.16 um (424
rows). That is 4.5 um taller than the first estimate of 109.89 um and
makes the die 304.56 um high.

A later RTL revision of the slice gave 59,949 cells with the same
outline, since the height step absorbs the difference.

Not checked here: equivalence of the netlists with the RTL, and the
effect of scan and repair on the cell count, which the placement records
give.
