Clock trunk
===========

clk_syn reaches its 7,916 registers and 12 SRAM clock pins through a trunk that the flow builds by script before the
tree builder runs. The clock pin drives a drop straight down to a centre buffer in the logic band. The centre buffer
drives an east-west spine with three taps, and the taps drive the five regional clock gates and the buffers of the
ungated branches. The tree builder then adds one tree below each gate and each ungated buffer, and leaves everything
above them alone. The trunk is written by ``flow/scripts/clock_trunk.tcl``, and the balancing pads and the SRAM pin
buffers by ``flow/scripts/clock_balance.tcl``. This note describes the trunk as built in run 017 (``6_final.odb`` of
that run with its ``6_final.spef``), so that the chip's clock can be matched to it. Run 017 replaced run 015, the block
of release 1.1, and run 018, the block of release 1.2, repeated run 017 byte for byte. Run 017's trunk came out as in
run 015, with every trunk cell in the same place, and its insertion figures per branch differ from run 015's by at most
2.1 ps and its skews by at most 2.5 ps.

Entry
-----

The three clock pins sit side by side at the middle of the north edge, on M5 at x = 206.9 to 207.1 um. clk_syn drives
only the centre buffer (``clk_syn_centre``, BUFx24). There is no buffer at the pin. The drop is 46 um of M5 straight
south from the pin to the centre buffer, between x = 206.4 and 207.2 um, with short M4 steps between tracks (1.8 um in
all). The clock reaches the buffer's input at 20 ps at SS. The centre buffer sits at the spine's height, which is the
median height of the gated registers when the trunk is built (y = 35.5 um in run 017). It drives the spine taps and
nothing else, so neither arm of the spine loads the other through the drop.

Spine
-----

The spine is one net, ``clk_syn_spine``, from the centre buffer to three BUFx12f taps one row above it.
``clk_syn_spine_west`` stands halfway between the gates of channels 0 and 1 as the trunk places them,
``clk_syn_spine_middle`` at the shared gate, 4 um east of the centre buffer, and ``clk_syn_spine_east`` halfway between
the gates of channels 2 and 3. Each tap drives the gates and ungated buffers of its own side. Their positions in
run 017 are in the table below.

No layer, width or shielding rule is set on the trunk nets, so the router chose them. In run 017 both arms of the spine
run on M6 at the layer's default width of 32 nm, the west arm 74 um long at y = 28.3 um and the east arm 69 um at
y = 27.9 to 28.2 um, and short M5 wires join them to the centre buffer and the taps. At SS the clock reaches the west
tap's input at 72.8 ps, the east tap's at 73.9 ps and the middle tap's at 61.9 ps. The wires from the taps to the gates
run on M4, M5 and M6 on the west side (13 um of them on M6) and on M4 and M5 in the middle and on the east side. A rule
of double width and spacing on M4 to M7 was tried on the trunk nets and taken out again, because the detailed router
could not clear about 50 violations where the wide wires met their vias and pins.

Regional gates and ungated branches
-----------------------------------

The trunk places each gate (ICGx4) on the spine at the middle of the span of its registers, read between the 2nd and
98th percentile of their x, and an ungated buffer (BUFx4f) 2 um east of it. The spine taps stand halfway between the
gates of their side. Up to run 012 each gate stood at its region's centre, with the taps halfway between region
centres. The tree builder then planned the trees of channels 0 and 3 from a root far from most of their registers, and
in run 012 that left clk_syn insertion at 352.0 ps. Run 013 was the first with the gates at their registers and
measured 320.2 ps.
A region without ungated registers loses its buffer again, which in run 017 left buffers in channel 1, the shared
region and channel 2. In run 017 the trunk placed the gate of channel 0 at x = 128.5 um, 83 um east of its region's
centre (x = 46.0 um), and the gate of channel 3 at x = 297.3 um, 67 um west of its centre (x = 364.4 um), in the
regions of channels 1 and 2, where many of their registers are. Gates and buffers are placed but not fixed, and the
clock tree stage moves them towards their registers. It moved the five gates by 0.2 to 8.4 um along the spine and 5 to
17 um north of it, and the gates of channels 0 and 3 ended 75 um east and 68 um west of their region centres. Nothing
moves them after the clock tree stage. The table gives every trunk cell but the pads, with the pads ahead of it and the
clk_syn sinks below it.

This table and the stage table further down are written from the clock report by
``make clock-report PMS_DOC=doc/clock.rst PMS_RUN=017``, with ``BUILD`` set to the build folder of run 017 and
``PMS_HANDOFF`` set outside it, so that the build's own hand-off reports stay as the run wrote them.

.. trunk table begin

Run 017, /work/r017/build/flow/results/asap7/pms/base/6_final.odb with extracted parasitics (6_final.spef).

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - x, y (um)
     - placed in
     - pads ahead
     - clk_syn sinks below
   * - ``clk_syn_centre``
     - BUFx24
     - 207.7, 35.5
     - shared
     -
     - 7928
   * - ``clk_syn_spine_west``
     - BUFx12f
     - 137.6, 35.8
     - channel_1
     -
     - 3341
   * - ``channel_slot[0].u_gate/u_icg``
     - ICGx4
     - 120.7, 41.4
     - channel_1
     - 0
     - 1593
   * - ``channel_slot[1].u_gate/u_icg``
     - ICGx4
     - 146.4, 40.9
     - channel_1
     - 0
     - 1593
   * - ``clk_syn_free_channel_1``
     - BUFx4f
     - 171.0, 32.3
     - channel_1
     - 4
     - 155
   * - ``clk_syn_spine_middle``
     - BUFx12f
     - 211.9, 35.8
     - shared
     -
     - 1074
   * - ``u_gate_shared/u_icg``
     - ICGx4
     - 212.6, 53.1
     - shared
     - 3
     - 937
   * - ``clk_syn_free_shared``
     - BUFx4f
     - 205.4, 45.5
     - shared
     - 5
     - 137
   * - ``clk_syn_spine_east``
     - BUFx12f
     - 280.5, 35.8
     - channel_2
     -
     - 3513
   * - ``channel_slot[2].u_gate/u_icg``
     - ICGx4
     - 260.5, 41.2
     - channel_2
     - 0
     - 1593
   * - ``clk_syn_free_channel_2``
     - BUFx4f
     - 280.6, 47.9
     - channel_2
     - 2
     - 327
   * - ``channel_slot[3].u_gate/u_icg``
     - ICGx4
     - 296.7, 45.2
     - channel_2
     - 0
     - 1593

.. trunk table end

The branches are balanced twice. After the trees are built, pads (BUFx2) go ahead of each gate and ungated buffer on
placement estimates. The global route stage then routes the clock nets, takes every one of those pads out and balances
again on the global route's wires, so the final pads are sized on the better estimate. A branch is padded towards the
slowest branch's mean arrival by the delay that one pad was seen to add in the round before (22.2 to 25.0 ps on the
global route in run 017). A pad goes in where a branch is short by at least 0.7 of that delay and comes out where the
branch is more than 3 ps past the slowest one.

In run 017 the global route stage took out the 33 pads of the first balance and put in 32: 14 on clk_syn branches, 9 at
SRAM pins and 9 on clk_seq. The slowest branch was channel 3's gated one, and the gates of channels 0 and 3 were within
0.7 of a pad of it and got none. The gates of channels 1 and 2 got a pad in the first round, which put them 12 and 8 ps
past it, and ended without one. Channel 2's gate alternated between none and one pad before it settled. The shared gate
ended with 3 pads, and the ungated buffers of channel 1, the shared region and channel 2 with 4, 5 and 2. The balance
runs at most five rounds. In run 017 the fifth round changed nothing, so every branch ended where the global route's
estimate last put it. On the extracted wires the branches came out 14.5 to 27.1 ps earlier than that estimate (SS with
the derate), and the branch means now lie between 264.0 ps (channel 1 gated) and 282.4 ps (channel 3 gated) at SS. The
shared gated branch is at 279.7 ps.

The ungated registers hang on the three ungated buffers by where they were placed when the trunk was built, not by
module. In run 017 there are 619 of them, 7.8% of the clk_syn registers, against about 2% in the plan. The phase
accumulators alone are 4.0%, and the clk_syn half of the ring bridge, which holds the copied access and its result, is
another 2.2%.

.. list-table::
   :header-rows: 1

   * - ungated registers (run 017)
     - count
     - branch
   * - phase accumulators, 80 per channel
     - 320
     - 155 of channels 0 and 1 on ``clk_syn_free_channel_1``, 158 of channels 2 and 3 on
       ``clk_syn_free_channel_2``, 7 on ``clk_syn_free_shared``
   * - clk_syn half of the ring bridge
     - 171
     - 169 on ``clk_syn_free_channel_2``, 2 on ``clk_syn_free_shared``
   * - dispatch capture
     - 75
     - ``clk_syn_free_shared``
   * - wake registers, 7 per gate
     - 35
     - ``clk_syn_free_shared``
   * - virtual-Z report
     - 14
     - ``clk_syn_free_shared``
   * - reset control and its synchroniser
     - 4
     - ``clk_syn_free_shared``

Regional trees and SRAM clock pins
----------------------------------

The tree builder uses BUFx12f only. In run 017 each channel's tree has four levels (one root buffer, two or four, then
eight, then 83 to 95 leaf buffers for 1,590 registers), the shared tree three levels (one, four, then 51 leaf buffers
for 937 registers) and the ungated trees two levels (channel 1 and shared) or three (channel 2). The registers sit 3 to
5 um from their leaf buffer on average and 46 um at most (channel 3). The trees follow their registers wherever
placement put them, and the channels spread well beyond their regions. Of channel 0's gated registers 814 sit in its
own region, 494 in channel 1's and 282 in the shared region. Channel 3 has 933 in its own region, 364 in the shared
region and 293 in channel 2's, and channel 2 has 395 in the shared region.

The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so the trunk script
takes the SRAM clock pins off before the trees are built. Afterwards each pin gets its own BUFx4f beside it, fed from
the level above the nearest leaf buffer, or from one level higher where the pin would still be late, with BUFx2 pads
ahead of it where it would be early. The aim is the region's mean register arrival within 12 ps, and it is set again on
the global route's wires together with the branches. In run 017 all twelve pins hang on the second level of their
channel's gated tree. Every pin in channels 1, 2 and 3 has one pad, and channel 0's have none. At SS the pins arrive
between 6.2 ps before (channel 0) and 6.2 ps after (channel 2) their channel's mean register arrival.

clk_seq
-------

clk_seq has no trunk. Its 188 registers sit in the shared region (176) and at the edge of channel 2's region (12), on
one tree of three levels (one, 8, then 16 BUFx12f). The balancing script pads the pin until clk_seq's mean arrival at
the crossing flops is within a pad of clk_syn's there, on placement estimates and again on the global route. In run 017
this took 9 BUFx2 pads in a chain between the pin and the tree, and the clock reaches the tree's first buffer at
182.8 ps at SS. At the crossing flops the two clocks then differ by at most 32.7 ps at SS and 27.9 ps at FF.

clk_ring
--------

clk_ring's 246 registers hang on a three-level tree (one, 2, then 11 BUFx12f) straight from the pin, without pads,
since clk_ring is asynchronous to both other clocks and has no insertion limit. The plan runs it from the west edge
registers to the east edge registers through the shared region. In run 017 240 of the registers were placed in
channel 2's region and the other 6 in the shared region, and the farthest is 77 um from its leaf buffer. The latest
sink is at 135.5 ps at SS.

Latency by stage
----------------

The plan splits the 310 ps of clk_syn insertion into four stages (the plan, section Clock trunk and budgets). The
table compares them with the built trunk. The insertion limit of 350 ps is judged at SS with the 5% late derate of the
functional constraints applied to the clock path, and the figures without the derate are given beside it. The report
counts any buffer between the pin and the centre buffer as the root stage. Since there is none, its row is empty and
the drop and the centre buffer fall into the spine row, which is therefore read against the first two budgets
together (140 ps).

.. stage table begin

Run 017, /work/r017/build/flow/results/asap7/pms/base/6_final.odb with extracted parasitics (6_final.spef).
The rise of the mean arrival over each stage, over the five gated branches (ps).

.. list-table::
   :header-rows: 1

   * - stage
     - budget at SS
     - SS
     - SS with the derate
     - FF
   * - port and root buffer
     - 40
     - none
     - none
     - none
   * - spine to the gate input, pads included
     - 100
     - 107 to 148
     - 113 to 155
     - 67 to 84
   * - regional gate
     - 40
     - 23 to 26
     - 24 to 27
     - 13 to 15
   * - regional tree to the registers
     - 130
     - 109 to 148
     - 114 to 156
     - 66 to 96
   * - clk_syn insertion, earliest / mean / latest sink (limit 350)
     - 310
     - 247.7 / 274.5 / 312.9
     - 260.1 / 288.2 / 328.5
     - 147.7 / 167.8 / 211.8
   * - clk_seq insertion, earliest / mean / latest sink (limit 350)
     -
     - 259.6 / 264.3 / 267.5
     - 272.6 / 277.5 / 280.9
     - 144.3 / 148.5 / 151.3

.. stage table end

The four channel branches reach their gate's input at 107 to 111 ps at SS, inside 140 ps. Of that, the drop takes
20 ps, the centre buffer 37 ps, the spine wire 15 to 16 ps to the outer taps and the taps 31 to 32 ps. The shared
branch reaches its gate at 148 ps because its three pads (61 ps) bring its shorter tree up to the others. The gates
take 23 to 26 ps against 40. The channel trees have four levels where the plan counted three, and take 131 to 148 ps
against 130, while the shared tree with its three levels takes 109 ps. The latest sink is a channel 3 register at
312.9 ps at SS and 328.5 ps with the derate, 21.5 ps inside the limit. clk_seq's latest sink is at 267.5 ps and
280.9 ps with the derate.

Run 008, the first routed block, had a root buffer at the pin (23 ps that isolated nothing), routed the east arm of
the spine on M4 so that the east tap saw the clock 20 ps after the west tap, and balanced on placement estimates only.
Its latest clk_syn sink came to 377.6 ps with the derate and clk_seq's to 364.2 ps, both over the limit.

Reports
-------

``make clock-report`` measures the routed database at SS and FF with its extracted parasitics and writes three short
reports to ``build/handoff/clock/`` (``PMS_HANDOFF`` moves them).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``clock_SS.txt``
     - insertion and skew per branch and per clock, with and without the derate, the skew between clk_syn and
       clk_seq at the crossing flops, the gate enables' setup and hold slack and the gated share, each against its
       limit
   * - ``clock_FF.txt``
     - the same at FF, where the insertion is for information and the skew limits apply
   * - ``clock_stages.txt``
     - the arrival at the end of every stage of every branch at SS with and without the derate and at FF, the plan's
       budgets, the trunk cells and the routed layers of the trunk nets, where each branch's registers are placed, and
       the ungated registers by module

Insertion is the latest rising arrival at a register or SRAM clock pin, so SRAM pins count towards the limit. Skew is
the spread of the same arrivals without the derate, within a clock, and between the clocks it is the largest
difference between the launching and capturing clock pins of a timed crossing path. A miss at either corner fails
the run. The target then runs the report once more with an insertion limit of 0 ps and requires it to fail on clk_syn's
insertion.

Run 017 passes every clock figure at both corners:

.. list-table::
   :header-rows: 1

   * - figure (run 017)
     - limit
     - SS
     - FF
   * - clk_syn insertion, with the derate (ps)
     - 350 at SS
     - 328.5
     - 222.3
   * - clk_seq insertion, with the derate (ps)
     - 350 at SS
     - 280.9
     - 158.9
   * - skew within clk_syn / clk_seq / clk_ring (ps)
     - 80
     - 65.2 / 7.9 / 25.6
     - 64.1 / 7.1 / 18.0
   * - skew between clk_syn and clk_seq at the crossing flops (ps)
     - 80
     - 32.7
     - 27.9
   * - gate enable slack, worst setup / hold (ps)
     - 0
     - 521.8 / 183.9
     - 739.0 / 94.4
   * - clk_syn registers behind a gate
     - 85%
     - 92.2%
     - 92.2%

The skew within clk_syn is 65.2 ps at SS and 64.1 ps at FF, over the plan's budget of 60 ps but inside the
specification's limit of 80 ps. Most of it is in channel 3's gated tree (51.8 ps at SS and 57.4 ps at FF), whose
registers reach 46 um from their leaf buffers.
