023: release 1.4
================

Run 023 is one ``make signoff SIGNOFF_ARGS=--record`` at f5b4ec8 from an empty build folder in a fresh clone. It
took 165 minutes of wall time and ended **SIGNOFF FAIL** on one of the ECO's own goals, the setup margin at SS (+75.0 ps against release 1.3's +75.8 ps), with every other check passing.

- The start: make laid release 1.3's sources by reversing the ECO's diffs and built them as variant base. The
  final netlist and the date-zeroed GDS carry release 1.3's SHA-256 (``141e597a...`` and ``c2149a90...``), so the
  ECO went on. Its routed hold ECO stopped twice on a pin without access point and was clean on the third attempt, as
  in run 021.
- The ECO: the same edit list as the third attempt of run 022, byte for byte (174 cells added, 153 removed, 22 loads
  moved, 353 nets rerouted and 48 kept). Violations by iteration were 1,364, 132, 91, 2, 2, 0 for the functional ECO
  and 112, 35, 33, 2, 2, 0 for the routed hold and slew ECO, which added five slew buffers and no delay cell.
- Sign-off of the ECO'd block (``signoff/pms_eco.toml``): 29 passed, among them ``frozen`` (ports, pins, pin order, outline, clock tree and placement; the 153 removed cells excepted), ``equiv`` against the new synthesis and ``rtl`` against the new RTL, ``rebuilt`` (the committed views equal this run's, which equal run 022's third attempt byte for byte, as do the final database and netlist) and the bench, coverage and mutants on the new RTL. ``goals`` failed on ``setup_slack_func_SS_ns`` (0.074973 against at least 0.0758); every other goal passed: 179 + 153 = 332 cells changed (at most 1,502), no cell moved, 610 nets rerouted (at most 793), hold +3.2 ps at FF and +12.7 ps at SS, clk_syn skew 41.2 ps. The record check wrote ``runs/signoff.csv``. That miss is now listed in ``signoff/pending``, and no ``--release`` run was made, since it allows nothing open.
- Release 1.3's configuration (``signoff/pms.toml``) on this run's start database: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), with release 1.3's bench, coverage and mutants on release 1.3's sources and its record within 2% of release 1.3's figures. That run read the commit's empty pending list and release 1.3's recorded figures. Run again at the commit that records release 1.4, the same configuration fails only its record check: ``runs/signoff.csv`` now holds release 1.4's figures, and one of them (``eco_cells_changed``) is a goal that release 1.3's configuration does not measure.
- The project's checks on the ECO'd block: scan shift on all 16 chains, four-state, clock report at SS and FF, the gate check with its three mutants, block figures, power windows (13.07%) and the views check at SS, FF and TT all passed with their self-tests. ``make eco-report`` failed in this run on a script fault (its block slack was read from a report that OpenSTA does not return to Tcl); the fixed script (fc9af19) was then run on this build, and the excerpt below and ``runs/eco.png`` come from it. ``runs/023-eco-edits.txt`` lists the cells added and removed by name and the nets rerouted and kept.

ECO report excerpt (``make eco-report``, build/eco/report.txt):

.. code-block:: text

   compare points: 8486; differing before the patch: 19
   changed cone as synthesized: 751 cells, the fan-in of the re-driven nets back to registers, memories and ports; 168 of them are new
   cells added: 174
   cells removed: 153
   eco_patch: 48 nets that only lost loads keep their wires
   eco_patch: 353 nets rerouted, 153 nets deleted
   eco_patch: 174 cells placed, at most 4.40 um from the mean of their connections
   detailed route violations by iteration, 5_2_eco_patch.log: 1364 132 91 2 2 0
   detailed route violations by iteration, 5_3_eco_apply.log: 112 35 33 2 2 0
   eco: 0 hold edits, 5 slew edits
   WORST setup SS 138.6
   BLOCK setup SS 75.0
   WORST hold SS 142.3
   WORST setup FF 524.3
   WORST hold FF 54.4
   PATH setup SS     138.6   1069.0  u_ring_bridge/copy_address[1]$_DFFE_PP_/QN -> u_ring_bridge/answer_data[1]$_DFFE_PP_/D
   PATH hold  FF      54.4    232.0  u_cmd_intake/errors_count[8]$_SDFFE_PP0P_/QN -> u_ring_bridge/answer_data[8]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 021)
     - release 1.4 (run 023)
   * - setup slack, func SS (ps)
     - +75.8
     - +75.0
   * - setup slack, func FF / TT (ps)
     - +347.4 / +304.4
     - +348.0 / +305.1
   * - hold slack, FF / SS (ps)
     - +3.2 / +12.7
     - +3.2 / +12.7
   * - clk_syn insertion at SS, derated (ps)
     - 287.4
     - 287.0
   * - clk_syn skew at SS, derated (ps, clock report)
     - 36.7
     - 36.2
   * - cells placed
     - 79,052
     - 79,078
   * - standard-cell area (um2)
     - 10,831.4
     - 10,835.9
   * - wire length (um)
     - 452,445
     - 455,375
   * - idle share
     - 13.07%
     - 13.07%
   * - IR drop
     - 0.73%
     - 0.73%
