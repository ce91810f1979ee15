022: STATUS register as an ECO on release 1.3
=============================================

Run 022 is three attempts at the functional ECO of eco/01-status-register, each on run 021's final database, which
carries release 1.3's checksums and which make rebuilds from release 1.3's reversed sources (the base synthesis at
560875b gave ``1_synth.odb`` byte for byte equal to run 021's). Each attempt ran ``make eco`` from the new RTL's
synthesis to the final GDS in a build folder of its own. The third, at the scripts of f5b4ec8, is the method of
release 1.4.

The logic step found the same patch every time. Of 8,486 compare points, 19 differed before the patch, all in the ring
bridge (answer data, answer status, state and register strobe). The script re-drove ``decode_error`` and
``register_data[15:0]``. All sixteen read-data bits change, because release 1.3 put channel 0's ``KA`` setting on the
read data of the refused 0x0002 and release 1.4 returns the busy bits and zeros. The new netlist's cone of those nets
holds 751 cells. 168 of them match no start net and were added, and 153 start cells were left without a load and
removed. No compare point differed after the patch on new values, and with one load move left out 4 did.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup SS, block (ps)
     - setup SS, through new cells (ps)
     - cells added / removed
   * - 1 (560875b scripts, before sizing)
     - new cells as synthesized
     - +44.3
     - +44.3
     - 168 / 153
   * - 2
     - new cells sized to their loads, a buffer on each start net with more than 8 new loads
     - +73.1
     - +135.2
     - 174 / 153
   * - 3 (f5b4ec8)
     - start nets that only lost loads keep their wires
     - +75.0
     - +138.6
     - 174 / 153

In the first attempt the worst path ran from ``copy_address[0]`` through the new decode into ``answer_data[3]``. The
re-synthesised multiplexer reads the address bits directly, so ``copy_address[0]`` went from 19 loads to 57 and its
INVx4 gave a 248 ps slew, and x1 cells drove 8 to 9 fF of wire at about 115 ps each. Sizing each new cell by its
fanout and wire length (29 cells) and a BUFx4f for the new loads of six start nets moved the new logic's worst path
to +135.2 ps. The block's worst path then was release 1.3's own, from the clk_syn reset synchroniser into
``shadow_bias[47]``, 2.7 ps worse than in release 1.3, because the reset tree's net behind ``u_registers/_3061_`` had
lost two loads to removed cells and was laid again. Keeping the wires of the 48 nets that only lost loads gave back
1.9 ps of it. The remaining 0.8 ps lies in 0.3 fF more on that net and 0.2 ps less capture latency, where the router
mended wires beside the new cells.

The routers converged in each attempt. Violations by iteration in the third were 1,364, 132, 91, 2, 2, 0 for the
functional ECO (17 minutes on 12 threads) and 112, 35, 33, 2, 2, 0 for the hold and slew ECO that follows (17
minutes). The first attempt's route stopped once on a pin without access point (DRT-1231) on a channel 1 flop 2 um
from a rerouted net, and ``flow/eco_clear_pins.txt`` now clears that cell's nets from the start. The hold and slew
ECO found no hold endpoint under its margin and put five BUFx12f at drivers that the new loads had slowed:
``pulsing[0]`` (436 ps), ``pulsing[3]`` (458 ps), and three ``shadow_kb`` bits (310 to 345 ps).

The sign-off on the third attempt's build (``signoff/pms_eco.toml`` with its paths pointed at that build) passed
every check but the goals and the record. ``frozen`` passed all seven items with the 153 removed cells excepted, and
``equiv`` proved the ECO'd netlist against the new synthesis. The setup goal, release 1.3's +75.8 ps at SS, failed
at +75.0 ps, and the record check failed until ``runs/signoff.csv`` holds release 1.4's figures.

Left for the next attempt: the loss sits on ``u_registers/_3061_`` (INVx4, 46 loads, 90 ps), which has 0.76 um of
decap fill on its east side in the ECO'd layout. An INVx6 or INVx8 fits there without moving the cell, so a routed
setup step that sizes such a start cell in place, for paths that fall below release 1.3's margin, should recover
the 0.8 ps. It was not tried here.
