Verification
============

The design is verified against the interface specification by a Python reference model and a self-checking top-level
testbench. The model is bit-exact at the sample level and counts time in clk_syn cycles. ``tests/cases/generate.py``
runs it for every bench run and writes one vector file each: the stimulus (ring packets, commands, ``vz_ready``
patterns, reset edges) and everything expected at the ports. Each run loads only the table entries that it reads,
found by running the model once against full tables, so the bench also passes from random memory contents. The bench
compares ``flux_valid`` in every cycle and ``flux_code`` in every cycle that the specification defines, every
``ring_out`` byte, and every virtual-Z word in order.

A ``STATUS`` bit may read either way when the channel's busy span begins or ends inside the read's window of cycles,
so the vector file masks that bit of the expected byte. The bench also judges every ``STATUS`` read by itself, from the
acceptance edges and sample counts of the pulses it has placed and the busy rule of the interface specification, and
checks that a ``STATUS`` read and a table access in neighbouring packets agree wherever the busy state holds across
both windows.

Bench runs
----------

Each run is named by its plusargs. The twelve runs take 6.9 to 8.0 s together on this machine (rtl_simulation_s
of two runs of signoff's bench check with these vectors).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - four channels chaining 16-sample pulses for 2 us, then an idle window with every gate closed; prints
       ``FIGURE sample_rate_gsps`` (4.000) and the window edges; ``cmd_ready`` never low at full load; a ``BIAS`` write
       and read in the idle window move the idle code
   * - ``test=vz_stall``
     - ``vz_ready`` low for 200 ns under chained minimum pulses; every report arrives afterwards, in order
   * - ``test=chains``
     - 100 chained 25-sample pulses, and 32- and 30-sample trains, gapless with full shapes
   * - ``test=busy_tables``
     - a coefficient write during a 200-sample pulse is refused busy and the word is unchanged; a settings access to
       another channel is performed; settings written during a pulse apply at the next start
   * - ``test=phase_offsets``
     - ten repetitions after a reset with the clk_ring phase stepped around ``FTW`` writes give identical codes that
       match the model
   * - ``test=latency_malformed``
     - first sample exactly 22 + d edges after acceptance for every d and channel; nine malformed commands then a good
       one; ``ERRORS`` counts and clears
   * - ``test=resets_full``
     - each reset alone with the FIFO full and a ring write in flight; the next eight pulses give sixteen correct
       words; a ring write in the first cycle after a ring reset; four ``ID`` reads cut off by ``rst_ring_n``
       between their decision and their answer (below)
   * - ``test=reset_phases``
     - each reset at each of the four clk_syn phases of a clk_seq cycle with ``cmd_valid`` held high; the first access
       after each reset; ``flux_code`` held at 0 after a clk_syn reset until the idle code; ring writes decided late in
       a clk_syn reset refused busy; 98 writes raced by ``rst_syn_n`` (below)
   * - ``test=review_cases``
     - the second-review cases: same start cycle, spacing under 16 cycles, a pulse's own phase, a frame step inside a
       pulse, half length 0 and 1,024, a clk_syn reset while the second word of a pair waits
   * - ``test=preempt_ring``
     - preemption in the flat and falling parts, four reports ending in one cycle, ring address errors (among them a
       settings read, write and broadcast write and three table accesses to channel N, the first channel number
       past the last channel), broadcast, hop counts, cut packets
   * - ``test=status``
     - ``STATUS`` idle, with each channel playing alone, with all four and with two; 42 pulses, one channel at a time,
       whose busy start (T + 2) lies at every offset from -5 to +3 cycles of a read's window, first sample from -2 to
       +2 and end (s0 + n) from -4 to +2, at two clk_ring phases and every start delay; a pulse cut by the next one;
       table accesses refused beside reads that show the channel busy and performed once it is idle; writes and
       broadcast writes to ``STATUS`` (address error, value unchanged) and packets for other blocks
   * - ``test=random``
     - random legal and malformed traffic against the model, with ``vz_ready`` stalls and coefficients that saturate

The four-state simulation (``make four-state``) starts every flop at X in Icarus, releases the resets together and
then each alone, and checks that no control output is unknown in any clk_syn cycle. Its self-test builds a copy whose
regional gates never open and sees it fail.

Writes raced by a clk_syn reset
   The last part of ``test=reset_phases`` lets ``rst_syn_n`` fall 0.3 to 40.3 ns after the deciding edge of a write,
   in steps of 1 ns at alternating half-cycle phases, and holds it low for 64 ns: 41 sine or envelope table writes to
   one channel or to 0xf, every third a broadcast write, each to an entry of its own, and 41 ``ERRORS`` clears, each
   after three malformed commands and a read of the count. Sixteen more envelope writes go to a channel that a pulse accepted at T makes busy from
   T + 2, the second of the two cycles the write checks, with ``rst_syn_n`` falling from 3.9 ns before T to 3.6 ns
   after it. The vector file leaves each write's status open and the read values unknown. The bench reads each entry
   or the count again after the release and requires status 1 with the written value, or status 2 with the value
   from before the write; any other status fails. It prints how many writes it judged and how many were performed,
   and fails unless it judged all of them.

Reads cut off by a clk_ring reset
   The last part of ``test=resets_full`` sends four ``ID`` reads and lets ``rst_ring_n`` fall 3 ns after the read's
   clk_ring edge 12, 13, 14 or 15, counted from the cycle of its first byte, and stay low for 60 ns. The synchronised
   reset thus reaches the node after the read is decided (edge 13) and before it is answered. As for every clk_ring
   reset, the bench requires ``ring_out`` to be 0 from the fifth clk_ring edge after the fall until the bytes that
   arrive after the release come out, 16 cycles after it, so no answer of the cut-off read may appear. A read in the
   first cycle after the release must be answered as usual.

Mutants and coverage
--------------------

signoff's mutants check, with its default draw, catches 27 of 30 mutants over all modules and 18 of 20 in control
logic. Five survive, and each was examined:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - why no port behaviour shows it
     - caught by
   * - ``dispatch`` ``seq_reset_last`` inverted
     - the report-drop strobe of a clk_seq reset is held through the reset
     - no command can be accepted and no report written during that reset, so the longer drop has nothing to drop
     - nothing, since no behaviour changes
   * - ``registers`` ``decode_error`` term stuck at 0
     - the bridge acknowledges one state early
     - the ring node reads the answer about 40 ns after its request and the access takes about 10 ns, so at the
       specified clock ratio the early acknowledge never changes what it reads
     - nothing, since no behaviour changes
   * - ``channel`` ``table_active`` inverted in ``busy``
     - the channel's gate stays open longer
     - power only
     - ``make gate-check``: channel 1's gate open in the idle window
   * - ``clock_wake`` ``enable`` stuck at 1
     - a regional gate never closes
     - power only
     - ``make gate-check``: channel 3's gate open in the idle window
   * - ``clock_wake`` counter compare inverted
     - the shared gate closes late
     - power only
     - ``make gate-check``: the shared gate open in the idle window

The bench may not reach inside the design, and no port shows a gate that stays open, so no bench run can catch the
three power-only mutants. The idle-power check (``make power-windows``) measures the gates' effect only as one figure
against the 15% limit, so a gate that closes late or not at all in one region can still pass it. The gate check
(``make gate-check``, see `Checks on the layout`_) watches each regional gate in the workload run and catches all
three. Each is kept as a patch in ``tests/gate_mutants/``, in the exact form of signoff's draw: the inverted
``table_active`` in channel 1 alone, the stuck ``enable`` in channel 3's wake register alone and the inverted compare
in the shared region's counter alone. In the workload the inverted compare keeps the shared gate open at every edge
after the reset, so it does more than close late. Coverage reaches 99.1% of lines and 99.0% of branches and runs
in CI with the bench and the mutants.

Faults outside the draw
   ``make bench-faults`` keeps two one-line faults that signoff's draw does not contain as patches in
   ``tests/bench_faults/``, each marked as a deliberate test bug and applied only to a copy of the RTL under
   ``build/``. It builds the bench from the unchanged RTL and from each copy, requires the named run to pass on the
   first and to fail on each copy with the message that the patch gives, and runs in CI.

   The figures below are from ``make bench-faults`` at 9fc3df8.

   - ``target_bound``: the address decode takes channel N as a channel (``target <= N`` for ``target < N``).
     ``test=preempt_ring`` fails on all six accesses to channel 4: each answers performed (status 001) where an
     address error (004) is expected.
   - ``pending_reset``: the ring node keeps an outstanding access through a clk_ring reset and answers it after the
     release. ``test=resets_full`` fails on all four cut-off reads, each with a status byte (002) in an idle cycle,
     eleven clk_ring cycles after the first edge that follows the release.

   Its self-test applies a patch that changes only a comment, and requires the check to report it as not caught.

Checks on the layout
--------------------

signoff judges the netlist, the layout and the timing. The targets that it does not measure are covered by the
project's own scripts, which ``make routed-checks`` runs on the routed block and ``make signoff`` runs after the whole
sign-off. Each fails when it can't run, and each has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - how it fails on a bad input
   * - a pattern through every scan chain
     - ``make scan-shift`` (Verilator, routed netlist)
     - every chain one flop too long
   * - no control output unknown after reset
     - ``make four-state`` (Icarus, RTL)
     - regional gates that never open
   * - insertion delay, skew, gate enables, gated share, per region at SS and FF
     - ``make clock-report``
     - an insertion limit of 0 ps
   * - SLVT share of cells and utilisation
     - ``make block-figures``
     - a limit below any share
   * - idle against full-load standard-cell power, by region
     - ``make power-windows``
     - the two windows swapped; a report without its shared row
   * - each regional gate closed in the idle window and open for commands
     - ``make gate-check`` (Verilator, routed netlist; ``make gate-check-rtl`` on the RTL, in CI)
     - the three power-only mutants, each patched into a copy of the RTL; one wake and one report window held closed in
       the run's own log
   * - hand-off LEF and the late and early Liberty views read and timed at the chip level, against the block's own
       port timing
     - ``make views-check``
     - one clock-to-output arc 2% slower; an early view that carries the late arcs of one output; a LEF without one
       pin
   * - floorplan, pins and scan against the plan
     - ``make check-placed``, in CI
     - ``tests/test_check_floorplan.py``

The clock report judges insertion delay at SS with the specification's 5% late derate on the clock path and prints the
figure without it beside, judges skew without the derate at SS and FF, and reads the gate enable slack with the
derates. Its limits are the specification's targets.

Regional gate check
~~~~~~~~~~~~~~~~~~~

The gate check runs the bench's workload (``test=workload``) under a top of its own, ``tb/gate_tb.sv``, which logs the
ENA and GCLK pins of the five regional gates at every clk_syn edge together with every transfer at the command,
virtual-Z and ring ports and the reset inputs. The gates are found by a Yosys query for ICG cells, in the elaborated RTL
and in the netlist, and the two must list the same five instances (``channel_slot[c].u_gate.u_icg`` and
``u_gate_shared.u_icg``, with ``/`` for the last separator in the netlist). A gate is open at an edge when its GCLK
rises there. ENA and GCLK must agree at every edge, so a fault in the observation itself also fails.

A region's activity is worked out from the ports alone, by the interface specification's rules, and never from the
design's wake logic:

.. list-table::
   :header-rows: 1

   * - region
     - activity
   * - channel c
     - every well-formed command of channel c, from its accepting edge T to its last cycle (s0 + n for a pulse of n
       samples, s0 for a frame step); every ring table access and settings write to channel c or to channel 0xf,
       from the packet's first byte until byte 12 leaves ``ring_out`` 16 clk_ring cycles after it arrived
   * - shared
     - every ring access that the block takes, over the same span; every well-formed command from T until the second
       word of its report leaves the virtual-Z port (s0 for a frame step)
   * - every region
     - the power-up reset, while any reset input is low

The malformed rules in the Commands section of the interface specification decide which commands are well-formed, and
a pulse to a playing channel ends the earlier pulse at its own start. Transfers during the power-up reset are not
counted, because the outputs of a netlist are not defined before its reset has acted. From these the check judges three
rules:

- Closed: in the workload's idle window, a gate passes no clock edge more than 64 clk_syn cycles after the end of its
  region's last activity. The specification gives no drain time of its own, and 64 cycles is its bound for
  ``flux_code`` to reach the idle code after a change, after which a drained channel's clocks stop. The plan closes a
  gate once the pipeline has drained and ``flux_code`` holds the idle code.
- Open for a command: a channel's gate passes every edge from T + 2 to the command's last cycle. The plan fixes the
  wake at one cycle, with the wake register set at C1 and the first gated edge at C2.
- Open for a report: the shared gate passes at least one edge between the edge of a pulse's last sample and the
  departure of its report's second word, because the report FIFO is written on the shared gate.

At least 1,000 idle-window edges must be judged for each gate, so a workload that never reaches a settled idle window
fails, as do a missing netlist, simulator or gate, an unreadable log line and a bench run without BENCH PASS.

On the release 1.2 block (run 018, its ``6_final.v``) and on the RTL, the check gives the same figures. On the
release 1.3 block (run 021) it passed as well, and its self-test caught all three mutants:

.. list-table::
   :header-rows: 1

   * - gate
     - idle edges judged, closed
     - open in the idle window
     - commands kept open, woken from closed
   * - channel 0
     - 3,000, 3,000
     - never
     - 125 of 125, 1
   * - channel 1
     - 2,655, 2,655
     - 34 edges, for the ``BIAS`` write
     - 125 of 125, 1
   * - channel 2
     - 3,000, 3,000
     - never
     - 125 of 125, 1
   * - channel 3
     - 3,000, 3,000
     - never
     - 125 of 125, 1
   * - shared
     - 2,265, 2,265
     - 136 edges, for the four ring accesses
     - an edge for each of 500 reports

The gates of the routed netlist opened and closed at the same edges as the RTL's at every edge after the first, where
the netlist's random start shows all gates open before the reset acts. After its last pulse each channel gate passed
33 more edges and then closed, well inside the 64 allowed, and the first command to each channel found its gate closed
at T and T + 1 and open from T + 2. Each mutant fails on the closed rule for its own region, open at every judged idle
edge. ``make gate-check-rtl`` takes about 50 s from an empty build folder, nearly all of it the four Verilator builds of
the RTL and its mutant copies, and ``make gate-check`` about 3 minutes, of which the netlist build is 2.5 minutes and
its run 1 s.

The check has limits. In the workload only the first command to each channel finds its gate closed, so the one-cycle
wake is seen four times. A gate is never required to open for a ring access, only to close after one, and the closed
rule allows 64 cycles where the gates of run 018 need 33, so a gate that closes up to 31 cycles later still passes. Frame
steps, pulses cut by the next one and ``vz_ready`` stalls are covered by the rules but do not occur in the workload. A
reset after power-up abandons work in a way that the rules do not follow, so a log with one is refused as a failure.
The open rules are not broken by any of the mutants, so after every passing run the check holds one wake and one report
window of the same log closed and must fail on both.

Known gaps
----------

- The idle code is not checked before a channel's coefficient entry for its bias is loaded.
- ``vz_data`` is not checked while ``vz_valid`` is low, and ``scan_out`` is not checked by the functional bench.
- Not tested: the partial all-channel table write that races a pulse, the window of eight ring cycles after a clk_syn
  reset in which an access may still be refused, ``ERRORS`` saturation at 65,535, and opcode bytes with bits [7:2] set.
- The ring phase of each run is fixed in its vectors; another phase needs regenerated vectors.
- The accesses cut off by ``rst_ring_n`` after their decision are ``ID`` reads, so no run judges whether a write cut
  off there lands. Of the channel numbers from N to 14, reads try 4 and 5, and writes and table accesses 4 alone.
- A ``STATUS`` read may take any of three cycles, and in simulation the design takes the first or the second, never the
  last. So a busy span whose start or end moves one cycle later fails the ``status`` run, but one that moves a cycle
  earlier passes it. A copy of the RTL whose busy span ends with the last sample's C21 tag instead of the port register
  passed every run.
- ``STATUS`` is not read during a reset or in the eight ring cycles after one.
- The raced writes start 0.3 ns after the deciding edge, so no test has ``rst_syn_n`` fall shortly before a write is
  decided. Reads raced by the reset and settings writes raced by it are not judged, since a read changes nothing and
  the reset clears the settings.
- Several rules of the interface specification are stated more exactly than the bench judges them: ``cmd_ready``
  high whenever an entry is free, the first report word within two ``clk_seq`` cycles of the last sample, the
  ``clk_seq`` edges at which ``cmd_ready`` drops and the logic is reset, and an access decided in the first two
  ``clk_ring`` edges of ``rst_ring_n``. No run measures these bounds at their edges.
