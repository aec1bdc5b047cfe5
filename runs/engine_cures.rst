Top routed with the router's cures
==================================

The top had been routed with the layout tool's cures of nets that
neighbours throw switched off before its detailed route, and the setting
was kept in the database, so the timing change on the routed layout ran
without them too. Those cures are the only protection that the flow
gives the M7 trunks over the slices and the slices' inputs against
crosstalk, since the sign-off's timing has no coupling term. The switch
was taken out at 1c26551, and the top was laid out again from the same
slice (``mlp_slice.18``) and the same netlist.

Route stage
-----------

Floorplan to clock tree gave the figures of ``mlp_engine.52`` and
``.53``, since the switch acted only from the top's detailed route on. The route stage (``mlp_engine.57``)
closed its detailed route with no violation and the same 81,556 cells as
``mlp_engine.54``. Its hold repair on the global routes warned::

    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. 1036 pin(s) have such: input945/A has 266.797. A stronger driver or a buffer cures it.

Timing change on the routed layout
----------------------------------

With the cures on, the stage's design repair on the extracted wires
wanted sharper edges on the nets into and over the slices, and the
stage stopped::

    [INFO RSZ-9972] Found 1540 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6973 buffers in 3401 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. 452 pin(s) have such: scan_link15/A has 159.350. A stronger driver or a buffer cures it.
    [INFO GRT-0752] Incremental routing of 15808 nets left an overflow of 127685. Rerouting them with the nets around the congestion, in up to 50 passes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

No rows stand over the slices, so every buffer went into the spine's
rows at the slices' edges, and the worst gcells (664% of their tracks)
lay at the north channel between slices 0 and 1. Three probes ran in a
scratch folder at four threads:

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - the stage's incremental global route opened and closed with no
       change, cures on
     - nothing rerouted, no overflow
   * - cures off for the stage's repairs alone, on again for its detailed
       route
     - 1,186 nets rerouted with 380 tracks of overflow, which the global
       route cleared; setup +7.8 ps, hold +6.0 ps, no router violation
   * - design repair with the cures on at the route stage's global
       route, before any detailed wire
     - no buffer inserted in 19 minutes, 1,049 pins still over; stopped

The second setting went into the flow at bca31fa: the repair hook of
that stage turns the cures off for its repairs and on again before its
detailed route. Every other stage, and both detailed routes, run with
the cures on. The stage at eight threads gave the probe's figures.

.. list-table::
   :header-rows: 1

   * - run
     - setup, func, slow (ps)
     - hold, func, fast (ps)
     - cells
     - router violations
   * - ``mlp_engine.54`` route, cures off
     - -29.5
     - -5.3
     - 81,556
     - 0
   * - ``mlp_engine.57`` route, cures on
     - -28.4
     - -5.6
     - 81,556
     - 0
   * - ``mlp_engine.55`` timing change, cures off
     - +14.5
     - +10.2
     - 85,095
     - 0
   * - ``mlp_engine.58`` timing change, cures off in its repairs
     - +7.8
     - +6.0
     - 85,303
     - 0

The final stage ``mlp_engine.59`` has the figures of ``.58`` and one
gcell edge over at its global route, as ``mlp_engine.56`` had.

A probe on the final layout, with the cures on and the extracted wires,
had the design repair name what it would cure, and was not saved::

    [INFO RSZ-9972] Found 1692 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 7077 buffers in 3518 nets.

Not done: those 1,692 nets keep edges slower than the cures' 71.3 ps,
and crosstalk on them, or on any net of the top, was not analysed, since
no timing run here has a coupling term.

Sign-off
--------

The whole runs of ``mlp_engine.59`` with ``--record`` (build/signoff-all,
at bca31fa) wrote runs/signoff.csv. The runs against those figures at
7416a2f (build/so_full/engine_cmp and engine_eco_cmp, 71 and 85
minutes beside CI and other runs) gave::

    OPEN  size         1 of 2 items passed, 90 s
            fail cells: 46449 cells (at most 45000), buffers and ties aside; 30000 planned
    PASS  slack        42 of 42 items passed, 939 s
    PASS  power        3 of 3 items passed, 1136 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 4056 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mlp_engine (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN mlp_engine_eco (not signed off): 29 passed; open: size, frozen; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``mlp_engine.56``, cures off
     - ``mlp_engine.59``
   * - setup, sign-off
     - +4.3 ps
     - +10.3 ps
   * - hold, sign-off
     - +10.5 ps
     - +10.2 ps
   * - flat timing, setup and hold
     - +6.5 ps and +8.6 ps
     - +6.4 ps and +8.6 ps
   * - boundary paths, flat setup
     - +15.4 ps and more
     - +7.3 ps and more
   * - power
     - 567.5 mW
     - 567.3 mW
   * - static drop, VDD
     - 1.78%
     - 1.78%

Two design-rule draws with seeds 2 and 3 (DRC-only runs, 66 minutes
each at four jobs, build/so_drc/engine59_s2 and s3) passed, each with
"PASS drc 3 of 3 items". With the whole run's draw they cover 338 of the
top's 1,024 windows (205, then 296, then 338), 298 of the 484 that are
not wholly inside a slice. The earlier draws on ``mlp_engine.56`` do not
count for this layout.

The size item is the planned cell count of the locked limits, which the
top misses whatever its routing (signoff/pending). The frozen item of
the changed top is the sign-off tool's stop on a start DEF that equals
the final DEF byte for byte (signoff/pending, 'tool:').
