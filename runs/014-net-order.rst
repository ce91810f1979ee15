014: the pin order of each net, and where two runs part
=======================================================

Run 014 built the block by ``make signoff`` in a fresh clone at commit 2d54174, with an empty build folder and the
flow's pinned thread counts. Its stage inputs are those of commit e4131f3, the slew fix after run 013. The first
invocation was stopped by a signal 49 minutes in, during the ECO's detailed route; the ECO session itself ran to its
end and wrote its database and log (``eco_apply: done``). A second ``make signoff`` at the same commit in the same
build took the block on from the ECO's last session (29 minutes), and ended SIGNOFF FAIL on the committed views
alone:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/pms_SS.lib: 677 entries differ from build/views/pms_SS.lib: pms/clk_ring/capacitance (7.3112 against 7.6917), ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pms (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The committed views are run 010's; the block has changed since (the gates at their registers, run 013), so its
Liberty differs by more than the check's 1%.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis, floorplan and placement
     - 8
     - 80,964 cells and 12 SRAMs
   * - clock tree
     - 3
     -
   * - global route with the clock balance
     - 7
     - 211 hold cells; no overflow
   * - detailed route, 12 threads
     - 21
     - 0 violations
   * - ECO
     - 16
     - 7 delay cells for hold misses of 1.2 to 7.4 ps, no slew edit
   * - final database, GDS, views, sign-off and the project's checks (second invocation)
     - 29
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 320.2 / 305.0
     - 318.1 / 303.0
   * - clk_seq insertion at SS, derated / underated (ps)
     - 281.4 / 268.0
     - 281.3 / 267.9
   * - clk_syn skew at SS / FF, derated (ps)
     - 51.3 / 49.4
     - 52.9 / 51.8
   * - clk_syn to clk_seq skew at crossing flops, SS / FF, derated (ps)
     - 34.7 / 29.0
     - 36.3 / 30.2
   * - setup WNS, func SS / TT / FF (ps)
     - +48.0 / +278.9 / +325.1
     - +40.8 / +277.9 / +324.8
   * - hold WNS, func SS / TT / FF (ps)
     - +9.9 / +10.2 / +3.5
     - +9.0 / +9.4 / +2.7
   * - worst slew at SS (ns, limit 0.32)
     - 0.362 (first invocation)
     - within the limit
   * - DRC judged markers; IR drop
     - 0; 0.73%
     - 0; 0.73%
   * - idle against full load
     - 12.12%
     - 12.12%

Every project check passed with its self-test: scan shift on all 16 chains, four-state, the clock report at SS and FF,
block figures, power windows and the views check at SS, FF and TT.

Worst paths per clock pair after routing (``make worst-paths``), the first of three for each:

.. code-block:: text

   check corner launch   capture     slack  endpoint
   setup SS     clk_syn  clk_syn      40.8  u_ring_bridge/answer_data[9]$_DFFE_PP_/D
   setup SS     clk_syn  clk_seq     191.7  u_vz_report/vz_data[21]$_SDFFE_PP0P_/D
   setup SS     clk_syn  clk_ring    371.3  u_ring_node/line[6][14]$_SDFFE_PP0P_/D
   setup SS     clk_seq  clk_syn      88.3  u_dispatch/start_base[9]$_DFFE_PP_/D
   setup SS     clk_seq  clk_seq     382.4  u_vz_report/vz_data[25]$_SDFFE_PP0P_/D
   setup SS     clk_ring clk_syn     614.0  u_ring_bridge/copy_address[0]$_DFFE_PP_/D
   setup SS     clk_ring clk_ring    838.6  u_reset_ctrl/u_reset_sync_ring/meta$_DFF_P_/D
   hold  SS     clk_syn  clk_syn       9.0  channel_slot[0].u_channel/u_sine/u_interpolate/partial_sum[15]$_DFF_P_/SI
   hold  SS     clk_syn  clk_seq      46.2  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  SS     clk_seq  clk_syn      40.1  u_reset_ctrl/syn_reset$_DFF_P_/D
   hold  SS     clk_seq  clk_seq      34.1  u_cmd_intake/pulse_delay[2][1]$_SDFFCE_PN0P_/SI
   hold  SS     clk_ring clk_ring     29.6  u_ring_node/line[1][3]$_SDFF_PP0_/SI
   hold  FF     clk_syn  clk_syn       2.7  channel_slot[3].u_channel/u_pulse_ctrl/waiting_half[2]$_DFFE_PP_/D
   hold  FF     clk_syn  clk_seq      17.7  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  FF     clk_seq  clk_syn      11.5  u_reset_ctrl/syn_reset$_DFF_P_/D
   hold  FF     clk_seq  clk_seq       6.5  u_cmd_intake/command[22]$_DFFE_PP_/D
   hold  FF     clk_ring clk_ring      7.6  u_ring_node/line[1][3]$_SDFF_PP0_/SI

Where two runs at the same stage inputs part
--------------------------------------------

Runs 013 and 014 have the same stage inputs, and their logs match line for line through the clock tree stage. In the
global route stage they part in the clock balance's second round, by 0.1 ps on channel 0's registers, and from there
on the pads, the routes and every later figure differ. Two experiments on run 014's databases found where:

- **The global route stage repeats.** It ran twice more from run 014's tree database, each in a folder of its own at 2
  threads. Both logs match run 014's own (8 threads) line for line, and the DEF and the route guides written from
  the three databases are identical.
- **The placement repair does not.** DEF written from each stage's database of runs 013 and 014 is identical through
  global placement. After the repair that follows it (the flow's ``3_4_place_resized``), both hold the same cells at
  the same places with the same connections, but 32 nets list their 1,930 pins in a different order, and the supply
  nets list their pins in a different order too. The clock tree stage reads both orders to the same result; the
  clock balance's incremental global routes do not.

Commit beae5d6 connects every net's pins again in the order of their names (``flow/scripts/net_order.tcl``), once
ahead of detailed placement and once ahead of global routing, each in about 4 seconds. From run 013's and run 014's
repaired databases it gives DEF that is identical byte for byte, and a second pass changes nothing. Whether the whole
flow then repeats is judged by two runs from empty build folders (runs 015 and 016).
