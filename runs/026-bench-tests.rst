026: release 1.5 under the bench's new tests
============================================

Run 026 is one ``make signoff`` at 9fc3df8 from an empty build folder in a fresh clone, on this machine, which
replaced the one of runs 024 and 025. Against run 025 (308bfd7) the commits change no RTL and no flow file: they add
the bench's accesses to channel N in ``test=preempt_ring``, the ``ID`` reads cut off by ``rst_ring_n`` in
``test=resets_full``, ``make bench-faults``, and documents. It took 186 minutes of wall time, of which CI ran beside
it for the first 30 and detailed routing took 50 (25.5 in run 024), and ended **SIGNOFF PASS** (30 passed, the record
check among them, against the committed figures of run 025; not applicable: frozen, antenna, levels, faults).

- The synthesized database has run 025's SHA-1 (``58f82af1``). The netlist, the date-zeroed GDS and the SPEF files
  without their date line have release 1.5's SHA-256, and the LEF and the six Liberty views equal the committed ones
  byte for byte. Global route, the routed ECO (10 hold and 8 slew edits) and every figure of the record equal run
  025's.
- ``gatesim`` ran the new vectors on the synthesized and the final netlist and passed (24 of 24), as did the bench,
  coverage (99.1% of lines, 99.0% of branches) and mutants (27 of 30, 18 of 20 in control, the five survivors that the
  verification plan lists).
- Every project check on the routed block passed with its self-test: scan shift on all 16 chains, four-state, clock
  report at SS and FF, the gate check with all three mutants caught, block figures, power windows (3.14 of 23.71 mW)
  and the views check at SS, FF and TT.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS pms: 30 passed; not applicable: frozen, antenna, levels, faults
   Total          3754744        771846           20.56%             0 /  0 /  0
   eco: 10 hold edits, 8 slew edits
   power-windows: PASS (idle at most 15% of full load)
   Views check at SS: PASS
