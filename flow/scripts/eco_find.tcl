# ECO on the routed database, first session: names, parasitics and the list
# of edits
#
# Runs in the flow's environment (make run) on the detailed route's
# 5_2_route.odb. It writes 5_2_eco_in.odb, its SPEF and eco_edits.txt, which
# eco_apply.tcl carries out in a session of its own: extraction drops the
# detailed router's patch shapes from the database in memory, so no routing
# may follow it in the same session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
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
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_in.odb

# Timing on the routed wires
# ASAP7 has one extraction rule set, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_2_eco_in.spef
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
# The SDC is read on the extracted wires, as the sign-off reads it: its port
# budgets are set at the register nearest the clock's mean arrival, and a
# register chosen without wires put the scan inputs' hold up to 8 ps off.
source $::env(PMS_SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set edits [open $::env(RESULTS_DIR)/eco_edits.txt w]

# Hold
# Each endpoint under the margin at either corner gets delay cells ahead of
# its pin, one for each 8 ps it lacks at FF, if its setup slack at SS can
# pay about 25 ps a cell. An HB1xp67 adds about 10 ps at FF. The endpoints
# of one net share their cells.
set hold_margin $::env(PMS_ECO_HOLD_MARGIN)
set ::delay_cell_ss 25.0
array set hold_need {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set need [expr {$hold_margin - $slack}]
        if {![info exists hold_need($pin)] || $need > $hold_need($pin)} { set hold_need($pin) $need }
    }
}
proc setup_pays {pin cells} {
    set setup [get_property [get_pins $pin] slack_max]
    return [expr {[string is double -strict $setup] && $setup >= $cells * $::delay_cell_ss}]
}

# Loads that share a net
# Delay cells ahead of one load take that load's pin and wire off the net,
# so the other loads arrive earlier: in one run a memory write-data pin at
# +4.6 ps fell to -4.6 ps when the same bit's pin on the next memory went
# behind a cell. Every load of the net within 10 ps of the margin at either
# corner therefore goes behind the same cells.
set share_window 10.0
array set net_pins {}
array set net_of {}
foreach pin [lsort [array names hold_need]] {
    set cells [expr {max(1, int(ceil($hold_need($pin) / 8.0)))}]
    if {![setup_pays $pin $cells]} {
        puts [format "eco: hold at %s lacks %.1f ps, but setup slack %s can't pay %d cells" \
            $pin $hold_need($pin) [get_property [get_pins $pin] slack_max] $cells]
        continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set net_of([get_full_name $net]) $net
    lappend net_pins([get_full_name $net]) $pin
}
set hold_count 0
foreach net [lsort [array names net_pins]] {
    set pins $net_pins($net)
    set need 0.0
    foreach pin $pins { set need [expr {max($need, $hold_need($pin))}] }
    set cells [expr {max(1, int(ceil($need / 8.0)))}]
    foreach load [get_pins -of_objects $net_of($net)] {
        if {[get_property $load direction] ne "input"} continue
        set name [get_full_name $load]
        if {[lsearch -exact $pins $name] >= 0} continue
        set slack [get_property $load slack_min]
        if {![string is double -strict $slack]} continue
        if {$slack < $hold_margin + $share_window} {
            if {[setup_pays $name $cells]} {
                lappend pins $name
                puts [format "eco: %s at %.1f ps shares the net: behind the same cells" $name $slack]
            } else {
                puts [format "eco: %s at %.1f ps shares the net, but its setup can't pay %d cells" $name $slack $cells]
            }
        }
    }
    puts $edits [list hold $pins $cells]
    foreach pin $net_pins($net) {
        puts [format "eco: hold at %s lacks %.1f ps: %d delay cells" $pin $hold_need($pin) $cells]
    }
    incr hold_count
}

# Slew
# A net whose slew at SS comes within 5% of the limit gets a BUFx12f at its
# driver for all its loads (eco_apply.tcl).
set slew_limit $::env(PMS_ECO_SLEW_LIMIT)
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
with_output_to_variable report { report_check_types -max_slew -violators }
array set slew_nets {}
foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    set slew_nets([get_full_name $net]) $slew
}
set slew_count 0
foreach net [lsort [array names slew_nets]] {
    puts $edits [list slew $net]
    puts [format "eco: slew %.1f ps on %s: a buffer at its driver" $slew_nets($net) $net]
    incr slew_count
}
if {[llength [array names slew_nets]] == 0 && [regexp {VIOLATED} $report]} {
    error "eco: slew report not understood"
}
close $edits
puts "eco: $hold_count hold edits, $slew_count slew edits"
puts "eco_find: done"
