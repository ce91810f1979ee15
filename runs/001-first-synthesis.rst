001: first synthesis and the channel count
==========================================

The first synthesis of the whole block at N = 4 (ORFS on asap7, Yosys with ``read_slang``, hierarchy kept, no ABC,
LVT and RVT) gave 80,976 cells, 8,350 of them flops, with 5 clock gates and 12 SRAMs. Standard-cell area was
10,441 um2. The plan had estimated about 51,000 cells and 8,100 um2.

.. code-block:: text

   81679  1.6E+04 pms
   Chip area for top module '\pms': 16030.468840
     of which used for sequential elements: 2490.847200 (15.54%)

A channel alone came to about 13,800 cells, against 11,500 in the plan. Most of the difference is in the two 16 x 16
Stark multiply-accumulates and the prefix adders that the channel needs because the mapped ``+`` came out as ripple
chains. The control units came to about 7,800 cells, mostly the report FIFO of 12 pairs.

The channel count was to be set between 3 and 5 to come nearest 50,000 cells. Three channels would give about 48,000
cells, but at one sample per channel per cycle they reach only 3 GS/s, and the specification's sustained rate is
4.0 GS/s. So N stays at 4, the smallest count that meets the rate, and the block is about 1.6 times the estimate and
under the specification's ceiling of 100,000 cells. The outline was sized from this synthesis (see run 002).
