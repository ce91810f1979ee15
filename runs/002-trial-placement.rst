002: trial placement at 1 GHz
=============================

The outline was derived from run 001: cells 10,441 um2, the scan swap's extra area (8,542 flops at 0.0729 um2 each,
623 um2), tie cells and taps (about 170 um2) and the SRAMs (5,754 um2) make 16,990 um2, and at 52% the core needs
32,673 um2. A 5:1 core with 1.08 um margins then has a height of 82.1 um, rounded to 296 rows: the die is
410.40 x 82.08 um. The five regions are 89.80 um for each channel and 48.98 um for the shared one, and each channel's
memories take 53.2 um of their region with two 5.4 um pin channels.

After the floorplan, the scan swap, global and detailed placement:

.. code-block:: text

   die             410.40 x 82.08 um
   cells           76728 (SLVT 0.0%)
   cell area       10374 um2, taps 160 um2, memories 5754 um2
   utilisation     49.9%
   clk_syn         WNS    126.7 ps (u_cmd_intake/command[20]$_DFFE_PP_/QN to u_dispatch/start_phase[12]$_DFFE_PP_/D)  TNS 0.0 ps
   clk_seq         WNS    281.7 ps (u_vz_report/seen[0]$_SDFF_PP0_/QN to u_vz_report/vz_data[26]$_SDFFE_PP0P_/D)  TNS 0.0 ps
   clk_ring        WNS   4846.0 ps (ring_in[6] to u_ring_node/in_symbol[6]$_DFF_P_/D)  TNS 0.0 ps
   path delay      WNS    465.1 ps (u_ring_bridge/answer_status[0]$_SDFFCE_PN0P_/QN to u_ring_node/line[5][12]$_SDFFE_PP0P_/D)  TNS 0.0 ps
   global route    usage 14.49%, overflow H/V/total 0/0/0

Utilisation came out at 49.9% rather than 52% because global placement removes the buffers that synthesis left,
which is within the floorplan check's tolerance of four points. Every clock met timing with ideal clocks and the
specification's uncertainty and derates, so no RTL change was needed for timing. The worst clk_syn path is the
clk_seq-to-clk_syn crossing from the command register through the validity decode into dispatch (fanout 70), and the
worst path inside clk_syn (+150 ps) is the tone multiplier's partial-product tree, fed by the scaled envelope with 34
loads. The SRAM read paths keep about 670 ps. The clock tree will take some of this margin.

After the curve's constant term became unsigned (run 003, global placement only), clk_syn read +138.7 ps and clk_seq
+272.2 ps, with no overflow.

Not run here: the clock tree, hold, routing and any parasitic extraction. The early sign-off (``signoff run --early``
on the globally placed database) passed its lock, placement (taps), constrained, exceptions and sdc checks.
