Top cell count against its bound
================================

The sign-off's size check counts the top's own cells at synthesis,
buffers and ties aside, against 45,000 (1.5 times the planned 30,000).
On ``mlp_engine.59`` it reads 46,449, 1,449 over. The RTL is frozen, so
three syntheses of it were tried, each against one cause of the count.
They ran at dabfa84 on the frozen RTL with the top's functional
constraints, on one thread. The second and third ran with one rule taken out of a
scratch copy of the synthesis script, which is not kept, and their
netlists were not laid out.

Where the cells are
-------------------

In synthesis's report of that netlist, 14,971 cells are registers
(7,204 of them in the partial-sum collector, 14,941 of the smallest
flip-flop, DFFHQNx1) and 12,832 are the smallest LVT inverter (INVx1).
The flip-flops that have a scan twin give only an inverted output, so a
register that is read gets an inverter unless it holds the complement
of its RTL value.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - synthesis
     - aimed at
     - cells
     - buffers and ties
     - cells without them
     - registers
     - smallest inverters
   * - the script as committed, medium effort
     - (the layout's netlist)
     - 46,662
     - 196
     - 46,466
     - 14,971
     - 12,832
   * - high effort
     - logic depth and sharing
     - 46,606
     - 263
     - 46,343
     - 14,971
     - 12,993
   * - register polarity left free
     - the inverters behind the flops
     - 46,662
     - 196
     - 46,466
     - 14,971
     - 12,832
   * - registers free to be merged, polarity kept
     - registers equal to others
     - 45,452
     - 189
     - 45,263
     - 14,417
     - 12,355

The figures are synthesis's own cell report. Without buffers and ties
it gives 46,466 for the layout's netlist, where the sign-off's size
check reads 46,449, so the two counts differ by 17 cells.

With polarity left free the netlist came out byte for byte the same,
because the rule that keeps each register one for one with the RTL also
keeps its value. With registers free to be merged, 554 registers went
into others that hold the same value: 264 bits of the activation
broadcast's data, 256 of the activation buffer's write data, 14 memory
read address bits, 16 of the collector's slot selects and the twins of
the port readies and valids. The RTL registers these copies apart for
their loads, such as the two halves of the die or the spine and the
slice pins. That left 45,263 cells
without buffers and ties, still about 263 over, and the merged registers
would no longer match the RTL one for one in the sign-off's
register-level check.

Result
------

The bound is missed by all three attempts, by about 263 cells at the least.
The miss stands in signoff/pending with the figure of the layout's
netlist, and the top is not signed off. Work goes on from
``mlp_engine.59``.
