019: channels in their own regions, fixed pins, and the clock trunk in SLVT
===========================================================================

The plan's floorplan puts each channel's datapath in the band under its own memories, flowing south to its flux
pins. Release 1.2 did not build it that way: the placer packed the logic towards the middle of the core, so that
channel 0 had only 52% of its cells in its own strip and channel 3 57%, and both ends of the core were nearly empty
under their memories. Two earlier attempts at holding the channels in place failed: a lower placement density
stretched the register read mux across the block (runs/006), and placement regions with the memories in their groups
diverged and lost 76 ps (runs/009). This is the third attempt, together with the fixed pin plan
(``flow/scripts/pins.tcl``), whose flux pins now stand under each region's centre.

Placement
---------

Each variant repeated the flow from synthesis to ``3_place.odb`` with the new pins, at 4 threads, and was judged by
``scripts/placement_figures.tcl`` at SS with ideal clocks and the placement's wire estimate. Release 1.2 is run
018's ``3_place.odb``. The "inside" row is the share of a channel's cells whose centre lies in its own strip.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - pins only
     - density 0.46
     - regions, density 0.46
     - regions, no routability
     - regions, wake counters free
   * - median x of channels 0 to 3 (um)
     - 89 / 139 / 273 / 325
     - 89 / 139 / 273 / 324
     - 57 / 105 / 282 / 363
     - 54 / 143 / 279 / 370
     - 53 / 143 / 278 / 369
     - 56 / 144 / 274 / 363
   * - inside their strip, channels 0 to 3 (%)
     - 52 / 93 / 81 / 57
     - 53 / 92 / 81 / 57
     - 65 / 62 / 49 / 66
     - 99 / 100 / 100 / 99
     - 99 / 99 / 100 / 99
     - 99 / 100 / 100 / 99
   * - half-perimeter wire length (um)
     - 334,714
     - 335,576
     - 379,898
     - 401,444
     - 408,346
     - 393,932
   * - register read mux slack (ps)
     - +144.0
     - +84.0
     - +40.4
     - +134.9
     - +183.2
     - +214.5
   * - clk_syn WNS (ps)
     - +124.9
     - +84.0
     - +40.4
     - +84.1
     - +92.0
     - +129.1
   * - clk_seq WNS (ps)
     - +244.0
     - +268.6
     - +291.9
     - +150.6
     - +219.2
     - +181.5

The regions hold each channel's ``u_channel`` cells in the channel's strip less its memories. In the first two region
variants the wake counters were in their channel's group too. The worst paths then ran from the command register
(``u_cmd_intake/command``) to every channel's wake counter, since the command fans out from the shared region to all
four. With the wake counters left free they sit in the shared region beside the command intake, and their one
output, the gate's enable, has several hundred ps to spare. Global placement with regions does not reach its
overflow target: it reverts to its best iteration at an overflow of 0.19 to 0.25 and legalisation moves cells by up
to 9.3 um. With no routability inflation the placer reached its iteration limit at an overflow of 0.195 and lost
37 ps against the last variant, so the flow keeps routability on. The density of 0.62 caps each region a little
above its channel's own use of it (2,440 of 4,356 um2, 0.56). Asked for less, the placer raises the target to that
share and leaves no room for its inflation.

The last variant went into the flow (553cb20). The register read mux, which lost 140 ps when the logic spread without
regions, keeps +214.5 ps, because the regions leave the shared logic packed in the middle. Placement is the same at 4
and 8 threads: run 019's ``3_place.odb`` at 8 threads gave the same figures.

Clock tree
----------

Run 019 is one ``make signoff`` at 2371be9 from an empty build folder. With the channels in their regions, the
clock trunk puts each gate at the middle of its registers' span, now within 1.5 um of its region's centre:

.. code-block:: text

   clock_trunk: channel_0 gate at x = 47.41 um, registers from 5.19 to 89.63 um, region centre 45.98 um
   clock_trunk: channel_3 gate at x = 363.52 um, registers from 320.59 to 406.45 um, region centre 364.36 um

(release 1.2: channel 0 at 128.54 um, registers from 51.88 to 205.19 um). The spine now reaches 158 um from the
centre to the outer gates, and the clock report on the tree's database (``4_cts.odb``, placement estimate) put
clk_syn insertion at 350.7 ps at SS with the derate, against 322.9 ps in release 1.2 on the same kind of estimate.
Release 1.2 gained 5.6 ps from there to its routed figure, so the routed block would miss the 350 ps limit. The
stage table shows where the time went, on channel 1's gated branch at SS without the derate:

.. list-table::
   :header-rows: 1

   * - arrival at (ps)
     - release 1.2
     - run 019, LVT
     - run 019 placement, SLVT
   * - spine tap input
     - 79.5
     - 101.1
     - 94.0
   * - gate input
     - 113.9
     - 150.8
     - 134.4
   * - gate output
     - 138.8
     - 179.3
     - 157.0
   * - latest register clock pin
     - 293.0
     - 334.0
     - 283.2

The tree below the gate is as long as before (154 and 155 ps); the spine to the gate took 37 ps more. Two trunk
changes tried on run 019's placement made it worse. Three centre buffers, one for each arm, loaded the drop with
three BUFx24 inputs (24.4 to 34.7 ps at the buffers' inputs) and delayed channel 1's latest register by 7 ps, and
BUFx24 taps in addition loaded the arms and delayed it by another 8 ps. The clock cells were then made SLVT (the trunk's buffers and gates, the memory clock buffers and the
tree builder's buffer), with every other SLVT cell on the don't-use list. Synthesis mapped the same cells as before.
On the same placement the estimate fell to 297.4 ps with the derate (283.2 ps without), skew within clk_syn to 27.7
ps at SS and 39.3 ps at FF, and crossing skew to 12.7 ps at SS. That change is at 328c372, and run 019 was stopped
in its detailed route, since its tree was already known to be over the limit. Run 020 builds the block at 328c372.
