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

# clk_syn: flux samples, resets and scan ports
set syn_outside [at_mean_arrival clk_syn]
set syn_inputs [get_ports {rst_syn_n scan_en scan_in[*]}]
set syn_outputs [get_ports {flux_code[*] flux_valid[*] scan_out[*]}]
set_input_delay {*}$syn_outside -max 4000 $syn_inputs
set_input_delay {*}$syn_outside -min 0 $syn_inputs
set_output_delay {*}$syn_outside -max 4000 $syn_outputs
set_output_delay {*}$syn_outside -min 0 $syn_outputs

# clk_seq: commands and virtual-Z reports
set seq_outside [at_mean_arrival clk_seq]
set seq_inputs [get_ports {rst_seq_n cmd_valid cmd_data[*] vz_ready}]
set seq_outputs [get_ports {cmd_ready vz_valid vz_data[*]}]
set_input_delay {*}$seq_outside -max 4000 $seq_inputs
set_input_delay {*}$seq_outside -min 0 $seq_inputs
set_output_delay {*}$seq_outside -max 4000 $seq_outputs
set_output_delay {*}$seq_outside -min 0 $seq_outputs

# clk_ring: register ring
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {rst_ring_n ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
