021: release 1.3
================

Run 021 is one ``make signoff`` at 6a35629 from an empty build folder in a fresh clone. Against run 020 (328c372) the
stage inputs are the same. The commits between them changed the shift SDC, which only the sign-off reads, the views
script, the committed views and recorded figures, and documents. It took 101 minutes of wall time and ended
**SIGNOFF PASS** (30 passed; not applicable: frozen, antenna, levels, faults).

- Every database from global placement to ``6_final.odb`` equals run 020's byte for byte, and so do the netlist, the
  LEF and the six Liberty views, which equal the committed ones.
- The ECO's detailed route stopped on the same two pins as in run 020 (DRT-1231) and routed clean on its third attempt.
- Every project check on the routed block passed: scan shift on all 16 chains, four-state, clock report at SS and FF,
  the gate check with all three mutants caught, block figures, power windows (13.07%) and the views check at SS, FF
  and TT, each with its self-test.
- The figures are those of run 020 (runs/020). ``make handoff`` copied the hand-off reports from this build.
- ``signoff run signoff/pms.toml --release`` on this build ended SIGNOFF PASS (30 passed), the record check among
  them (20 of 20 figures within their windows).
