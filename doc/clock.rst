Clock trunk
===========

clk_syn reaches its 7,916 registers and 12 SRAM clock pins through a trunk that the flow builds by script before the
tree builder runs. The clock pin drives a drop straight down to a centre buffer in the logic band. The centre buffer
drives an east-west spine with three taps, and the taps drive the five regional clock gates and the buffers of the
ungated branches. The tree builder then adds one tree below each gate and each ungated buffer, and leaves everything
above them alone. The trunk is written by ``flow/scripts/clock_trunk.tcl``, and the balancing pads and the SRAM pin
buffers by ``flow/scripts/clock_balance.tcl``.

This note describes the trunk as built in run 020 (``6_final.odb`` of that run with its ``6_final.spef``), the candidate
for release 1.3, so that the chip's clock can be matched to it. Run 020 is one ``make signoff`` from an empty build
folder at 328c372. Against run 017, whose figures release 1.2 carried, three things changed. Each channel's datapath is
held in its own placement region, the pins stand at fixed positions, and every buffer and gate of the trunk and the
trees is SLVT. The figures come from ``make clock-report`` on run 020's final database and from the logs of its clock
tree and global route stages, and the pin positions, wire segments and cell counts were read from the same database with
OpenROAD. Run 020's sign-off result is not covered here.

Entry
-----

Six pins sit at the middle of the north edge on M5, 0.96 um apart: ``rst_seq_n``, ``rst_syn_n``, ``clk_seq``,
``clk_syn``, ``clk_ring`` and ``rst_ring_n`` from west to east. clk_syn is at x = 205.164 um, over the shared region.
It drives only the centre buffer (``clk_syn_centre``, BUFx24), and there is no buffer at the pin. In run 020 the drop is
48.1 um of M5 straight south from the pin at x = 205.16 um, with no step to another layer, and the clock reaches the
centre buffer's input at 24.0 ps at SS (25.2 ps with the derate, 13.1 ps at FF). The buffer's output follows at 58.1 ps,
so the buffer itself takes 34.1 ps. The centre buffer stands under the pin at the spine's height, which is the median
height of the gated registers when the trunk is built (y = 33.9 um in run 020). It drives the spine taps and nothing
else, so neither arm of the spine loads the other through the drop.

Spine
-----

The spine is one net, ``clk_syn_spine``, from the centre buffer to three BUFx12f taps one row above it.
``clk_syn_spine_west`` stands halfway between the gates of channels 0 and 1 as the trunk places them,
``clk_syn_spine_middle`` at the shared gate, and ``clk_syn_spine_east`` halfway between the gates of channels 2 and 3.
Each tap drives the gates and ungated buffers of its own side. In run 020 the outer taps stand at x = 92.6 and
319.1 um, 113 um either side of the centre buffer and just inside the regions of channels 1 and 2, and the middle tap
1.4 um west of the centre buffer. With the gates at their region centres, the spine reaches 158 to 159 um from the
centre buffer to the outer gates, where run 017's reached 87 and 89 um.

No layer, width or shielding rule is set on the trunk nets, so the router chose them. In run 020 the west arm runs on
M6 for 111.7 um at y = 26.8 um. The east arm runs on M6 for 85.5 um at y = 25.6 um and then on M4 for its last 27.8 um,
at the taps' height. Short M5 wires of 7 to 9 um join the arms to the centre buffer and the taps. At SS the clock
reaches the west tap's input at 87.4 ps, the east tap's at 86.2 ps and the middle tap's at 62.1 ps. Although the east
arm ends on M4, the east tap sees the clock 1.2 ps before the west one. The wires from the taps to the gates and ungated
buffers run on M4 and M5 (90.8 and 46.4 um on the west side, 2.1 and 26.3 um in the middle, 51.1 and 28.6 um on the
east side), except for 37.8 um of M6 on the way to channel 3's gate. A rule of double width and spacing on M4 to M7 was
tried on the trunk nets in an earlier run and taken out again, because the detailed router could not clear about 50
violations where the wide wires met their vias and pins.

Regional gates and ungated branches
-----------------------------------

The trunk places each gate (ICGx4) on the spine at the middle of the span of its registers, read between the 2nd and
98th percentile of their x, and an ungated buffer (BUFx4f) 2 um east of it. The rule dates from run 013. Placement then
packed channels 0 and 3 towards the middle of the block, and with the gates at their region centres the trees of those
channels grew from a root far from most of their registers, which had left clk_syn insertion at 352.0 ps in run 012.
Since run 019 each channel's datapath is held in its own region, so the middle of its registers is the region's centre
again. In run 020 the trunk put every gate within 1.5 um of its region's centre, for example channel 0's at
x = 47.41 um for registers from 5.19 to 89.63 um and a centre at 45.98 um, and channel 3's at x = 363.52 um for
registers from 320.59 to 406.45 um and a centre at 364.36 um. In run 017 the same rule had put these two gates 83 um
east and 67 um west of their centres.

Gates and buffers are placed but not fixed. In run 020 the clock tree stage moved the channel gates about 4 um north of
the spine and the shared gate about 3 um south of it, and they ended 0.3 to 1.1 um from their region centres. It moved
the ungated buffers by up to 40 um along the spine and 25 um across it, so that each stands among its registers.
Nothing moves them after the clock tree stage, and ``4_1_cts.odb`` and ``6_final.odb`` hold them at the same places.
A region without ungated registers would lose its buffer again, but in run 020 every region has some, so all five
buffers stay. The table gives every trunk cell but the pads, with the pads ahead of it and the clk_syn sinks below it.
Every cell in it is SLVT, which the report leaves out of the master's name.

This table and the stage table further down are written from the clock report by
``make clock-report PMS_DOC=doc/clock.rst PMS_RUN=020``, with ``FLOW_RESULTS`` set to the results folder of run 020,
and ``FLOW_REPORTS`` and ``PMS_HANDOFF`` set outside its build folder, so that the build's own reports stay as the run
wrote them.

.. trunk table begin

Run 020, /work/r020/build/flow/results/asap7/pms/base/6_final.odb with extracted parasitics (6_final.spef).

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
     - 206.0, 33.9
     - shared
     -
     - 7928
   * - ``clk_syn_spine_west``
     - BUFx12f
     - 92.6, 34.2
     - channel_1
     -
     - 3346
   * - ``channel_slot[0].u_gate/u_icg``
     - ICGx4
     - 47.0, 37.7
     - channel_0
     - 0
     - 1593
   * - ``clk_syn_free_channel_0``
     - BUFx4f
     - 85.8, 43.3
     - channel_0
     - 4
     - 75
   * - ``channel_slot[1].u_gate/u_icg``
     - ICGx4
     - 136.9, 37.7
     - channel_1
     - 0
     - 1593
   * - ``clk_syn_free_channel_1``
     - BUFx4f
     - 99.3, 48.5
     - channel_1
     - 4
     - 85
   * - ``clk_syn_spine_middle``
     - BUFx12f
     - 204.6, 34.2
     - shared
     -
     - 1236
   * - ``u_gate_shared/u_icg``
     - ICGx4
     - 204.7, 30.6
     - shared
     - 3
     - 937
   * - ``clk_syn_free_shared``
     - BUFx4f
     - 206.3, 58.5
     - shared
     - 4
     - 299
   * - ``clk_syn_spine_east``
     - BUFx12f
     - 319.1, 34.2
     - channel_2
     -
     - 3346
   * - ``channel_slot[2].u_gate/u_icg``
     - ICGx4
     - 274.8, 37.7
     - channel_2
     - 0
     - 1593
   * - ``clk_syn_free_channel_2``
     - BUFx4f
     - 282.1, 29.0
     - channel_2
     - 3
     - 81
   * - ``channel_slot[3].u_gate/u_icg``
     - ICGx4
     - 364.1, 37.7
     - channel_3
     - 0
     - 1593
   * - ``clk_syn_free_channel_3``
     - BUFx4f
     - 326.2, 17.7
     - channel_3
     - 4
     - 79

.. trunk table end

The branches are balanced twice. After the trees are built, pads (BUFx2 in LVT) go ahead of each gate and ungated
buffer on placement estimates. The global route stage then routes the clock nets, takes every one of those pads out
and balances again on the global route's wires, so the final pads are sized on the better estimate. The arrivals are
the flow's own, at SS with the derate. A branch is padded towards the slowest branch's mean arrival by the delay that
one pad was seen to add in the round before (19.0 to 20.9 ps on the global route in run 020). A pad goes in where a
branch is short by at least 0.7 of that delay and comes out where the branch is more than 3 ps past the slowest one.
The balance runs at most five rounds.

In run 020 the global route stage took out the 35 pads of the first balance and put in 34: 19 ahead of the ungated
buffers, 3 ahead of the shared gate, 4 at SRAM pins and 8 on clk_seq. The slowest branch was channel 2's gated one at
276.6 ps, and the four channel gates were within 0.7 of a pad of it and got none. The shared gate ended with 3 pads,
and the ungated buffers of channels 0 to 3 with 4, 4, 3 and 4 and the shared one with 4. Channel 1's ungated buffer
went from four pads to three and back to four, and the fourth round changed nothing, so every branch ended where the
global route's estimate last put it. On the extracted wires the branch means came out between 0.7 ps later (channel 1
gated) and 11.8 ps earlier (shared gated) than that estimate, where run 017's had come out 14.5 to 27.1 ps earlier. At
SS without the derate they now lie between 248.9 ps (channel 3 gated) and 264.2 ps (channel 1 ungated).

The ungated registers hang on the ungated buffers by where they were placed when the trunk was built, not by module. In
run 020 there are 619 of them, 7.8% of the clk_syn registers. The phase accumulators alone
are 4.0%, and the clk_syn half of the ring bridge, which holds the copied access and its result, is another 2.2%. With
the channels in their regions, each phase accumulator hangs on its own channel's buffer, but for six registers near a
region boundary (five of channel 0's on channel 1's buffer and one of channel 3's on channel 2's). Placement puts the
phase accumulators of channels 0 and 1 on either side of their common boundary (x = 80 to 106 um) and channel 3's at the
west edge of its region (x = 320 to 331 um), so the ungated buffers of those channels stand there and not beside their
gates. Channel 2's buffer serves registers from x = 244 to 319 um.

.. list-table::
   :header-rows: 1

   * - ungated registers (run 020)
     - count
     - branch
   * - phase accumulators, 80 per channel
     - 320
     - 75 of channel 0 on ``clk_syn_free_channel_0``, 5 of channel 0 and 80 of channel 1 on
       ``clk_syn_free_channel_1``, 80 of channel 2 and 1 of channel 3 on ``clk_syn_free_channel_2``, 79 of channel 3
       on ``clk_syn_free_channel_3``
   * - clk_syn half of the ring bridge
     - 171
     - ``clk_syn_free_shared``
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

The tree builder uses BUFx12f only. In run 020 each channel's gated tree has four levels (one root buffer, four, eight,
then 94 to 96 leaf buffers for 1,590 registers), and the shared gated tree three (one, four, then 55 leaf buffers for
937 registers). The ungated trees of the channels have two levels (one, then eight) and the shared ungated tree three
(one, two, then 20). Every channel's gated registers now sit in its own region, but for 2 of channel 2's in the shared
region and 4 of channel 3's in channel 2's, where in run 017 channel 0 had 776 of its 1,590 outside its region. The
registers sit 2.8 to 4.3 um from their leaf buffer on average in every branch but channel 2's ungated one (10.8 um).
Apart from two strays, no register is more than 25.6 um from its leaf buffer (channel 3's gated tree). The strays are a
channel 2 register of the table access (``u_table_access/sine_address[0]``), placed at x = 244 um and 53.7 um from its
leaf buffer, and the channel 3 phase accumulator register on channel 2's ungated tree, 57.7 um from its own.

The tree builder also hangs dummy loads on its nets to even out their load. In run 020 there are 464 of them, 418
inverters (RVT and LVT) and 46 BUFx12f, none of which drives anything. The cell report of the final stage counts the
inverters as clock inverters.

The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so the trunk script
takes the SRAM clock pins off before the trees are built. Afterwards each pin gets its own BUFx4f beside it, fed from
the level above the nearest leaf buffer, or from one level higher where the pin would still be late, with BUFx2 pads
ahead of it where it would be early. The aim is the region's mean register arrival within 12 ps, and it is set again on
the global route's wires together with the branches. In run 020 all twelve pins hang on the second level of their
channel's gated tree. The coefficient memories of channels 1 and 3 and the envelope and sine memories of channel 2 have
one pad each, and the other eight none. At SS the pins arrive between 9.2 ps before (channel 0) and 12.6 ps after
(channel 3) their channel's mean register arrival. The last of them is thus 0.6 ps past the aim, which the balance met
on the global route's estimate.

Clock cells in SLVT
-------------------

Every buffer and gate that the trunk script, the tree builder and the SRAM pin step put on the clock path is SLVT: the
centre buffer (BUFx24), the taps and tree buffers (BUFx12f), the ungated and SRAM pin buffers (BUFx4f) and the five
gates (ICGx4). The balancing pads stay BUFx2 in LVT, and the tree builder's dummy loads are mostly RVT and LVT
inverters. Every other SLVT cell is on the flow's don't-use list. In run 020's final database that makes 665 SLVT cells,
all of them clock cells, out of 79,064 cells without fill and tap cells, against the specification's limit of 35%.

The change followed run 019, the first run with the channels in their regions. Its gates stood at the region centres
and its spine reached 158 um from the centre buffer to the outer gates. In LVT the clock report on its clock tree
database put clk_syn insertion at 350.7 ps at SS with the derate on placement estimates, against 322.9 ps for release
1.2 on the same kind of estimate. With the clock cells in SLVT the same placement gave 297.4 ps, and run 020's routed
figure is 287.4 ps.

The chip should know three things about it. Flat timing of the block needs the kit's SLVT Liberty files for the buffers
and the clock gate beside the LVT and RVT ones. The insertion falls from 273.7 ps at SS to 189.1 ps at FF (without the
derate), to 0.69 of the SS figure, and the capture clock of the DAC array should be matched to these figures at each
corner rather than scaled from one. And the pads scale with the corner while the wires hardly do. The spine wire takes
28 to 29 ps at both corners, and a pad takes 20.3 ps at SS and 11.3 ps at FF. The shared branches, which make up with
pads for a short spine and a shallower tree, are 11 to 13 ps ahead of channel 1's gated branch at SS and 27 to 29 ps
ahead at FF. That is why the skew within clk_syn is 43.0 ps at FF against 34.9 ps at SS.

clk_seq
-------

clk_seq has no trunk. In run 020 its 188 registers all sit in the shared region, on one tree of three levels (one, 8,
then 16 BUFx12f). The balancing script pads the pin until clk_seq's mean arrival at the crossing flops is within a pad
of clk_syn's there, on placement estimates and again on the global route. In run 020 the global route stage put in 9
BUFx2 pads and took one out again, since the ninth put clk_seq 13.5 ps past clk_syn. The remaining 8 form a chain
between the pin and the tree, and the clock reaches the tree's first buffer at 167.2 ps at SS. At the crossing flops
the two clocks then differ by at most 21.5 ps at SS and 36.9 ps at FF, both times between a Stark report register of
channel 0 (``u_stark/report_valid``) and the virtual-Z report (``u_vz_report/vz_data[27]``).

clk_ring
--------

clk_ring's 246 registers hang on a three-level tree (one, 2, then 14 BUFx12f) straight from the pin, without pads,
since clk_ring is asynchronous to both other clocks and has no insertion limit. The plan runs it from the west edge
registers to the east edge registers through the shared region. In run 020 all 246 registers were placed in the
shared region, the farthest 19.3 um from its leaf buffer, and the latest sink is at 84.8 ps at SS. In run 017 240 of
them had been in channel 2's region and the latest sink was at 135.5 ps.

Latency by stage
----------------

The plan splits the 310 ps of clk_syn insertion into four stages (the plan, section Clock trunk and budgets). The
table compares them with the built trunk. The insertion limit of 350 ps is judged at SS with the 5% late derate of the
functional constraints applied to the clock path, and the figures without the derate are given beside it. The centre
buffer does the work of the plan's root buffer, so the report counts the clock pin, the drop and the centre buffer as
the root stage, and the spine, its tap and any pads up to the gate's input as the spine stage.

.. stage table begin

Run 020, /work/r020/build/flow/results/asap7/pms/base/6_final.odb with extracted parasitics (6_final.spef).
The rise of the mean arrival over each stage, over the five gated branches (ps).

.. list-table::
   :header-rows: 1

   * - stage
     - budget at SS
     - SS
     - SS with the derate
     - FF
   * - clock pin, drop and centre buffer
     - 40
     - 58
     - 61
     - 33
   * - spine, tap and pads to the gate input
     - 100
     - 65 to 86
     - 68 to 90
     - 50 to 58
   * - regional gate
     - 40
     - 19 to 23
     - 20 to 24
     - 12 to 15
   * - regional tree to the registers
     - 130
     - 89 to 111
     - 94 to 117
     - 58 to 74
   * - clk_syn insertion, earliest / mean / latest sink (limit 350)
     - 310
     - 238.8 / 254.6 / 273.7
     - 250.7 / 267.3 / 287.4
     - 146.0 / 168.4 / 189.1
   * - clk_seq insertion, earliest / mean / latest sink (limit 350)
     -
     - 231.7 / 237.1 / 242.7
     - 243.3 / 249.0 / 254.8
     - 132.3 / 137.6 / 143.1

.. stage table end

In run 020 the root stage takes 58 ps at SS against its 40 ps budget, 24.0 ps of it in the drop and 34.1 ps in the
centre buffer. The four channel branches still reach their gate's input at 122.9 to 128.7 ps, inside the 140 ps of the
first two budgets together. Of the spine stage, the spine wire takes 28 to 29 ps to the outer taps, the taps 29 to
30 ps and the wires from the taps to the gates 7 to 13 ps. The shared branch reaches its gate at 143.7 ps because its
three pads (60.9 ps) bring its shorter tree up to the others. The gates take 19 to 23 ps against 40. The channel trees
have four levels where the plan counted three, and take 104 to 111 ps against 130, while the shared tree with its
three levels takes 89 ps. The latest sink is a channel 1 register at 273.7 ps at SS and 287.4 ps with the derate,
62.6 ps inside the limit, where run 017's latest sink was at 328.5 ps with the derate. clk_seq's latest sink is at
242.7 ps and 254.8 ps with the derate.

Run 008, the first routed block, had a root buffer at the pin (23 ps that isolated nothing), routed the east arm of
the spine on M4 so that the east tap saw the clock 20 ps after the west tap, and balanced on placement estimates only.
Its latest clk_syn sink came to 377.6 ps with the derate.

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
insertion. On run 020 it did so, at 287.4 ps.

Run 020 passes every clock figure at both corners:

.. list-table::
   :header-rows: 1

   * - figure (run 020)
     - limit
     - SS
     - FF
   * - clk_syn insertion, with the derate (ps)
     - 350 at SS
     - 287.4
     - 198.5
   * - clk_seq insertion, with the derate (ps)
     - 350 at SS
     - 254.8
     - 150.2
   * - skew within clk_syn / clk_seq / clk_ring (ps)
     - 80
     - 34.9 / 11.0 / 6.6
     - 43.0 / 10.7 / 5.7
   * - skew between clk_syn and clk_seq at the crossing flops (ps)
     - 80
     - 21.5
     - 36.9
   * - gate enable slack, worst setup / hold (ps)
     - 0
     - 539.6 / 196.3
     - 734.4 / 107.4
   * - clk_syn registers behind a gate
     - 85%
     - 92.2%
     - 92.2%

The skew within clk_syn is 34.9 ps at SS and 43.0 ps at FF, inside the plan's budget of 60 ps, where run 017's 65.2 ps
had been over it. Within any one branch it is at most 21.3 ps at either corner, so most of it lies between branches,
as described under Clock cells in SLVT.
