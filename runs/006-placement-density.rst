006: spreading the placement (experiment at global placement)
=============================================================

Runs 004 and 005 showed the placer packing the logic into the middle of the core, leaving both ends nearly empty, so
the channel 0 and 3 gates sat away from their registers and the middle of M2 carried most of the wiring. The cause is
the placement density of 0.62 against a utilisation of 50%: the placer fills to 62% where it likes and leaves the
rest. This run repeated only global placement of run 004's input with a density of 0.54.

.. code-block:: text

   cells           76326 (SLVT 0.0%)
   utilisation     49.9%
   clk_syn         WNS     -1.6 ps (u_ring_bridge/copy_address[0]$_DFFE_PP_/QN to u_ring_bridge/answer_data[15]$_DFFE_PP_/D)  TNS -2.2 ps
   clk_seq         WNS    246.4 ps (u_vz_report/seen[2]$_SDFF_PP0_/QN to u_vz_report/vz_data[6]$_SDFFE_PP0P_/D)  TNS 0.0 ps
   global route    usage 16.11%, overflow H/V/total 0/0/0

.. list-table::
   :header-rows: 1

   * - density
     - clk_syn WNS (ps)
     - worst clk_syn path
     - global-route usage
   * - 0.62 (run 003)
     - +138.7
     - envelope amplitude into its multiplier
     - 14.85%
   * - 0.54 (this run)
     - -1.6
     - ring bridge address to the register read mux
     - 16.11%

The cells now cover most of the core, but the register read mux, which gathers every channel's shadow settings, is
stretched across the block and loses 140 ps. A lower density alone is therefore not the fix, and the flow keeps 0.62.
The next run should give each channel a placement region of its own under its memories and keep the shared logic in
the middle region, so the spread comes from the floorplan rather than from the density.
