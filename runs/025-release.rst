025: release 1.5
================

Run 025 is one ``make signoff SIGNOFF_ARGS=--record`` at 308bfd7 from an empty build folder in a fresh clone. Against
run 024 (0f93f9d) the commits carry the ring bridge's ``if`` for Icarus, the raced writes of ``test=reset_phases``,
run 024's views and documents. It took 91 minutes of wall time and ended **SIGNOFF PASS** (29 passed; not applicable:
frozen, antenna, levels, faults, and record, which the run wrote).

- The synthesized database has run 024's SHA-1 (``58f82af1``), and every database from the floorplan to
  ``6_final.odb`` equals run 024's byte for byte, as do the netlist, the LEF, the six Liberty views (which equal the
  committed ones) and the clock and views-check reports. The GDS and SPEF files differ only in their dates.
- ``rebuilt`` passed, and the bench, coverage and mutants ran on the final bench: coverage 99.1% of lines and 99.0% of
  branches, mutants 27 of 30 and 18 of 20 in control, with the five survivors that the verification plan lists.
- Every project check on the routed block passed with its self-test: scan shift on all 16 chains, four-state, clock
  report at SS and FF, the gate check with all three mutants caught, block figures, power windows (13.24%) and the
  views check at SS, FF and TT.
- ``signoff run signoff/pms.toml --release`` on this build at 67c5b3e, which commits the recorded figures, ended
  SIGNOFF PASS (30 passed, the record check among them; not applicable: frozen, antenna, levels, faults).

The figures are those of run 024 (runs/024).

.. code-block:: text

   SIGNOFF PASS pms: 29 passed; not applicable: frozen, antenna, levels, faults, record
   four-state: PASS
   gate-check self-test: PASS (all 3 mutants caught)
   power-windows: PASS (idle at most 15% of full load)
   Views check at SS: PASS
   real    91m11.264s
