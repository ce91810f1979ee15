017: free numbers in one order, and a clean build
=================================================

Run 017 built the block by one ``make signoff`` in a fresh clone at commit 583c26c, with an empty build folder and
the flow's pinned thread counts. Against run 016 it changes two things: OpenDB's free object numbers are put in one
order after each stage, and the ECO's detailed route is run again when the router stops on a pin without access. It
took 82 minutes and 38 seconds of wall time and failed only on the committed views, which were still run 015's:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/pms_FF.lib: 148 entries differ from build/views/pms_FF.lib: pms/clk_seq/capacitance (3.4641 against 3.4168), ...
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pms (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every project check on the routed block passed with its self-test (scan shift, four-state, clock report, block
figures, power windows, views check).

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 2
     - 80,964 cells and 12 SRAMs
   * - floorplan and placement
     - 6
     - free numbers put in order after global placement and after placement
   * - clock tree
     - 3
     - 1,610 hold cells
   * - global route with the clock balance
     - 5
     - 211 hold cells, 15 slew buffers; no overflow
   * - detailed route, 12 threads
     - 21
     - 0 violations after seven iterations
   * - ECO
     - 17
     - 9 delay cells for endpoints 0.1 to 7.2 ps short of the ECO's 3 ps hold margin, one slew buffer (net7297 at
       324.2 ps); the router did not stop, so the retry was not needed
   * - final database, GDS, views, sign-off and the project's checks
     - 28
     -

Why the detailed router seemed not to repeat
--------------------------------------------

Run 016 had taken the detailed router to differ between runs from an identical database. Three side runs of the
router's first steps on run 015's global-route database disagree with that: at 12 threads twice and at one thread
once, each assigned the same tracks as run 015 itself, and on run 016's database the same side run gave run 016's
figures again:

.. code-block:: text

   run 015's 5_1_grt.odb, 12 threads (twice) and 1 thread
     [INFO DRT-0186] Done with 30676 vertical wires in 15 frboxes and 52622 horizontal wires in 3 frboxes.
   run 016's 5_1_grt.odb, 12 threads
     [INFO DRT-0186] Done with 30570 vertical wires in 15 frboxes and 52738 horizontal wires in 3 frboxes.

So the two databases differ, although the DEF and route guides written from them are the same. The binary databases
of runs 015 and 016 are equal through pin placement (3_2) and differ from global placement (3_3) on. A dump of every
cell, net and pin of the two global placements, with their numbers, names, masters, places and connections, is
identical. What differs is the order of OpenDB's free numbers: a net or cell made after loading either database gets
another number.

.. code-block:: text

   numbers of the first new nets made on each 3_3_place_gp.odb
   run 015  24095 24091 24089 24087 24085 12747 ...
   run 016  24117 24115 24113 24095 24091 24089 ...

OpenDB gives a new object the number that was freed last. The timing-driven global placement makes trial buffers
and removes them again, and it removes them in an order that changes from run to run, so the same numbers were freed
in another order. Every later stage then gave its new buffers, clock buffers and nets other numbers. By global routing
the same cells carry other numbers (``wire7373`` is cell 7949 in run 015 and 11406 in run 016), and the router, which
takes nets and cells in number order, assigned other tracks.

``flow/scripts/free_lists.tcl`` puts the free numbers in one order. It makes scratch nets, scratch cells of one pin
and scratch cells of none until each list is empty, and frees them again in number order. It runs in an OpenROAD
session of its own after global placement, placement, the clock tree, global routing and detailed routing, since the
timer of a stage's own session cannot take a master that was made after it was linked (the first try, inside the
placement step's hook, crashed in the timer). On run 015's and run 016's global placements it gave two databases that
are equal byte for byte. It takes a few seconds a database.

The ECO's retry
---------------

The flow now reads the pin of a DRT-1231 stop from the ECO's log, writes it to ``eco_clear.txt``, and runs the ECO's
second session again, up to four times. That session then also takes the wires off every signal net on the pin's cell,
beside the nets whose pins changed. On run 016's ECO database and edits, with the pin of its first stop
(``u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI``) listed, the session cleared the flop's four signal nets, and the
detailed route ended clean where it had stopped before (side run at 8 threads):

.. code-block:: text

   eco: clearing u_vz_report/_0156_ at pin u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI
   eco: clearing u_vz_report/_1194_ at pin u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI
   eco: clearing net7284 at pin u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI
   eco: clearing net8380 at pin u_vz_report/store\[9\]\[24\]$_DFFE_PP_/SI
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   eco_apply: done

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 328.2 / 312.6
     - 328.5 / 312.9
   * - clk_seq insertion at SS, derated / underated (ps)
     - 281.5 / 268.1
     - 280.9 / 267.5
   * - clk_syn skew at SS / FF, derated (ps)
     - 69.4 / 67.0
     - 68.4 / 67.3
   * - clk_syn to clk_seq skew at crossing flops, SS / FF, derated (ps)
     - 35.8 / 31.4
     - 34.3 / 29.3
   * - setup WNS, func SS / TT / FF (ps)
     - +42.0 / +279.4 / +328.7
     - +38.5 / +280.4 / +328.6
   * - hold WNS, func SS / TT / FF (ps)
     - +8.4 / +9.4 / +2.5
     - +3.7 / +5.2 / +2.8
   * - idle against full load
     - 12.10%
     - 12.10%
   * - static IR drop, worse rail
     - 0.73%
     - 0.73%
   * - standard cells, routed
     - 79,296
     - 79,294

Hold at SS fell from +8.4 to +3.7 ps, on a scan input path (``scan_in[5]`` into a flop of channel 0's sine
interpolator). That is over the ECO's 3 ps margin, so the ECO left it, and it joins hold at FF among the thin figures.

Worst paths per clock pair after routing (``make worst-paths``), the first of three for each:

.. code-block:: text

   check corner launch   capture     slack  endpoint
   setup SS     clk_syn  clk_syn      38.5  u_ring_bridge/answer_data[2]$_DFFE_PP_/D
   setup SS     clk_syn  clk_seq     189.1  u_vz_report/vz_data[21]$_SDFFE_PP0P_/D
   setup SS     clk_syn  clk_ring    341.1  u_ring_node/line[5][4]$_SDFFE_PP0P_/D
   setup SS     clk_seq  clk_syn      84.0  u_dispatch/start_phase[1]$_DFFE_PP_/D
   setup SS     clk_seq  clk_seq     387.4  u_vz_report/vz_data[25]$_SDFFE_PP0P_/D
   setup SS     clk_ring clk_syn     605.4  u_ring_bridge/copy_address[0]$_DFFE_PP_/D
   setup SS     clk_ring clk_ring    824.7  u_reset_ctrl/u_reset_sync_ring/meta$_DFF_P_/D
   hold  SS     clk_syn  clk_syn       3.7  channel_slot[0].u_channel/u_sine/u_interpolate/partial_sum[15]$_DFF_P_/SI
   hold  SS     clk_syn  clk_seq      47.1  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  SS     clk_seq  clk_syn      40.0  u_reset_ctrl/syn_reset$_DFF_P_/D
   hold  SS     clk_seq  clk_seq      31.9  u_vz_report/second_pending$_SDFFE_PP0P_/D
   hold  SS     clk_ring clk_ring     34.9  u_ring_node/line[4][4]$_DFF_P_/SI
   hold  FF     clk_syn  clk_syn       2.8  channel_slot[3].u_channel/u_table_access/write_data[34]$_DFFE_PP_/D
   hold  FF     clk_syn  clk_seq      21.1  u_reset_ctrl/syn_reset_command$_DFF_P_/D
   hold  FF     clk_seq  clk_syn       7.7  u_dispatch/start_phase[2]$_DFFE_PP_/D
   hold  FF     clk_seq  clk_seq       5.8  u_cmd_intake/command[22]$_DFFE_PP_/D
   hold  FF     clk_ring clk_ring      9.6  u_ring_node/line[4][4]$_DFF_P_/SI

What repeats now
----------------

A side run at 583c26c took run 017's global placement through placement, the clock tree and global routing again, at
the flow's thread count, in another build folder. The placement and clock-tree databases equal run 017's byte for
byte. The global-route databases differ in 435 bytes. A dump of every cell, net, pin, number and route guide is the
same, and so are the access points of every pin. Only the numbers of the access patterns of four buffers that the
global route's repair added differ (``wire9021``, ``wire9026``, ``wire9030`` and ``wire9034``), since the pin access
step runs on several threads. The detailed router's first steps on the side run's database gave run 017's track
assignment exactly (30612 vertical and 52540 horizontal wires). The detailed route and the ECO were not repeated in
that side run.

Views and record
----------------

``make handoff`` copied run 017's Liberty views and hand-off reports into the repository, and
``signoff run signoff/pms.toml --record`` on the same build wrote its figures to ``runs/signoff.csv``. That run ended
SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record). The LEF was unchanged. They went in
at commit 2e34c2a, together with a change that makes the views-check summary name its build folder relative to the
checkout.
