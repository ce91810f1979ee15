013: gates at their registers, one make signoff
================================================

Run 013 built the block by one ``make signoff`` in a fresh clone at commit 5e2c1cd, with an empty build folder and
the flow's pinned thread counts. Against run 012 it changes one thing in the design: the clock trunk places each
regional gate at the middle of the span of its registers, and the spine taps halfway between their gates, where
before each gate stood at its region's centre. It took 72 minutes and 34 seconds of wall time and ended SIGNOFF FAIL
on slew, which the ECO had made worse, on the committed views (still run 010's) and on the recorded figures.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 3
     - 80,964 cells and 12 SRAMs
   * - floorplan and placement
     - 5
     -
   * - clock tree
     - 3
     - 1,642 hold cells (1,795 in run 012)
   * - global route with the clock balance
     - 5
     - 211 hold cells; no setup violation
   * - detailed route, 12 threads
     - 19
     - 18,544, 1,814, 977, 20, 2, 2 and 0 violations
   * - ECO
     - 15
     - 8 delay cells and one slew buffer; routed clean (131, 31, 31, 0)
   * - final database, GDS, views, sign-off and the project's checks
     - 23
     -

Gate positions
--------------

The trunk's log gives each gate's new place against its region's centre:

.. code-block:: text

   clock_trunk: channel_0 gate at x = 128.54 um, registers from 51.88 to 205.19 um, region centre 45.98 um
   clock_trunk: channel_1 gate at x = 145.64 um, registers from 95.19 to 196.08 um, region centre 135.78 um
   clock_trunk: shared gate at x = 211.40 um, registers from 177.22 to 245.58 um, region centre 205.17 um
   clock_trunk: channel_2 gate at x = 262.75 um, registers from 206.05 to 319.45 um, region centre 274.56 um
   clock_trunk: channel_3 gate at x = 297.26 um, registers from 206.22 to 388.30 um, region centre 364.36 um

Channels 0 and 3 moved 83 um and 67 um towards the middle. In run 010 the clock tree stage had moved these two gates
to about the same places (75 um and 68 um), but after the tree builder had planned their trees from the region
centres. On the global route the balance's first reading of the bare trees fell by 21 to 33 ps a branch:

.. list-table::
   :header-rows: 1

   * - mean arrival at round 0 of the balance (ps)
     - run 011
     - run 012
     - run 013
   * - channel 0 gate
     - 331.8
     - 337.0
     - 302.6
   * - channel 3 gate, the latest branch
     - 334.9
     - 345.3
     - 312.4

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 352.0 / 335.2
     - 320.2 / 305.0
   * - clk_seq insertion at SS, derated / underated (ps)
     - 319.5 / 304.3
     - 281.4 / 268.0
   * - clk_syn skew at SS / FF (ps)
     - 62.7 / 65.3
     - 51.3 / 49.4
   * - clk_syn to clk_seq skew at crossing flops, SS / FF (ps)
     - 17.6 / 64.3
     - 34.7 / 29.0
   * - setup WNS, func SS / TT / FF (ps)
     - +39.4 / +270.1 / +317.6
     - +48.0 / +278.9 / +325.1
   * - hold WNS, func SS / TT / FF (ps)
     - +7.4 / +6.6 / +2.9
     - +9.9 / +10.2 / +3.5
   * - worst slew at SS (ns, limit 0.32)
     - within the limit
     - 0.362, 56 pins over
   * - DRC judged markers; IR drop
     - 0; 0.73%
     - 0; 0.73%
   * - idle against full load
     - 12.16%
     - 12.12%

``make clock-report`` passed at SS and FF, and every other project check passed with its self-test: scan shift on
all 16 chains, four-state, block figures, power windows and the views check at SS, FF and TT.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  electrical   9 of 13 items passed, 185 s
           fail slew/func/SS: 56 pins over; worst channel_slot[0].u_channel/u_phase_acc/_358_/A 0.3621 ns (at most 0.32), channel_slot[0].u_channel/u_phase_acc/_355_/A 0.362 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 186 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.048038, recorded as 0.027875 (within 0.02)
   SIGNOFF FAIL pms (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

- **Slew.** The ECO's first session found one net within 5% of the slew limit, 304.2 ps on a net of channel 0's
  phase accumulator: 65 loads over an area of 18.7 by 10.0 um, driven by a BUFx6f. The slew edit put a BUFx4f at
  the driver for all 65 loads, a weaker cell than the one it was meant to relieve, and their slew rose to 362 ps.
  Commit e4131f3 makes the slew edit a BUFx12f.
- **Record.** The setup slack moved 20.2 ps from the figure recorded in run 010, over the check's 20 ps window; the
  recorded figures are renewed only with a block that signs off.
- **Rebuilt.** The committed views are run 010's, as in runs 011 and 012.

Second invocation with the slew fix
-----------------------------------

A second ``make signoff`` in the same build folder at commit e4131f3 redid the ECO, the final database, the views
and the sign-off (38 minutes); the stages before the ECO kept their results from 5e2c1cd. The ECO listed the same
eight hold edits and the same slew net, now given a BUFx12f, and the routed block timed at setup +48.0 ps and hold
+3.5 ps. The sign-off ended:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  drc          3 of 3 items passed, 602 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.048038, recorded as 0.027875 (within 0.02)
   SIGNOFF FAIL pms (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every project check passed again with its self-test (clk_syn insertion 320.2 ps, skew 51.3 ps, idle share 12.12%).
What is left open is what a block that signs off settles: its views committed (``make handoff``) and its figures
recorded (``SIGNOFF_ARGS=--record``). This build took two invocations at two commits, so it is not the one
``make signoff`` at one commit that closure asks for, and its views were not committed.
