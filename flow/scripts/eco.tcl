# Routed database: names and timing
#
# Runs in the flow's environment (make run), on a copy of the routed, mended
# and filled database as 5_route_in.odb, and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc

set ::clock_tree_built 1
source $::env(PMS_SDC_FILE)
set block [ord::get_db_block]

# Nets named like an instance
# The clock trunk gives each ungated branch buffer and its output net one
# name, which a SPEF reader takes for a pin of that instance, so the net
# loses its parasitics.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "eco: net $name renamed ${name}_net"
    }
}

# The database is written before extraction, which drops the detailed
# router's patch shapes.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Timing on the routed wires
# ASAP7 has one extraction rule set, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_route.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
# Read again on the extracted wires, as in eco_find.tcl
source $::env(PMS_SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 20 -format end

# Slew after the edits, which the first session did not see
report_check_types -max_slew -max_capacitance -violators
puts "eco: done"
