012: one make signoff with the ECO fix
======================================

Run 012 built the block by one ``make signoff`` in a fresh clone at commit 433f9d7 (the ECO fix of run 011), with an
empty build folder and the flow's pinned thread counts. It took 92 minutes and 26 seconds of wall time. The
sign-off's timing passed in every mode and corner; the run ended SIGNOFF FAIL only on the committed views, which are
still those of run 010, and ``make clock-report`` failed on clk_syn insertion, 352.0 ps at SS with the derate against
the specification's 350 ps. So the block was not signed off by this run.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis
     - 4
     - 80,964 cells and 12 SRAMs
   * - floorplan and placement
     - 7
     -
   * - clock tree
     - 4
     - 1,795 hold cells
   * - global route with the clock balance
     - 7
     - 162 hold cells; no setup violation
   * - detailed route, 12 threads
     - 25
     - 18,489, 1,881, 873, 21, 4, 4 and 0 violations
   * - ECO
     - 18
     - 5 delay cells; routed clean (36, 36, 36, 0)
   * - final database, GDS, views, sign-off and the project's checks
     - 28
     -

The ECO's first session, now timing with the SDC read on the extracted wires, read setup WNS +39.5 ps and hold WNS
-1.6 ps and listed five hold edits (three address pins of channel 1's sine memory, two flops of channel 3's pulse
control); no mended net had another load within 10 ps of the margin. After the ECO the routed block timed at
setup +39.4 ps and hold +2.9 ps, as the sign-off then found.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 899 s
   SIGNOFF FAIL pms (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The rebuilt check compares the committed views with the ones this run wrote; they were not committed, since the
clock report failed on the same build.

Clock insertion
---------------

``make clock-report`` at SS:

.. code-block:: text

   channel_1 gated       1590 |  294.1  311.9  332.7   38.7 |  308.8  327.5  349.4   40.6 |   350 PASS |    80 PASS
   channel_3 gated       1590 |  293.9  312.1  335.2   41.3 |  308.6  327.7  352.0   43.4 |   350 FAIL |    80 PASS
   clk_syn               7928 |  272.6  304.7  335.2   62.7 |  286.2  319.9  352.0   65.8 |   350 FAIL |    80 PASS
   clk_seq                188 |  296.0  300.8  304.3    8.2 |  310.8  315.8  319.5    8.7 |   350 PASS |    80 PASS
   FAIL clk_syn insertion 352.0 ps over 350.0 ps at SS with the derate (335.2 ps without)

Channel 3's branch has no balancing pads, so the balance did not cause the miss. Its stage table against run 011's,
which built the same clock tree (the two runs' clock tree logs match):

.. list-table::
   :header-rows: 1

   * - stage, channel 3 gated, SS without the derate (ps)
     - run 011
     - run 012
   * - centre buffer output
     - 59.6
     - 59.2
   * - spine wire, at the east tap's input
     - 83.9
     - 91.4
   * - spine tap output
     - 116.3
     - 125.7
   * - gate output
     - 157.8
     - 165.6
   * - register clock pins, mean / max
     - 302.4 / 324.4
     - 312.1 / 335.2

Most of the 10.8 ps lies in the spine wire from the centre buffer to the east tap (+7.5 ps), which carries no
non-default rule and is routed like any signal net: its route changed between the two runs (M4 17.9 um and M6 210.3
um in run 011, M4 3.4 um and M6 226.9 um in run 012, over the whole spine net), and the rest of channel 3's tree
added about 3 ps. The insertion margin of run 010 (337.5 ps) and run 011 (340.6 ps) is smaller than this spread
between two runs of the same commit. Channel 1's branch also ended 0.6 ps under the limit with one pad, which the
balance's last round added: the balance prints each round's figures before its step, so the log does not show where
the last round left a branch.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 012
   * - setup WNS, func SS / TT / FF (ps)
     - +27.9 / +278.8 / +325.4
     - +39.4 / +270.1 / +317.6
   * - hold WNS, func SS / TT / FF (ps)
     - +4.4 / +4.9 / +2.8
     - +7.4 / +6.6 / +2.9
   * - clk_syn insertion at SS, derated / underated (ps, limit 350)
     - 337.5 / 321.5
     - 352.0 / 335.2
   * - clk_seq insertion at SS, derated / underated (ps)
     - 302.0 / 287.6
     - 319.5 / 304.3
   * - clk_syn skew at SS / FF (ps)
     - 50.8 / 59.1
     - 62.7 / 65.3
   * - clk_syn to clk_seq skew at crossing flops, SS (ps)
     - 34.0
     - 17.6
   * - DRC judged markers; IR drop
     - 0; 0.73%
     - 0; 0.73%
   * - idle against full load
     - 12.17%
     - 12.16%

Every other project check passed with its self-test: scan shift on all 16 chains, four-state, block figures,
power windows and the views check at SS, FF and TT.
