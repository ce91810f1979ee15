# pms place and route constraints (ps, fF)
# ORFS reads a copy of this file from its results, so the functional
# constraints are found beside the configured original.
set flow_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : [info script]}]
source [file join [file dirname $flow_sdc] pms_func.sdc]

# Scan enable
# The functional mode holds scan_en at 0. The flow frees it again, so that
# the shift paths from QN to SI get hold repair and the enable's tree to
# every flop gets slew repair. It then counts from clk_syn's mean arrival
# with nothing outside.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$syn_outside -max 0 [get_ports scan_en]
set_input_delay {*}$syn_outside -min 0 [get_ports scan_en]

# scan_en changes only in shift mode, at 10 ns with 4 ns outside, so its
# paths are bounded to the 6 ns left inside rather than to one clk_syn
# cycle. Its buffer tree to every flop is about 2.3 ns long.
set_max_delay 6000 -from [get_ports scan_en]
