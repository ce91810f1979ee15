Integration notes
=================

The block is delivered as a hard macro, ``pms``, of 410.40 x 82.08 um, to be placed in the strip between the pulse
sequencer and the flux DAC array. Eight copies serve the chip's 32 couplers. These notes give what the chip team needs
beyond the interface specification.

Every figure below comes from run 024, one ``make signoff`` from an empty build folder at commit 0f93f9d. Run 025,
the release build at 308bfd7, repeated it byte for byte from the synthesized database to the final one and the views,
and ended SIGNOFF PASS with every project check on the routed block passing. In both runs timing met setup and hold
in both modes at every corner.

Registers
---------

Software reaches the block over the register ring. The block's own registers are these, and the interface
specification (Address map) gives the channels' settings and tables and the timing of every access.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - read
     - 0x504D_5304 for four channels
   * - 0x0001
     - ``ERRORS``
     - read, write
     - malformed commands counted up to 65,535; a write clears the count
   * - 0x0002
     - ``STATUS``
     - read
     - bit c is 1 while channel c is busy with a pulse, so that a table access of channel c would be refused busy

A write or a broadcast write to ``ID`` or ``STATUS`` answers with the address-error status. Tables are loaded while
their channel is idle, and a loader can read ``STATUS`` first instead of retrying a refused access. Releases up to 1.3
answered every access of 0x0002 with the address-error status.

Views
-----

The LEF is byte for byte that of releases 1.3 and 1.4, so the pin table, the outline and the placement rules below
stand. The six Liberty views are new and replace the earlier ones, as do the GDS, the netlist and the SPEF files.

``make views`` builds the hand-off views from the routed database into ``build/views/``. The LEF and the six Liberty
files are committed under ``views/`` as well, and the sign-off requires them to equal the built ones byte for byte.
Those committed are run 024's.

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
     - ``pms_SS.lib``, ``pms_FF.lib``, ``pms_TT.lib`` (late), ``pms_SS_early.lib``, ``pms_FF_early.lib``,
       ``pms_TT_early.lib`` (early)
     - one session per corner, so that no corner's delays leak into another's view
   * - netlist
     - ``pms.v``
     - scan stitched, with the clock tree, without taps and fill
   * - parasitics
     - ``pms_SS.spef``, ``pms_FF.spef``, ``pms_TT.spef``
     - extracted from the routed wires. The kit has one extraction rule set, so the three files differ only in
       their date line
   * - constraints
     - ``pms_func.sdc``, ``pms_shift.sdc``
     - the block's own constraints, by mode

The timing views are written from the functional SDC without its driving cells, derates and uncertainty, and with no
source latency, so their arcs are the block's own delays from its pins. The chip applies its own drivers and margins.

Each corner has a late and an early timing view of the same cell. The late view (``pms_SS.lib``, ``pms_FF.lib``,
``pms_TT.lib``) starts from the model that ``write_timing_model`` writes, and each of its clock-to-output arcs carries
the latest of the block's paths to that pin. That tool gives no earliest arrival, so ``make views`` writes the early
view (``pms_SS_early.lib``, ``pms_FF_early.lib``, ``pms_TT_early.lib``) in the same session. It is a copy of the late
view in which each clock-to-output delay table is lowered by the block's spread between its latest and earliest arrival
at that pin, for that launching clock and output edge. Its setup, hold and clock tree arcs are those of the late view.
The chip reads the late view for setup and the early view for hold. In OpenSTA that is

.. code-block:: tcl

   read_liberty -max pms_FF.lib
   read_liberty -min pms_FF_early.lib

and a flow with delay corners takes them as the late and the early library of the corner. On run 024's views as
committed, OpenSTA times a rising ``cmd_ready`` at FF 223.76 ps after ``clk_seq`` under min and 244.50 ps after it
under max. A chip that reads only the late view gets the latest arrival for hold, which on run 024's block lies up to
45.2 ps at SS and 20.7 ps at FF after the earliest arrival at the SDC's 10 fF load, both on ``cmd_ready``.

We use two files because OpenSTA cannot take the early arcs as a second timing group in one file. It matches the timing
groups of a cell by their pins, role and conditions when it links the library to a corner, so the second of two
``rising_edge`` groups from the same clock gets the first group's tables and is never used. The setup and hold arcs at
the inputs needed no change. ``write_timing_model`` already forms setup from the latest data path to each register and
hold from the earliest, keeping the largest requirement of each. The early view keeps the late view's transition
tables, since in run 024 an output's min slew lies at most 2.38 ps below its max slew at SS (0.89 ps at FF).

``write_timing_model`` puts the whole capacitance of an output net at its driver, so its tables leave out the delay that
the pin wire's resistance adds in charging the chip's load. Some flux pins stand far from their output buffers (in run
020 up to 63 um in Manhattan distance, ``flux_valid[1]``), and uncorrected views put those outputs earlier than the
block, in run 024 by up to 3.7 ps at SS and 3.0 ps at FF (``flux_code[48]``). ``make views`` therefore times the block's
own latest and earliest arrival at every output at the SDC's 10 fF load and moves each late and early clock-to-output
table by its error there, in proportion to the table's load beyond the pin's own capacitance. The tables are exact at
10 fF, and at other loads the correction is that linear share, which no check covers.

``make views-check`` places the macro alone in a wrapper at each corner, reads both views as above under the block's
SDC without derates and uncertainty, and requires every figure of the views to agree with the block's own timing
within 1 ps or 1% of the figure, whichever is larger. It compares the latest arrival at each output under max and the
earliest under min, and the setup and hold at each input. It also reports how far the early arcs lie below the late
ones. The wrapper loads every output with the SDC's 10 fF, the load at which the tables are corrected. On run 024's
views as committed the check passed at all three corners, and its self-test failed, as it should, on a late view with
one arc slowed, on an early view whose ``cmd_ready`` arcs were replaced by the late ones and on a LEF view with one pin
removed.

.. list-table::
   :header-rows: 1

   * - views check, run 024's views as committed
     - SS
     - FF
     - TT
   * - figures compared (latest and earliest clock-to-output, setup, hold)
     - 244, 244, 204, 198
     - 244, 244, 204, 198
     - 244, 244, 204, 198
   * - figures outside the tolerance
     - 0
     - 0
     - 0
   * - largest difference (ps)
     - -0.001 (setup, ``scan_in[15]`` fall)
     - 0.001 (setup, ``cmd_data[65]`` rise)
     - 0.001 (setup, ``ring_in[2]`` fall)
   * - early arcs below the late ones, at most (ps, ``cmd_ready`` rise)
     - 45.2
     - 20.7
     - 29.1
   * - largest load correction in ``make views`` (ps)
     - 3.70 (``flux_code[48]`` rise)
     - 2.95 (``flux_code[48]`` fall)
     - 3.08 (``flux_code[48]`` rise)

A negative difference means that the view is earlier than the block. Every clock-to-output figure, latest and
earliest, lies within 0.001 ps of the block's own at every corner. The check also reports that ``scan_en`` and
``vz_data[2]`` have no timing arc in either the block or the views, and that the LEF has all 229 netlist ports as pins
with both supplies on M8.

Placement in the chip
---------------------

The outline is 5:1 with its long edges north and south. The north edge faces the sequencer and the south edge faces
the DAC array, with each channel's 17 flux pins under that channel. The abstract blocks M1 to M8 over the whole
outline, so every pin is reached from outside the block.

The pins are the interface that the chip plans against, so their positions are fixed. ``flow/scripts/pins.tcl``
computes each position from the outline and the regions and places the pin there, and the CI floorplan check
(``scripts/check_floorplan.py``) fails when any pin of the placed database is off its planned position by more than
1 nm. Every pin is the kit's smallest shape on its layer, 0.024 um wide and 0.084 um deep from the die edge, centred on
a routing track: M5 on the north and south edges, M4 on the west and east edges. The table gives the pin centres as
placed, with the die's lower left corner at (0, 0). A bus runs in bit order from its first pin at the pitch given,
west to east on the north and south edges and south to north on the west and east edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - first pin at (um)
     - pitch (um)
     - last pin at (um)
   * - ``cmd_data[0]`` to ``cmd_data[71]``, ``cmd_valid``, ``cmd_ready``
     - north, M5
     - x = 183.804
     - 0.240
     - x = 201.324
   * - ``rst_seq_n``, ``rst_syn_n``, ``clk_seq``, ``clk_syn``, ``clk_ring``, ``rst_ring_n``
     - north, M5
     - x = 202.284
     - 0.960
     - x = 207.084
   * - ``vz_valid``, ``vz_data[0]`` to ``vz_data[27]``, ``vz_ready``
     - north, M5
     - x = 209.004
     - 0.240
     - x = 215.964
   * - channel 0: ``flux_code[0]`` to ``flux_code[15]``, ``flux_valid[0]``
     - south, M5
     - x = 38.316
     - 0.960
     - x = 53.676
   * - channel 1: ``flux_code[16]`` to ``flux_code[31]``, ``flux_valid[1]``
     - south, M5
     - x = 128.124
     - 0.960
     - x = 143.484
   * - channel 2: ``flux_code[32]`` to ``flux_code[47]``, ``flux_valid[2]``
     - south, M5
     - x = 266.892
     - 0.960
     - x = 282.252
   * - channel 3: ``flux_code[48]`` to ``flux_code[63]``, ``flux_valid[3]``
     - south, M5
     - x = 356.700
     - 0.960
     - x = 372.060
   * - ``scan_out[0]`` to ``scan_out[15]``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``
     - west, M4
     - y = 30.300
     - 0.960
     - y = 61.020
   * - ``ring_in[0]`` to ``ring_in[8]``
     - west, M4
     - y = 61.980
     - 0.960
     - y = 69.660
   * - ``ring_out[0]`` to ``ring_out[8]``
     - east, M4
     - y = 61.980
     - 0.960
     - y = 69.660

North and south pins are centred 0.042 um inside the die edge (y = 82.038 and 0.042 um), west and east pins likewise
(x = 0.042 and 410.358 um). ``clk_syn`` stands at the M5 track nearest the middle of the shared region, and each
channel's ninth flux pin (``flux_code[16c + 8]``) at the M5 track nearest the middle of its region (x = 45.996,
135.804, 274.572 and 364.380 um), which is where the DAC array's inputs for that channel should sit.

The eight copies are placed R0 in a row from west to east. The ring runs through them in that order, from each copy's
``ring_out`` on its east edge to the next copy's ``ring_in`` on its west edge. ``ring_out[i]`` stands at exactly the
height and layer of ``ring_in[i]``, so the ring between two neighbours is nine straight M4 wires across the gap. A copy
mirrored about its vertical axis would have its ring input on the east edge, so every copy keeps R0.

The resets sit on the north edge beside the clocks, so the only pins that the chip must reach in the gap between two
copies are the 33 scan pins on the west edge of the copy to the east (y = 30.300 to 61.020 um). The chip brings each of
them down the gap on a vertical track and onto its M4 pin. With one M5 track for each scan pin and one of clearance
beside each copy's blockage, the gap must be at least 35 M5 tracks wide, 1.68 um. We plan the strip with a gap of
1.728 um (32 placement sites), which puts the copies at a pitch of 412.128 um and makes the strip 3,295.3 um long.

The pins sit on the kit's M4 and M5 tracks relative to the block's origin, so a copy's origin must fall on those
tracks in the chip as well as on the placement grid: x at a multiple of 0.432 um (the 0.054 um site and the 0.048 um
track pitch) and y at a multiple of 2.16 um (the 0.27 um row and the 0.048 um track pitch). The copy pitch of
412.128 um keeps every copy on that grid once the first one is.

Every copy forwards every ring byte with a latency of 16 ``clk_ring`` cycles, so the eight copies add 128 cycles to
the ring. A copy takes a packet whose hop count has reached 0, so the copy that a packet meets k-th along the ring is
addressed with hop count k - 1. The block's SDC gives ``ring_in`` and ``ring_out`` 4.5 ns outside each, which leaves
5.2 ns inside on either side of the 10 ns cycle. Two copies connected directly do not fit that split (5.2 ns in one
plus 5.2 ns in the next), so the chip must time the copy-to-copy ring paths with the copies' timing views. In run
024's ``pms_SS.lib``, ``ring_out`` follows ``clk_ring`` by 325 to 387 ps at the smallest load of the table (1.44 fF).
The ring's output registers that drive these pins sit in the shared region, about 200 um from the east edge.

Clocks
------

clk_syn and clk_seq must come from the same PLL with aligned rising edges. The block times every path between them at
1 ns with both clock pins taken at the same instant, so any skew that the chip adds between the two pins comes
straight off the crossing paths' margins. In run 024 (timing of the final database with its extracted parasitics and
the functional SDC, ``make worst-paths``) the worst crossing kept +57.3 ps of setup at SS, from clk_seq to clk_syn
(``u_cmd_intake/command[21]`` to ``u_dispatch/start_amplitude[1]``), which is also the block's worst setup path. Hold
at FF is the tighter side and is not symmetric. A path from clk_seq to clk_syn kept +12.2 ps (into
``u_dispatch/toggle_seen``, and +20.0 ps into ``u_reset_ctrl/seq_reset_syn``) and a path from clk_syn to clk_seq kept
+30.2 ps, both beyond the 10 ps hold uncertainty. At FF the chip must therefore deliver clk_syn to the block's pin no
more than 12 ps after clk_seq, and clk_seq no more than 30 ps after clk_syn. clk_ring is asynchronous to both.

Inside the block the two clocks reach the registers of a crossing path within 19.7 ps of each other at SS and 36.2 ps
at FF (``make clock-report``, against the specification's 80 ps).

Clock latency
~~~~~~~~~~~~~

The specification limits the insertion delay from the block's clock pins to its registers and SRAM clock pins to 350
ps at SS, so that the DAC array's capture clock can be matched to it. The table gives the range that the chip's clock
plan must match, as latest rising arrivals on run 024's final database with its extracted parasitics and the
functional SDC. The clock rows and the SRAM row are those of ``make clock-report``, whose clk_syn row includes the
twelve SRAM clock pins. The derated columns apply the SDC's 5% late derate to cells and wires. The flux port registers
are the 68 registers that drive ``flux_code`` and ``flux_valid``. Their row is still run 020's, measured in an OpenSTA
session per corner on that run's database, since run 024 had no such session. The flux output budget below gives run
024's flux registers as the sign-off measures them.

.. list-table::
   :header-rows: 1

   * - sinks (ps, run 024)
     - SS
     - SS, 5% derate
     - FF
     - FF, 5% derate
   * - clk_syn, 7,929 pins, min / mean / max
     - 229.4 / 243.5 / 261.8
     - 240.9 / 255.7 / 274.9
     - 142.9 / 160.4 / 179.0
     - 150.0 / 168.4 / 187.9
   * - clk_seq, 188 pins, min / mean / max
     - 230.2 / 236.9 / 242.6
     - 241.7 / 248.7 / 254.7
     - 131.0 / 137.5 / 142.8
     - 137.6 / 144.4 / 149.9
   * - SRAM clock pins (clk_syn), 12 pins, min / max
     - 229.4 / 254.9
     - 240.9 / 267.7
     - 148.8 / 164.8
     - 156.2 / 173.1
   * - flux port registers (clk_syn), 68 pins, min / mean / max, run 020
     - 240.3 / 252.1 / 264.7
     - 252.3 / 264.7 / 277.9
     - 158.8 / 169.7 / 179.3
     - 166.7 / 178.2 / 188.2
   * - clk_ring, 246 pins, min / mean / max
     - 80.5 / 84.7 / 88.2
     - 84.5 / 88.9 / 92.6
     - 49.5 / 53.6 / 57.2
     - 51.9 / 56.3 / 60.0

The largest insertion at SS with the derate is 274.9 ps on clk_syn and 254.7 ps on clk_seq, so both clocks meet the
350 ps limit in run 024. The skew within clk_syn is 32.4 ps at SS and 36.1 ps at FF.

Flux output budget
~~~~~~~~~~~~~~~~~~

The SDC counts the 400 ps outside the flux outputs from clk_syn's mean arrival over all its 7,917 registers, not from
the flux registers' own mean and not from each channel's. It does so through the sign-off's ``at_mean_arrival``, which
names the register whose arrival lies nearest that mean as the reference pin of all 68 flux ports, so one figure
serves all four channels. The sign-off takes a register's arrival as the middle of its early and late arrival under the
SDC's derates, which puts the block's mean about 6 ps (SS) and 3 ps (FF) under the mean of the latest rising arrivals
without the derate in the latency table. Each flux path is timed from its own register's clock arrival against that
one reference, so a channel whose registers are clocked later than the mean (channel 1) has the difference taken from
its margin already.

.. list-table::
   :header-rows: 1

   * - mean clock arrival (ps, run 024, as the sign-off measures it)
     - SS
     - FF
   * - clk_syn, 7,917 registers: the reference of every flux output
     - 237.7
     - 157.2
   * - channel 0, 17 flux registers
     - 231.9
     - 156.4
   * - channel 1, 17 flux registers
     - 244.0
     - 165.5
   * - channel 2, 17 flux registers
     - 234.5
     - 156.6
   * - channel 3, 17 flux registers
     - 227.4
     - 150.8

The DAC array's capture clock should therefore follow the block's clk_syn pin by the block's mean, the same for every
channel. The channels' own means differ by up to 16.6 ps at SS and 14.7 ps at FF, and within a channel the flux
registers lie within 6.0 ps of each other at SS except in channel 0 (10.6 ps). The sign-off's port skew check measures
each port register against the same block mean on the same basis. Over clk_syn's 96 port registers (the 68 flux
registers and those at the clk_syn scan ports) the farthest lay 12.5 ps from it at SS (a channel 3 flux register at
225.2 ps) and 10.5 ps at FF (a channel 1 flux register at 167.8 ps), against the sign-off's limit of 50 ps. The table
is taken from the arrivals that the sign-off's timing session records for every register at each corner.

Resets
------

Each reset pin is asynchronous and active low, and is synchronised inside into its own clock domain. At power-up all
three are asserted together with every clock running, because every register resets synchronously and the regional clock
gates are held open only while clk_syn is in reset. The four-state run holds them for 100 ns (ten ``clk_ring`` cycles),
and in run 025 it found no control output unknown after their release. The chip should hold them at least that long.
They may be released in any order. The block's constraints take the three reset pins as asynchronous in both modes.
Each pin's path to the first stage of its synchroniser is bounded (1 ns in the functional mode, one 10 ns cycle in the
shift mode) and has no hold check, since that stage has no hold requirement against an asynchronous edge.

Afterwards each reset can be asserted alone. The block drops ``cmd_ready`` before it resets the logic behind the
command port and raises it last on release, so the sequencer needs no reset order of its own. What each reset does to
traffic in flight is in the interface specification, section Resets. One case differs from earlier releases. A ring
write that has already acted when ``rst_syn_n`` arrives now answers what it did, where earlier releases could answer
busy although the table entry was written or ``ERRORS`` cleared.

Because the copies share one ring, ``rst_ring_n`` of any copy interrupts the ring for all of them. While it is low,
and for the 16 ``clk_ring`` cycles after its release, that copy's ``ring_out`` is 0 and the packets passing through it
are lost. The chip should reset the ring of every copy together, or send no packet across a copy whose ring is in
reset.

Power
-----

The supply pins are horizontal M8 straps, six for VDD and six for VSS, 1.6 um wide and running from x = 1.08 um to
409.27 um. They come in pairs, each VSS strap 2.0 um below a VDD strap (centre to centre), and each net repeats at a
14.4 um pitch. They stop short of the east and west edges, so the straps of neighbouring copies do not touch, and the
chip's grid reaches them from above.

``make power-windows`` measured run 024's block at SS in two windows of the workload bench, with its simulated
activity and the extracted parasitics. The standard cells are analysed in full, and the SRAM rows are estimates (see
SRAM views).

.. list-table::
   :header-rows: 1

   * - power at SS (mW, run 024)
     - full load, 9,788 to 11,776 ns
     - idle, 11,976 to 14,976 ns
   * - standard cells
     - 23.71
     - 3.14
   * - of which the clock tree
     - 7.85
     - 1.42
   * - 12 SRAMs at the specification's powers (estimate)
     - 28.0
     - 28.0
   * - 12 SRAMs from the kit's typical view (estimate)
     - 33.8
     - 1.6

The idle standard-cell power is 13.24% of full load, against the specification's 15%. The clock tree is the largest
part of it (45%), and its SLVT buffers and gates leak more than LVT cells would. The sign-off's own power analysis,
averaged over the whole workload bench at SS, gives 44.2 mW for the block, 37.1 mW of it in the SRAMs (an estimate).

The block's static drop in run 024 was 0.73% (4.6 mV) on the worse rail, VDD, and 0.72% on VSS, with ideal supplies
on the M8 straps and the SRAMs at the specification's powers. The specification limits the drop to 2.5% per rail, and
the chip's drop down to the straps adds to the block's. The chip's grid may therefore drop at most 1.77% (about
11.2 mV at 0.63 V) to the straps of every copy.

Scan
----

The block has sixteen scan chains, each within one clock domain. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
ASAP7's scan flop has only an inverted output, so each flop inverts, and a bit shifted in comes out after L shift
edges, inverted when the chain length L is odd. The lengths in run 024 were:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0, 2, 4, 6, 8, 10, 12
     - clk_syn
     - 565
   * - 1, 3, 5, 7, 9, 11, 13
     - clk_syn
     - 566
   * - 14
     - clk_seq
     - 188
   * - 15
     - clk_ring
     - 246

The chains are stitched by placement, so these lengths can change with every run of the flow. The stitching step
writes its list of chains next to the database, and ``scripts/scan_chain_lengths.py`` turns that list into the lengths
that the tester needs.

For shift the tester holds ``scan_en`` high, which puts every scan flop on its scan input and opens every regional clock
gate, and keeps the three resets high. It drives ``clk_syn``, ``clk_seq`` and ``clk_ring`` from one 100 MHz source,
since the shift constraints (``pms_shift.sdc``) time the three domains as synchronous. They give every input and output
4.0 ns outside the block in the 10 ns cycle, counted from each clock's mean arrival over all its registers. The reset
pins are the exception, since they are asynchronous here as in the functional mode (see Resets). A full load of the
longest chain takes 566 cycles (5.66 us). ``make scan-shift`` shifted a random pattern through all 16 chains of run
024's routed netlist (598 shift cycles at 10 ns), and its self-test failed every chain when each length was given one
too long. The specification has no capture mode, so capture at any speed has not been constrained or checked.

SRAM views
----------

The twelve SRAMs (``fakeram7_256x34``, ``fakeram_256x64`` and ``fakeram7_128x64``) have a typical Liberty view only,
which serves every corner, and the kit has no layout for them, so ``pms.gds`` holds them as empty cells. The block's
SDC gives them twice the derate of the logic (10%). Every figure that passes through a memory is therefore an estimate:
setup and hold at the memories' pins (the thinnest in run 024, +4.8 ps of hold at FF into channel 2's coefficient
memory, against +3.5 ps for the block's worst hold), the arcs of ``pms_SS.lib`` and ``pms_FF.lib`` through them, and the
power and IR drop above, which take the memories' power from that view and from the specification's 3.0 mW per envelope
memory and 2.0 mW per other memory. The block's DRC and LVS took the memories as their LEF pins and checked nothing
inside them. The clock latencies above end at the SRAM clock pins and do not rest on the memories' timing.
