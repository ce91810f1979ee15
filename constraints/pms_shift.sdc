# pms scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives all three clock ports at 100 MHz from one source, so the
# domains are timed as synchronous here.
foreach clock {clk_syn clk_seq clk_ring} {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_clock_uncertainty -setup 300 [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Every scan flop takes SI and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_syn clk_seq clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set fakeram_cells [get_lib_cells */fakeram*]

# The memories have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late -cell_delay 1.10 $fakeram_cells

# clk_syn: flux samples, reset, scan enable and chains 13 to 0
set syn_outside [at_mean_arrival clk_syn]
set syn_inputs [get_ports {rst_syn_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set syn_outputs [get_ports {flux_code[*] flux_valid[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$syn_outside -max 4000 $syn_inputs
set_input_delay {*}$syn_outside -min 0 $syn_inputs
set_output_delay {*}$syn_outside -max 4000 $syn_outputs
set_output_delay {*}$syn_outside -min 0 $syn_outputs

# clk_seq: commands, virtual-Z reports and chain 14
set seq_outside [at_mean_arrival clk_seq]
set seq_inputs [get_ports {rst_seq_n cmd_valid cmd_data[*] vz_ready scan_in[14]}]
set seq_outputs [get_ports {cmd_ready vz_valid vz_data[*] scan_out[14]}]
set_input_delay {*}$seq_outside -max 4000 $seq_inputs
set_input_delay {*}$seq_outside -min 0 $seq_inputs
set_output_delay {*}$seq_outside -max 4000 $seq_outputs
set_output_delay {*}$seq_outside -min 0 $seq_outputs

# clk_ring: register ring and chain 15
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {rst_ring_n ring_in[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings from clk_ring
# Every flop takes SI while shifting and no chain crosses from clk_ring to
# clk_syn, so the functional crossings from the ring capture nothing here.
# Their hold is left out, because the clk_ring tree is not balanced against
# clk_syn's. Their setup stays timed at 10 ns.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_syn]

# Resets
# The reset ports are asynchronous, as in the functional mode, and reach only
# the first stage of their reset synchroniser, which takes SI while shifting.
# The bound is one shift cycle; the first stage has no hold requirement
# against an asynchronous edge. The reset pins sit beside the clock pins, so
# without this the short wires to the three first stages missed hold by up
# to 23 ps against the zero input delay (runs/020).
set reset_ports [get_ports {rst_syn_n rst_seq_n rst_ring_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
