007: delay-cell hold repair, pin-access padding and a full detailed route
========================================================================

Run 005 spent 30 minutes on its first detailed-route iteration and left 23,614 violations, most of them M2 end-of-line
and spacing markers at cell pins in the packed middle of the core. Two causes were addressed before the tree was built
again from the floorplan.

Hold repair after the tree had inserted 9,732 BUFx2 for 8,630 endpoints, nearly all of them the scan-in pins of
neighbouring scan flops. The flow now lets hold repair use the kit's HB delay cells (the platform's ``*xp*`` don't-use
pattern bars them) and repairs to a 10 ps margin over the specification's uncertainty, in place of 20 ps. Legalisation
pads every cell by one site on each side, and the global route leaves more of M2 and M3 to the detailed router (layer
adjustments of 0.55 on M2 and 0.40 on M3, 0.25 above).

.. code-block:: text

   [INFO RSZ-0046] Found 1865 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1760 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004/005
     - run 007
   * - hold cells after the tree
     - 9,732 BUFx2
     - 1,760 HB4xp67
   * - hold buffers added at global route
     - 420
     - 257
   * - cells legalised after the tree's hold repair (DPL's count)
     - 87,196
     - 79,222
   * - global-route usage, total / M2
     - 15.6% / 31.7%
     - 18.0% / 42.1% of the reduced M2 capacity
   * - global-route overflow
     - 0
     - 0
   * - setup WNS / hold WNS, global-route parasitics
     - not measured
     - +12.5 ps (SS) / +10.0 ps (FF)
   * - first detailed-route iteration
     - 23,614 violations, 30 min on 8 threads
     - 20,807 violations, 18 min on 12 threads
   * - second iteration
     - stopped at 17,747 (30%)
     - 3,741

The worst setup path at global route crosses from clk_seq to clk_syn, from ``u_cmd_intake/command[21]`` to
``u_dispatch/start_phase[12]``, with the launching clk_seq flop 80 ps later than the capturing clk_syn flop.

Detailed routing then cleared M2 and M3 within four iterations but stalled at about 1,600 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20807.
   [INFO DRT-0199]   Number of violations = 3741.
   [INFO DRT-0199]   Number of violations = 2871.
   [INFO DRT-0199]   Number of violations = 1787.
   ...
   [INFO DRT-0199]   Number of violations = 1551.
   ...
   [INFO DRT-0199]   Number of violations = 1991.

The run was stopped in its 20th iteration, once the cause was found, so it left no routed database and no timing
after detailed routing.

Every remaining marker lay on the west edge of one of the four coefficient memories (fakeram7_128x64): M5 end-of-line
keep-outs (696), M4 shorts (173), M4 rect-only shapes (176) and V4 cut shorts. The memories' pins are M4 squares at
multiples of 48 nm from the macro's origin. The sine and envelope memories sit at y = 38.88 um, a multiple of the
48 nm M4 track step, so their pins are on the tracks and the router reaches them along M4. The coefficient memories
sat against the north edge at y = 59.40 um, which puts every pin half a track off. The router can then reach a pin only
by a via straight up from it, and at this memory's 144 nm pin pitch the M5 landings collide. A wider pin channel
cannot help, since the conflict is at the pins themselves.

The floorplan script now moves a memory down by rows until its pins are on the M4 tracks (y = 58.32 um for the
coefficient memories), and the floorplan check fails a memory whose pins are off the tracks. Run 008 starts from the
floorplan with that change.
