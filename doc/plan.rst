Juvisy-PMS implementation plan
==============================

Juvisy-PMS is a four-channel flux modulation synthesizer for the tunable couplers of a superconducting quantum
controller. Each channel turns pulse commands into a stream of 16-bit flux DAC codes at one code per 1 GHz cycle. The
tone comes from a phase-coherent oscillator, is shaped by a stored envelope, is offset by a flux bias and is mapped
through the coupler's inverse flux-to-frequency curve. Stark-phase accumulators integrate the squared envelope and
report a virtual-Z correction for both qubits of the pair when a pulse ends. Tables and settings arrive over the chip's
100 MHz register ring. The block is built in ASAP7 as one flat hard macro, top module and sign-off level ``pms``, and
sits in a strip between the pulse sequencer to the north and the flux DAC array to the south.

What is visible at the ports and registers is in the Juvisy-PMS interface specification. This document
is the plan behind it: the units, the pipeline, the clocks, the floorplan and the budgets, with their derivations.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
     - estimated cells
   * - ``cmd_intake``
     - clk_seq
     - port register, well-formedness check, credits, ``cmd_ready``, ``ERRORS``
     - 400
   * - ``dispatch``
     - clk_syn, ungated
     - clk_seq phase tracking, capture on the unaligned edge, channel start
     - 600
   * - ``channel`` (x N)
     - clk_syn, one gate each; the phase accumulator ungated
     - pulse control, oscillator, sine, envelope, tone, inverse curve, Stark accumulators, output register
     - 11,500 each
   * - ``vz_report``
     - clk_syn write (shared gate), clk_seq read
     - report collection, 3N-entry FIFO of word pairs, virtual-Z port
     - 1,500
   * - ``ring_node``, ``ring_bridge``
     - clk_ring, clk_syn
     - packet parse and forward, four-phase handshake
     - 1,200
   * - ``registers``
     - clk_syn, shared gate
     - shadow settings, ID, address decode
     - 1,500
   * - ``reset_ctrl``, ``clock_wake``
     - all
     - reset synchronisers and stagger, regional wake counters
     - 200

The wrappers ``sram_sine``, ``sram_envelope``, ``sram_coef``, ``clock_gate``, ``sync`` and ``reset_sync`` hold every
macro, clock gate and synchroniser. At N = 4 the estimate was about 51,000 cells before scan, clock tree and hold
buffers. The first synthesis gave 80,976 cells (run 001): 17,796 per channel, mostly the two Stark
multiply-accumulates and the prefix adders, and 9,780 for the shared logic. The channel count was left open between
3 and 5 until then. Three channels would come nearest 50,000 cells (about 63,000) but give only 3 GS/s against the
specification's 4.0, so N stays at 4.

Channel pipeline
----------------

C0 is the ``clk_seq`` edge that accepts a command. Each row is the ``clk_syn`` cycle at whose end the result is
registered. A start delay d shifts every row from C3 on by d cycles, and sample k by k more.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - C1
     - command captured in clk_syn on the unaligned edge after C0 (ungated); the channel's wake register set
   * - C2
     - first gated edge; the pulse controller loads the command
   * - C3
     - envelope address; frame phase = accumulator + pulse phase
   * - C4
     - quarter-wave fold: quadrant, index, fraction; SRAM addresses registered
   * - C5, C6
     - sine and envelope reads, outputs registered
   * - C7 to C9
     - slope x fraction and add; envelope x amplitude and shift
   * - C10
     - quadrant sign
   * - C11, C12
     - tone = sine x scaled envelope
   * - C13
     - add the bias, saturate, segment and offset; coefficient address registered
   * - C14, C15
     - coefficient read
   * - C16 to C21
     - Horner evaluation (a x dx + b) x dx + c, each multiply in two stages
   * - C22
     - round and saturate into the port register

The fixed latency L = 22 + d is at most 24 cycles, as the requirements ask, and leaves no spare stage. A path that
misses at placement is therefore cut by moving work between stages, not by adding one. The Stark path (scaled
envelope squared, times k_a and k_b, two 32-bit accumulators) runs beside C9 to C14 and is off the latency path.
The phase accumulator's three-input 32-bit add is done as a carry-save stage and one fast adder in a single cycle.

Clocks, gates and crossings
---------------------------

clk_syn (1.0 GHz) and clk_seq (500 MHz) come from one PLL with aligned rising edges and are timed both ways, so every
path between them has 1 ns. clk_syn tracks which of its edges are aligned from a clk_seq toggle register. It loads a
value from a clk_seq register on the unaligned edge after the edge that launched it, and a clk_syn register that clk_seq
reads is loaded on an unaligned edge, so it is stable through the aligned edge that reads it. No timing exception is
used between the two. One path departs from that rule: when the report FIFO is empty, the virtual-Z port loads the
oldest report straight from its channel's report registers, which can change on an aligned edge. That saves a
``clk_seq`` cycle, without which trains with start delay 2 drop ``cmd_ready`` every other cycle, and the path is timed
at 1 ns like every other crossing between the two clocks.

clk_ring (100 MHz) is asynchronous. Ring accesses cross to clk_syn through one four-phase request and acknowledge
handshake with two-flop synchronisers. Opcode, address and data are held without reset until acknowledged, and the read
data and status are held the same way on the way back. The clk_syn half of the bridge is ungated and wakes the shared
region, so a ring access is seen with every gate closed.

Resets are synchronised into their own domain by two-flop synchronisers, and every register uses a synchronous reset
or none, since ASAP7's scan flops have no asynchronous reset. A domain's reset request is passed to the other domains.
``cmd_ready`` drops first, the logic behind it resets one ``clk_seq`` edge later, and release runs the other way. While
clk_syn is in reset every regional gate is forced open, so the synchronous resets reach every gated register.

Five regional gates sit on the clk_syn trunk, one per channel and one shared. A channel's gate opens for a command, a
table access or a settings write, and closes once the pipeline has drained and ``flux_code`` holds the idle code. Each
gate's enable comes straight from its wake register, which sits on the ungated branch and is loaded a cycle ahead. The
wake register is placed freely between the command intake and its gate (see Floorplan), and ``make clock-report``
checks the enable's setup and hold at every gate. That path loses the difference between leaf and gate latency
(about 200 ps) and still has 500 ps or more to spare, so nothing but that register may drive an enable. Ungated clk_syn flops are the phase accumulators, the wake
registers, the dispatch capture registers and the clk_syn half of the ring bridge, about 8% of the clk_syn flops
(620 of 7,917 in the released block, run 025) against the limit of 15%.

Clock trunk and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The clocks enter at the middle of the north edge. The clk_syn root buffer sits at the entry and drives a balanced
east-west spine through the logic band. Each channel gate sits at its region's centre on the spine and the shared gate
at the middle, and a tree is built below each gate. The SRAM clock pins hang on their region's tree at its mean
arrival. clk_seq sinks sit in the shared region, and its tree is padded to clk_syn's latency at the crossing flops.
clk_ring runs from the west edge registers to the east edge registers through the shared region.

.. list-table::
   :header-rows: 1

   * - stage
     - budget at SS (ps)
   * - port and root buffer
     - 40
   * - spine to the farthest gate, 180 um on M5 and M6 with two repeaters
     - 100
   * - clock gate
     - 40
   * - regional tree, three levels
     - 130
   * - total insertion (limit 350)
     - 310
   * - skew within a clock and between clk_syn and clk_seq at crossing flops (limit 80)
     - 60

The figures are read as follows. Insertion is the latest rising arrival at any register or SRAM clock pin of the
clock, from its pin, at SS with extracted parasitics and the 5% late derate on the clock path; the figure without the
derate is reported beside it. Skew within a clock is the latest minus the earliest of the same arrivals without the
derate, and skew between clk_syn and clk_seq is the largest difference between the launching and capturing clock pins
over the timed paths between the two clocks. Both skews are judged at SS and at FF. ``make clock-report`` reads them
this way on the routed block.

The built trunk differs from this plan in three ways. The pin drives the centre buffer of the spine directly, without
a root buffer. Each gate stands at the middle of its registers' span, which with the channels held in their regions
lies within 1.5 um of the region's centre. The branches are balanced by pads on the global route's wires (see Clock
trunk). Every clock cell that the trunk script and the tree builder place is SLVT: with the gates out at the region
centres, the spine reaches 158 um from the centre to the outer gates, and in LVT clk_syn insertion came to 350.7 ps on
the tree's estimate (runs/019). In run 020 clk_syn insertion at SS is 287.4 ps with the derate (273.7 ps without), and
clk_syn skew is 34.9 ps at SS and 43.0 ps at FF, within this plan's 60 ps budget.

The SRAM clock pins need the macros' 50 ps of hold at FF. Clocking them at their region's mean arrival rather than
early keeps the skew budget, so the flops that drive SRAM inputs stay out of SLVT, and one or two hold buffers per
SRAM input (about 1,000 to 1,500 cells for the 764 inputs) are in the area budget.

Floorplan
---------

The outline is 5:1 with the long edges north and south, set by the strip in the chip floorplan. Its area follows from
the macros, the cell area after the scan swap and the starting utilisation of 52% (cells, taps and macros over the
core).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - macro area, 4 x (8.93 x 42.0 + 16.72 x 42.0 + 16.72 x 21.6) um2
     - 5,754 um2
   * - standard-cell area from the first synthesis
     - 10,441 um2
   * - scan swap, 8,542 flops at 0.0729 um2 more each
     - 623 um2
   * - tie cells and taps
     - 170 um2
   * - core area at 52%, 16,990 / 0.52
     - 32,673 um2
   * - core height from (5H - 2.16)(H - 2.16) = 32,673 with 1.08 um margins, rounded to 296 rows of 0.27 um
     - 79.92 um (die 82.08 um)
   * - core width
     - 408.19 um (die 410.40 um)

The plan had assumed 8,100 um2 of cells and an outline of about 365 x 73 um; the first synthesis set the figures above.
The regions run west to east: channel 0, channel 1, shared, channel 2, channel 3. The shared region is 12% of the
width (48.98 um) and sits under the clock and command pins, leaving 89.80 um for each channel. A channel's memories
take 53.2 um of it, with two pin channels of 5.4 um. A channel's three SRAMs
stand against the north edge of its region. All their signal pins are on one long side (west at R0, on horizontal M4),
so the macros stay R0 or MY and are paired so that two pin edges face across one vertical routing channel of at least
5 um that opens into the logic band. The channel's datapath fills the band under its SRAMs, about 37.8 um high
(57.2 um under the coefficient memory), and the column beside them, and flows south to its own flux pins.

During global placement each channel's datapath (the cells of its ``u_channel``) is held in a placement region of
its own, the channel's strip less its memories and their 1.08 um halos. The wake counters, the gates, the shared
logic, the ring's registers and every buffer join no region, and the placer keeps them out of the channel regions,
so the shared logic fills the shared strip and each wake counter sits there beside the command intake, which feeds
it. The regions are taken off after global placement, so that legalisation, the clock tree and repair place their
cells freely. The placement density of 0.62 caps each region a little above the channel's own use of it (0.56).
Without the regions the placer packed the channels towards the middle of the core (runs/006, runs/019).

The memories' pins are M4 squares at multiples of 48 nm from their origin, so a memory must also sit where its pins
fall on the M4 tracks. Against the north edge the coefficient memory's pins fell half a track off, and the router could
reach them only by vias straight up from each pin, which collide at its 144 nm pin pitch (runs/007). The floorplan
script therefore moves each memory down by rows until its pins are on the tracks, which puts the coefficient memories
1.08 um below the edge.

Pins: the clocks at the middle of the north edge with the resets beside them, ``cmd_*`` and ``vz_*`` on the north
edge either side of them, each channel's ``flux_*`` on the south edge centred under its region, ``ring_in`` on the west
edge and ``ring_out`` on the east edge at the same heights, and scan on the west edge below the ring. Every pin has a
fixed position, computed from the outline and the regions (the integration notes give the table). The resets moved
from the west edge to the north one because a neighbouring copy must be reached across the gap for every pin on the
west edge, and the ring pins face each other so that copies join by straight wires.

Power grid: M1 and M2 followpins, M5 vertical straps crossing the SRAMs' M4 supply rails, M6 horizontal and M7 vertical
straps, and the block's supply pins on M8 horizontal straps. Signal routing uses M2 to M7.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, so a port's own register sees the whole remainder.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside
   * - ``cmd_valid``, ``cmd_data``
     - clk_seq, 2.0 ns
     - 0.9 ns in
     - 1.04 ns after 60 ps of uncertainty, to the port register
   * - ``cmd_ready``
     - clk_seq
     - 0.9 ns out
     - 1.04 ns from its register
   * - ``vz_valid``, ``vz_data``, ``vz_ready``
     - clk_seq
     - 1.0 ns
     - 0.94 ns
   * - ``flux_code``, ``flux_valid``
     - clk_syn, 1.0 ns
     - 0.4 ns out
     - 0.57 ns from the port register, placed over its pins
   * - ``ring_in``, ``ring_out``
     - clk_ring, 10 ns
     - 4.5 ns
     - 5.2 ns
   * - scan, and every port in shift
     - 10 ns
     - 4.0 ns
     - 5.7 ns

Report path and FIFO depth
--------------------------

Each pulse gives two virtual-Z words and the port carries one word per ``clk_seq`` cycle, so pulses of at least 4N
samples (16) keep the port fast enough for N channels that chain pulses. A report entry holds both words, and each
well-formed pulse reserves one from its acceptance until its second word leaves. The credit loop of a minimum pulse is
its 16 samples, the 22-cycle latency and about 9 more cycles to report and send both words, about 47 ``clk_syn``
cycles. A channel chaining 16-sample pulses has three pulses reserved at a time, so the FIFO holds 3N entries (12) and
four such channels run with ``cmd_ready`` always high.

The two rules that make a command malformed when it starts in the same cycle as the channel's previous command, or
less than 4N cycles after its previous pulse, keep the report spacing of every channel at 4N cycles or more. Reports
enter the FIFO one per ``clk_seq`` cycle, so N pending reports are written within 2N cycles, well inside that spacing,
and one held report per channel is enough.

Scan
----

Sixteen scan chains, every chain within one clock domain: fourteen of 565 or 566 flops on clk_syn, one of 188 on
clk_seq and one of 246 on clk_ring (8,350 flops in run 017), none ending on a synchroniser's first stage. ASAP7's scan flop SDFHx1 has only an inverted output, so the chains invert. Synthesis maps flops to DFFHQN
(DFFHQx4 is not used) and an odb script swaps them for their scan twins after the floorplan, then stitches them by
location after placement. The regional gates take their test enable from ``scan_en``. The scan ports stand in the RTL
with ``scan_out`` tied low until the chains are stitched.

Power
-----

With all gates closed, the clk_syn trunk, the four phase accumulators, the clk_seq and clk_ring logic and leakage
remain. The plan puts that near 8% of full load, against the requirement's 15%. The sustained workload in the
testbench gives a full-load window, with every channel chaining pulses, and an idle window, and power is measured on
each from the gate-level activity.

Static IR drop is held to 2.5% per rail, taking 3.0 mW for each envelope SRAM and 2.0 mW for each of the other SRAMs.
Both the power and the drop figures rest on the SRAMs' typical-only views and are estimates.
