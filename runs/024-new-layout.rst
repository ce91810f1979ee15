024: the block laid out anew from the current RTL
=================================================

Run 024 is one ``make signoff SIGNOFF_ARGS=--record`` at 0f93f9d from an empty build folder in a fresh clone, the
first layout of the RTL that carries the ``STATUS`` register and the ring bridge's mend for writes raced by
``rst_syn_n``. The flow is release 1.3's, building variant ``base`` from ``rtl/``. It took 105 minutes of wall time
and ended **SIGNOFF FAIL** on ``rebuilt`` alone (28 passed; not applicable: frozen, antenna, levels, faults, record),
as it had to: the committed Liberty views were release 1.4's.

- Global route had no overflow (20.6% usage, M2 43.2%). Detailed route ended with 0 violations, and the routed hold
  and slew ECO added 10 delay cells and 8 slew buffers and routed clean on its first attempt (4 violations after the
  first iteration, 0 at the end), with no DRT-1231 stop.
- Every sign-off check but ``rebuilt`` passed: slack, clocks, crossings, electrical, equivalence, DRC, LVS, IR drop,
  power, the bench, coverage and mutants. ``rebuilt`` found 885 to 946 differing entries in each Liberty view, and the
  LEF the same byte for byte as release 1.3's. The mutants check ran on 0f93f9d's bench, whose draw left one control
  mutant of the new bridge logic alive (85%); the raced writes added at 579d1a3 catch it.
- ``make four-state`` failed to compile: Icarus refuses ``state <= request_seen ? ANSWER : IDLE`` without a cast
  (ring_bridge.sv:163). c047994 writes it as an ``if``. Its synthesized database has run 024's SHA-1 (``58f82af1``)
  and its netlist differs only in source-line attributes, so the layout stands. The other project checks passed with
  their self-tests: scan shift on all 16 chains, clock report at SS and FF, gate check with its three mutants, block
  figures, power windows and the views check at SS, FF and TT.

.. code-block:: text

   INFO GRT-0096 Final congestion report: Total 3754744 771846 20.56% 0 / 0 / 0
   eco: 10 hold edits, 8 slew edits
   FAIL  rebuilt      1 of 7 items passed
   PASS  slack        36 of 36 items passed
   FAIL: compile error in build/four-state/run
   rtl/ring_bridge.sv:163: error: This assignment requires an explicit cast.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 021)
     - run 024
   * - setup slack, func SS / TT / FF (ps)
     - +75.8 / +304.4 / +347.4
     - +57.3 / +299.4 / +344.1
   * - hold slack, FF / SS (ps)
     - +3.2 / +12.7
     - +3.5 / +14.3
   * - clk_syn insertion at SS, derated (ps)
     - 287.4
     - 274.9
   * - clk_syn skew at SS, derated (ps, clock report)
     - 36.7
     - 34.0
   * - clk_syn flops behind a gate
     - 92.2%
     - 92.2% (7,297 of 7,917)
   * - cells placed
     - 79,052
     - 79,094
   * - standard-cell area (um2)
     - 10,831.4
     - 10,873.3
   * - idle share
     - 13.07%
     - 13.24%
   * - IR drop
     - 0.73%
     - 0.73%

The worst setup path at SS moved from release 1.3's reset synchroniser into ``shadow_bias[47]`` to the command
register in clk_seq into the dispatch's start registers (``u_cmd_intake/command[21]`` to
``u_dispatch/start_amplitude[1]``, +57.3 ps), a crossing from clk_seq to clk_syn. Why this layout lost 18.5 ps
there against release 1.3 was not traced; the margin against the specification's limit of 0 stays wide. The worst
hold at FF is a scan hop from channel 0's envelope scaler to channel 1's (+3.5 ps).
