020: the block with its channels in their regions, routed
=========================================================

Run 020 is one ``make signoff`` at 328c372 from an empty build folder in a fresh clone: the fixed pin plan, the
channels in their own placement regions and the clock trunk and trees in SLVT (runs/019). It took 101 minutes of
wall time, against 79 for run 018, and ended SIGNOFF FAIL on shift-mode hold, on the committed views and on the
recorded figures. Every layout check passed, and the project's checks passed except the views check.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 3
     - 80,964 cells and 12 SRAMs, the same cells as at 2371be9
   * - floorplan and placement
     - 6
     - the same ``3_place.odb`` as the 4-thread variant of runs/019
   * - clock tree
     - 2.5
     - clk_syn insertion 297.4 ps at SS with the derate on the placement estimate
   * - global route with the clock balance
     - 5.5
     - gated branch means 270.9 to 275.6 ps (release 1.2: 300.7 to 317.7)
   * - detailed route, 12 threads
     - 20
     - 17,259, 1,692, 883, 25, 4, 1, 1 and 0 violations
   * - ECO
     - 31
     - 2 delay cells; three attempts, see below
   * - final database, GDS, views, sign-off and the project's checks
     - 33
     -

The ECO
-------

The ECO found two hold endpoints short of its 3 ps margin (0.9 and 0.3 ps) and no slew edit. Its detailed route
stopped twice with DRT-1231, on pins that it had not been asked to touch, and the flow's retry ran it again each time
with that cell's nets cleared as well:

.. code-block:: text

   flow: the ECO's detailed route stopped at u_cmd_intake/credits\[3\]$_SDFF_PP1_/SE (DRT-1231); the ECO runs again with its cell's nets cleared
   flow: the ECO's detailed route stopped at channel_slot\[3\].u_channel/u_envelope/address\[8\]$_DFF_P_/SI (DRT-1231); the ECO runs again with its cell's nets cleared

The third attempt cleared eight nets on those two cells beside the edits and routed clean (111, 57, 54 and 0
violations). This is the first full build that used the retry.

Figures
-------

From the sign-off's report and the project's checks on run 020's build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 018)
     - run 020
   * - setup WNS, func SS / TT / FF (ps)
     - +38.5 / +280.4 / +328.6
     - +75.8 / +304.4 / +347.4
   * - hold WNS, func FF / SS (ps)
     - +2.8 / +3.7
     - +3.2 / +12.7
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 328.5 / 312.9
     - 287.4 / 273.7
   * - skew within clk_syn, derated, SS / FF (ps, limit 80)
     - 68.4 / 67.3
     - 36.7 / 45.2
   * - skew between clk_syn and clk_seq at crossing flops, derated, SS / FF (ps)
     - 34.3 / 29.3
     - 22.6 / 38.8
   * - idle against full-load standard-cell power (limit 15%)
     - 12.10%
     - 13.07%
   * - cells / cell area (um2)
     - 79,294 / 10,837
     - 79,052 / 10,831
   * - routed wire length (um)
     - 387,860
     - 452,445
   * - DRC markers judged / in the stock classes
     - 0 / 43,617
     - 0 / 41,545
   * - static IR drop
     - 0.73%
     - 0.73%
   * - SLVT share of cells (limit 35%)
     - 0%
     - 0.8%, all clock cells

The worst setup path at SS is now the clk_syn reset's fan-out (``u_reset_ctrl/syn_reset`` to
``u_registers/shadow_bias[47]``, +75.8 ps); the register read mux is no longer among the worst. Hold at FF is thinnest
into channel 3's coefficient memory (+3.2 ps), and from clk_seq to clk_syn it is +10.9 ps. The idle share rose by a
point: clock power went from 2.31 to 2.97 mW at full load, because each regional tree now spans its whole region, the
tree builder added dummy loads, and the SLVT clock cells leak more. The platform also puts the fill and decap cells of
every loaded threshold voltage in its fill list, so 1,195 of the fill and decap cells are SLVT. They are left out of
the SLVT share and add leakage.

What failed, and the fixes
--------------------------

- **Shift-mode hold**, 3 endpoints at every corner, worst -22.9 ps at SS: ``rst_seq_n`` to
  ``u_reset_ctrl/u_reset_sync_seq/meta``. With the resets beside the clock pins their wires to the synchronisers' first
  stages are short, and the shift SDC gave the reset ports only a zero input delay. The functional SDC already treats
  them as asynchronous inputs (a bound and no hold), and the shift SDC now does the same (17b6c79). The SDC is read
  only by the sign-off, so the layout is unchanged; ``signoff run --only sdc,constrained,exceptions,slack`` on run
  020's build then passed.
- **Views check**, 9, 35 and 15 arcs at SS, FF and TT: the views put some flux outputs up to 6.2 ps (SS) and 7.8 ps
  (FF) earlier than the block, over the check's 1 ps or 1%. ``flux_valid[0]``'s output buffer stands 44 um of wire
  from its pin, and ``write_timing_model`` puts a net's whole capacitance at its driver, so its tables miss the delay
  that the wire's resistance adds into the chip's load. ``flow/scripts/views.tcl`` now corrects each late and early
  clock-to-output table by the block's own arrival at the SDC's 10 fF load, in proportion to the load beyond the pin's
  capacitance (0a834f2). The views of run 020 written that way pass the check at all three corners, with the largest
  difference -0.001 ps; the LEF is unchanged.
- **Rebuilt and record**: the committed views and figures were release 1.2's. Run 020's corrected views are committed,
  and ``signoff run --record`` on its build with the new shift SDC failed only on ``rebuilt`` (6a35629).

Clock skew on the worst paths
-----------------------------

Release 1.2's worst setup path (``u_ring_bridge/copy_address[9]`` to ``answer_data[2]``, +38.5 ps at SS) lost 52.6 ps
to skew in ``make worst-paths``, whose skew column leaves out the clock reconvergence pessimism removal. On run 018's
database both registers hang on channel 2's ungated branch: the launch on the west half of its tree
(``clkbuf_1_0__f``, 287.9 ps, 21.8 ps of wire to its latest leaf buffer) and the capture on the east half
(``clkbuf_1_1__f``, 235.3 ps, which clocks all 64 ``answer_data`` registers). Of the 52.6 ps, 26.4 ps is derate on the
shared part of the tree, which the removal gives back, 7.5 ps is derate on the separate parts and 18.7 ps is the real
difference between the halves, so the path lost 26.2 ps. A timing model with one BUFx2 ahead of the east half, as a
derate on that buffer, raised the path to +57.9 ps and the design's worst setup to +56.0 ps, with hold at FF
unchanged or better; a stronger west driver gained at most 1.3 ps. The worst clk_seq to clk_syn path (+84.0 ps) lost
31.3 ps, of which 26.4 ps is the 5% derate on two trees that share no cell, and delaying its capture by 10 ps would
bring hold at FF on ``command[58]`` to ``start_phase[2]`` from +7.7 to +2.0 ps, so it was left alone.

In run 020 the placement moved those registers, the setup margin rose to +75.8 ps and the worst clk_seq to clk_syn
path to +102.2 ps, so no capture was skewed on purpose. The pad stays an option for a later release: the balance strips every
``*_pad_*`` buffer on each run, so it would have to be added by the balance script itself.

Not checked
-----------

The trunk's layers were left to the router, which laid the last 27.8 um of the east spine arm on M4. Crosstalk on the
trunk was not analysed.
