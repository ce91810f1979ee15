015: pins in name order, and an ECO cell far from its memory
============================================================

Run 015 built the block by one ``make signoff`` in a fresh clone at commit beae5d6, with an empty build folder and
the flow's pinned thread counts. Against run 014 it changes one thing: every net's pins are connected again in name
order ahead of detailed placement and ahead of global routing (runs/014). It took 85 minutes and 24 seconds of wall
time and ended SIGNOFF FAIL on slew after the ECO and on the committed views:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  electrical   11 of 13 items passed, 112 s
           fail slew/func/SS: 1 pins over; worst channel_slot[0].u_channel/u_sram_sine/eco_hold_2_09247/Y 0.4296 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst channel_slot[0].u_channel/u_sram_sine/eco_hold_2_09247/Y 0.4296 ns (at most 0.32)
   SIGNOFF FAIL pms (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 3
     - 80,964 cells and 12 SRAMs
   * - floorplan and placement
     - 6
     - 424,260 pins of 71,914 nets connected again in name order ahead of detailed placement
   * - clock tree
     - 3
     - 1,610 hold cells
   * - global route with the clock balance
     - 7
     - 211 hold cells; no overflow
   * - detailed route, 12 threads
     - 25
     - 0 violations
   * - ECO
     - 17
     - 11 delay cells for hold misses of 0.1 to 7.6 ps, one slew buffer
   * - final database, GDS, views, sign-off and the project's checks
     - 24
     -

The slew miss
-------------

One hold edit mended 0.3 ps at channel 0's sine memory pin ``ce_in`` (x = 28.3 um, on the memory's east edge). For a
memory pin the ECO placed its delay cell by the net's driver, an AND2 at x = 32.2 um and y = 59.5 um, to keep it out
of the memory's halo. The cell ended on the driver's row at x = 102.4 um, 70 um east of it, after legalisation among
the locked cells, and the HB1xp67 then drove about 95 um of wire and 18.5 fF to the pin, at 0.43 ns. The second
invocation below overwrote the first one's ECO log, so the legaliser's figures for that cell are not on record. The
ECO's last session printed only slack, so the miss was first seen by the sign-off.

Commit 0f86929 puts each delay cell at the middle of its loads, moved 1 um clear of any memory's outline and halo
towards the nearest side inside the core, and has the last session report slew and capacitance violators on the
extracted wires.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 318.1 / 303.0
     - 328.2 / 312.6
   * - clk_seq insertion at SS, derated / underated (ps)
     - 281.3 / 267.9
     - 281.5 / 268.1
   * - clk_syn skew at SS / FF, derated (ps)
     - 52.9 / 51.8
     - 69.4 / 67.0
   * - clk_syn to clk_seq skew at crossing flops, SS, derated (ps)
     - 36.3
     - 35.9
   * - setup WNS, func SS / TT / FF (ps)
     - +40.8 / +277.9 / +324.8
     - +42.0 / +279.4 / +328.7
   * - hold WNS, func SS / TT / FF (ps)
     - +9.0 / +9.4 / +2.7
     - +8.4 / +9.4 / +2.5
   * - idle against full load
     - 12.12%
     - 12.10%

The clk_syn skew rose by 16.5 ps to 69.4 ps, within the specification's 80 ps. The gates stand where they stood in
run 014, and the skew comes from where the clock balance's last round left its branches, which moves with small
changes in the placement. Every project check passed with its self-test.

Second invocation with the ECO fix
----------------------------------

A second ``make signoff`` in the same build folder at commit 0f86929 redid the ECO, the final database, the views and
the sign-off (39 minutes); the stages before the ECO kept their results from beae5d6. The ECO's first session listed
the same 11 hold edits and the same slew net. The delay cell for ``ce_in`` now stands by the pin, the last session
reported no slew or capacitance violator, and the routed block timed at setup +42.0 ps and hold +2.5 ps. The sign-off
ended:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 133 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pms (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every project check passed again with its self-test. ``make handoff`` copied this block's Liberty views and hand-off
reports into the repository (commit a2cc935; the LEF was unchanged), so that a build of that commit that repeats this
block passes ``rebuilt`` (run 016).

Worst paths per clock pair after routing (``make worst-paths``), the first of three for each:

.. code-block:: text

   check corner launch   capture     slack  endpoint
   setup SS     clk_syn  clk_syn      42.0  u_ring_bridge/answer_data[2]$_DFFE_PP_/D
   setup SS     clk_syn  clk_seq     192.4  u_vz_report/vz_data[21]$_SDFFE_PP0P_/D
   setup SS     clk_syn  clk_ring    339.8  u_ring_node/line[5][16]$_SDFFE_PP0P_/D
   setup SS     clk_seq  clk_syn      79.8  u_dispatch/start_phase[1]$_DFFE_PP_/D
   setup SS     clk_seq  clk_seq     384.2  u_vz_report/vz_data[25]$_SDFFE_PP0P_/D
   setup SS     clk_ring clk_syn     598.9  u_ring_bridge/copy_address[0]$_DFFE_PP_/D
   setup SS     clk_ring clk_ring    823.8  u_reset_ctrl/u_reset_sync_ring/meta$_DFF_P_/D
   hold  SS     clk_syn  clk_syn       8.4  channel_slot[0].u_channel/u_envelope/u_scale/partial_sum[3]$_DFF_P_/SI
   hold  SS     clk_syn  clk_seq      45.4  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  SS     clk_seq  clk_syn      42.5  u_reset_ctrl/syn_reset$_DFF_P_/D
   hold  SS     clk_seq  clk_seq      32.7  u_vz_report/second_pending$_SDFFE_PP0P_/D
   hold  SS     clk_ring clk_ring     34.7  u_ring_node/line[4][4]$_DFF_P_/SI
   hold  FF     clk_syn  clk_syn       2.5  channel_slot[3].u_channel/u_inverse_curve/bias[7]$_DFF_P_/D
   hold  FF     clk_syn  clk_seq      19.0  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  FF     clk_seq  clk_syn      10.7  u_reset_ctrl/syn_reset$_DFF_P_/D
   hold  FF     clk_seq  clk_seq       5.5  u_cmd_intake/command[22]$_DFFE_PP_/D
   hold  FF     clk_ring clk_ring      9.3  u_ring_bridge/hold_address[11]$_DFFE_PP_/SI

Release
-------

With its views committed (a2cc935), ``signoff run signoff/pms.toml --release`` on the same build (commit dbeb02b,
6 cores) ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   SIGNOFF PASS pms: 30 passed; not applicable: frozen, antenna, levels, faults

A run with ``--record`` on the same build then wrote ``runs/signoff.csv`` (the two flags cannot be given together).
This block is release 1.1. It took two invocations at two commits, so it is not the single ``make signoff`` at one
commit that closure asks for (run 016).
