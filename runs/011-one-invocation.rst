011: one make signoff from an empty build folder
================================================

Run 011 built the block by one ``make signoff`` in a fresh clone at commit bc8495c, with an empty build folder and
the flow's pinned thread counts (8, and 12 for detailed routing). It finished in 87 minutes and 40 seconds of wall
time and ended SIGNOFF FAIL: hold missed after the ECO, and the committed views no longer matched the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 4
     - 80,964 cells and 12 SRAMs
   * - floorplan and placement
     - 8
     -
   * - clock tree
     - 3
     - 1,795 hold cells
   * - global route with the clock balance
     - 6
     - 182 hold cells; no setup violation
   * - detailed route, 12 threads
     - 23
     - 18,336, 1,824, 891, 15, 2, 2 and 0 violations
   * - ECO
     - 17
     - 10 delay cells and one slew buffer; routed clean (87, 42, 39, 4, 4, 0)
   * - final database, GDS, views and sign-off with the project's checks
     - 27
     -

The clock balance on the global route did not settle on channel 1's gate: the gate was 13.3 ps under the target, a
pad there added 27 ps, and rounds 1 to 4 padded and unpadded it in turn. The last round took the pad out, so the
branch ended short of its target, which the balance prefers, and the clock figures passed:

.. code-block:: text

   clock_balance: round 3 channel_slot1_u_gate_u_icg         mean  321.0 ps, 0 pads
   clock_balance: round 4 channel_slot1_u_gate_u_icg         mean  348.2 ps, 1 pads

The ECO's first session read, on the routed wires, setup WNS +31.1 ps and hold WNS -0.5 ps, and listed ten hold
edits. After the ECO the routed block timed at hold WNS -4.6 ps, and the sign-off ended:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  slack        32 of 36 items passed, 184 s
           fail hold/func/SS: -5e-05 ns (at least 0), scan_in[5] to channel_slot[0].u_channel/u_sine/u_interpolate/partial_sum[15]$_DFF_P_/SI; 1 of 17323 endpoints miss, by 5e-05 ns in all
           fail hold/func/FF: -0.004602 ns (at least 0), channel_slot[1].u_channel/u_table_access/write_data[49]$_DFFE_PP_/QN to channel_slot[1].u_channel/u_sram_coef/u_macro/wd_in[49]; 2 of 17323 endpoints miss, by 0.006616 ns in all
   SIGNOFF FAIL pms (not signed off): 28 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults

Both hold misses were traced on the run's own databases (the ECO's input database and its SPEF, timed again with
the SDC read at two points):

- **Port budgets set before the wires.** eco_find.tcl sourced the SDC before it read the SPEF. The SDC sets the port
  budgets at the register nearest the clock's mean arrival, and that register, chosen without wires, is not the
  one that the sign-off chooses on them. Read after the SPEF, the scan input paths into channel 0 time up to 8 ps
  worse: ``sample[10]/SI`` at -8.0 ps where the ECO had seen -0.4 ps, and ``partial_sum[15]/SI`` at -1.8 ps (FF)
  and -0.9 ps (SS) where the ECO had seen over +3 ps, so it got no cell.
- **A shared net.** Bit 49 of the write data drives the same pin on the envelope and coefficient memories of
  channel 1. The ECO put a delay cell ahead of the envelope's pin (+3.0 ps at FF), which took that pin and its wire
  off the net; the coefficient memory's pin, at +4.6 ps before, then arrived 9.2 ps earlier and ended at -4.6 ps.

The fix (commit 433f9d7) reads the SDC after the SPEF in eco_find.tcl and eco.tcl, and puts every load of a mended
net within 10 ps of the margin behind the same delay cells. On run 011's routed database the changed first session
lists 14 hold edits, the coefficient pin among them:

.. code-block:: text

   worst slack min -8.0
   eco: channel_slot[1].u_channel/u_sram_coef/u_macro/wd_in[49] at 4.6 ps shares the net: behind the same cells
   eco: hold at channel_slot[0].u_channel/u_envelope/sample[10]$_DFF_P_/SI lacks 11.0 ps: 2 delay cells
   eco: hold at channel_slot[0].u_channel/u_sine/u_interpolate/partial_sum[15]$_DFF_P_/SI lacks 4.8 ps: 1 delay cells
   eco: 14 hold edits, 1 slew edits

The views differ from those of run 010 in 418 to 459 Liberty entries a corner (clock insertion into the output
arcs, pin capacitances): the two runs did not build the same layout. Run 012, at a commit that changed only the ECO
scripts, shows where the flow stops repeating: its logs match run 011's line for line through synthesis, floorplan,
placement and the clock tree, and part ways in the global route stage, at the first arrivals that the clock balance
reads after its incremental global route (channel 3's gate 345.3 ps in run 012 against 334.9 ps here, at round 0).
Both ran at the same thread counts. The cause inside the global route stage was not found.

Everything else passed: setup WNS +31.1 ps at SS, DRC, LVS, electrical, IR, and each of the project's checks
(scan shift, four-state, clock report, block figures, power windows, views check) with its self-test.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - setup WNS, SS (ps)
     - +27.9
     - +31.1
   * - hold WNS, SS / FF (ps)
     - +4.4 / +2.8
     - -0.05 / -4.6
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 337.5 / 321.5
     - 340.6 / 324.4
   * - clk_seq insertion at SS, derated / underated (ps)
     - 302.0 / 287.6
     - 299.5 / 285.2
   * - clk_syn skew at SS / FF (ps)
     - 50.8 / 59.1
     - 51.3 / 64.0
   * - clk_syn to clk_seq skew at crossing flops, SS / FF (ps)
     - 34.0 / 29.4
     - 21.6 / 35.5
   * - idle against full load
     - 12.17%
     - 12.15%
