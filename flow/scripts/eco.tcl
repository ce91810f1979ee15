# ECO on the routed database
#
# Runs in the flow's environment (make run) of its own variant, whose
# results folder holds a copy of the routed database as 5_route_in.odb.
# The routed wires are extracted, the hold and setup misses that they show
# are repaired by new and resized cells only, and the touched nets are routed
# again. The result is that variant's 5_route.odb, from which the final
# stage and the GDS are made as in the main flow.

# Hold is repaired to this margin (ps) over the specification's uncertainty.
set hold_margin 5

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

proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    # ASAP7 has one extraction rule set, so both corners read the same file.
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
}

define_process_corner -ext_model_index 0 X
puts "eco: before repair"
eco_extract before

# A clean database passes through unchanged.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= [expr {$hold_margin * 1e-12}]} {
    puts "eco: no setup miss and no hold slack under the margin, nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
    puts "eco: done"
    exit
}

# Each routed net's pins and their places, to find the nets that the repair
# touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
array set signature {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set signature([$net getName]) [net_signature $net]
}

# Unchanged cells keep their sites; only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

remove_fillers
global_route -start_incremental

# Hold repair may use the kit's delay cells, as after the clock tree.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin 0 -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

global_route -end_incremental

# The nets whose pins moved or changed lose their wires, so the detailed
# router takes them afresh along their new guides.
set destroyed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists signature($name)]} continue
    if {[net_signature $net] ne $signature($name)} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} { incr unrouted }
}
puts "eco: $destroyed routed nets touched and cleared, $unrouted nets to route"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after repair"
eco_extract after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done"
