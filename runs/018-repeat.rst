018: the same block again, and SIGNOFF PASS in one invocation
=============================================================

Run 018 built the block by one ``make signoff`` in a fresh clone at commit 2e34c2a, which holds run 017's views and
recorded figures, with an empty build folder and the flow's pinned thread counts. Its stage inputs are those of run
017. It took 79 minutes and 25 seconds of wall time, and the sign-off ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pms: 30 passed; not applicable: frozen, antenna, levels, faults

What repeated
-------------

Every stage's database equals run 017's byte for byte, from global placement through detailed routing, the ECO and
the final database:

.. list-table::
   :header-rows: 1

   * - database
     - against run 017
   * - ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``
     - identical
   * - ``5_2_route.odb`` (the same tracks, 30612 vertical and 52540 horizontal wires, and 0 violations after seven
       iterations)
     - identical
   * - ECO edit list (9 hold, 1 slew), ``5_2_eco_in.odb``, ``5_3_fillcell.odb``, ``5_route.odb``
     - identical
   * - ``6_final.odb``
     - identical
   * - ``pms.lef``, ``pms_SS.lib``, ``pms_TT.lib``, ``pms_FF.lib``, ``pms.v``
     - identical, and equal to the committed views
   * - ``pms.gds``
     - the same geometry (KLayout's layout comparison); 1,068 bytes differ, the cells' creation dates
   * - ``pms_*.spef``
     - the same apart from the date line

Every project check on the routed block passed with its self-test (scan shift, four-state, clock report, block
figures, power windows, views check). The figures are therefore run 017's (runs/017), and ``runs/signoff.csv``,
recorded on run 017's build, holds them. A run of ``signoff run --record`` on run 018's build
wrote the file again unchanged.

Release
-------

``signoff run signoff/pms.toml --release`` on run 018's build at 2e34c2a (6 cores) ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pms: 30 passed; not applicable: frozen, antenna, levels, faults

This block is release 1.2. The views' checksums are in the release notes.

Run 018 did not need the ECO's retry, so a DRT-1231 stop has been mended in a full build only on run 016's database,
in the side run of runs/017.
