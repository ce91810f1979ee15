Integration notes
=================

The block is delivered as a hard macro, ``pms``, to be placed in the strip between the pulse sequencer and the flux
DAC array. Eight copies serve the chip's 32 couplers. This note covers what the chip team needs beyond the interface
specification: the views, the pins, the clocks, the reset order and the budgets that the chip must keep.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``pms.gds``
     - ASAP7 layers, fill included
   * - abstract
     - ``pms.lef``
     - signal pins on M5 on the north and south edges and on M4 on the west and east edges, supply pins on M8
   * - timing
     - ``pms_SS.lib``, ``pms_FF.lib``, ``pms_TT.lib``
     - one session per corner, so that no corner's delays leak into another's view
   * - netlist
     - ``pms.v``
     - scan stitched, with the clock tree, without taps and fill
   * - parasitics
     - ``pms_SS.spef``, ``pms_FF.spef``, ``pms_TT.spef``
     - extracted from the routed wires; the kit has one extraction rule set, so the three files are the same
   * - constraints
     - ``pms_func.sdc``, ``pms_shift.sdc``
     - the block's own constraints, by mode

The timing views are written from the functional SDC without its driving cells, derates and uncertainty, and with no
source latency, so their arcs are the block's own delays from its pins. The chip applies its own drivers and margins.
The SRAMs have typical views only, so every corner's arcs through the memories rest on their typical timing and are
estimates.

Placement in the chip
---------------------

The outline is 5:1 with its long edges north and south. The north edge faces the sequencer (clocks in the middle,
commands and virtual-Z words either side), the south edge faces the DAC array (each channel's 17 flux pins under
that channel), the ring enters on the west short edge and leaves on the east one, and the resets and the scan ports are
on the west edge. The macro may be mirrored about its vertical axis only if the ring's direction is reversed along with
it, so in practice all eight copies are placed R0 in a row, each ring output abutting the next block's input.

Clocks
------

clk_syn and clk_seq must come from the same PLL with aligned rising edges, and the chip's clock tree must deliver them
to the block's pins with the same latency, within the chip's own skew budget. The block's insertion delay from its clock
pins to its registers and SRAM clock pins is at most 350 ps at SS, so the DAC array's capture clock can be matched to
it. clk_ring is asynchronous to both. In scan shift the tester drives all three clock pins at 100 MHz.

Resets
------

Each reset pin is asynchronous and active low. At power-up all three are asserted together and held for at least
ten cycles of clk_ring with every clock running. Afterwards each can be asserted alone. The block drops ``cmd_ready``
before it resets the logic behind the command port, so the sequencer needs no reset order of its own. What each reset
does to traffic in flight is in the interface specification, section Resets.

Power
-----

The supply pins VDD and VSS are horizontal M8 straps across the full width, which the chip's grid reaches from above. The block's static drop is held to 2.5% of the supply, with the SRAMs at 3.0 mW per envelope memory and
2.0 mW per other memory. The chip's grid above M8 must leave room for its own share of the drop.
