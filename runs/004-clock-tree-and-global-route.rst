004: scan chains, clock trunk and global route
==============================================

The placed design (run 003) was stitched into sixteen scan chains after global placement, given its clock trunk and
regional trees, repaired for setup and hold at SS and FF, and routed globally.

Scan chains 0 to 13 run on clk_syn with 565 or 566 flops each, chain 14 on clk_seq with 188 and chain 15 on clk_ring
with 246. Each runs east and back west within its band, so both ends sit near the west-edge pins, and none ends on a
synchroniser's first stage. The scan shift simulation passed on all sixteen chains of the placed netlist.

Clock report after the tree, with estimated parasitics and clock wires on M5 (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - clk_syn insertion min / mean / max (ps)
     - 321 / 353 / 375
     - 200 / 230 / 248
     - at most 350
   * - clk_seq insertion min / mean / max (ps)
     - 354 / 359 / 364
     - 196 / 200 / 204
     - at most 350
   * - skew within clk_syn / clk_seq / clk_ring (ps)
     - 54 / 9 / 17
     - 47 / 8 / 15
     - at most 80
   * - skew clk_syn to clk_seq at the 198 crossing paths (ps)
     - 22
     - 38
     - at most 80
   * - gate enable setup slack (ps)
     - +487 to +660
     -
     -
   * - clk_syn flops behind a gate
     - 92.2% (7,297 of 7,916)
     -
     - at least 85%

Timing after the tree (ps), placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS clk_syn / clk_seq / clk_ring
     - hold WNS clk_syn / clk_seq / clk_ring
   * - func SS
     - +71.9 / +238.7 / +4,289
     - +15.8 / +37.5 / +48.9
   * - func FF
     - +298.7 / +558.3 / +4,485
     - +13.8 / +19.7 / +20.1
   * - shift SS
     - above +5,100
     - +30.4 / +37.5 / +48.9
   * - shift FF
     - above +5,400
     - +20.0 / +19.7 / +20.1

TNS was 0 everywhere. Hold repair added 9,732 buffers (4.3% more area), most of them on the QN-to-SI hops of the scan
chains, where neighbouring flops give almost no delay. Global route then added 420 more and showed no overflow on any
layer (15.6% usage, M2 31.7%, 516 mm of wire). Utilisation rose from 50.1% to 53.0%. SLVT stayed at 0%.

Insertion delay misses the 350 ps target at SS by up to 25 ps on clk_syn and 14 ps on clk_seq. The trunk to the gates
takes about 165 ps and the regional trees about 180 ps. Two causes show in the layout picture: placement left the west
and east ends of the core nearly empty and packed the logic towards the middle, so the channel 0 and 3 gates sit away
from their registers, and the balancing pads overshoot by up to 12 ps since each step is about 18 ps. The next run
should keep each channel's logic in its region (a region per channel, or a lower placement density) before the tree
is touched.

Two faults were found in the flow's own scripts and fixed at their cause for the next run: the clock balancing gave
an inserted buffer and its output net one name, which makes the netlist illegal Verilog, and the clk_seq padding took
a path's start point for a clock pin. The databases of this run predate both fixes.

Not run: anything after global route. Detailed routing was started on this database (run 005).
