# ECO on the routed database, second session: the edits, their routing and
# the fill
#
# Runs in the flow's environment (make run) on 5_2_eco_in.odb and the edits
# that eco_find.tcl listed, and writes 5_3_fillcell.odb. Only the new cells
# move: every other cell is locked around legalisation, and only the nets
# whose pins changed lose their wires before the incremental routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_in.odb 5_1_grt.sdc
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# A point moved out of every memory's outline and halo, by the margin, to the
# nearest side inside the core
proc outside_macros {x y margin} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [expr {round($::env(MACRO_ROWS_HALO_X) * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set left [expr {[$box xMin] - $halo - $margin}]
        set right [expr {[$box xMax] + $halo + $margin}]
        set bottom [expr {[$box yMin] - $halo - $margin}]
        set top [expr {[$box yMax] + $halo + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves {}
        if {$left > [$core xMin]} { lappend moves [list [expr {$x - $left}] $left $y] }
        if {$right < [$core xMax]} { lappend moves [list [expr {$right - $x}] $right $y] }
        if {$bottom > [$core yMin]} { lappend moves [list [expr {$y - $bottom}] $x $bottom] }
        if {$top < [$core yMax]} { lappend moves [list [expr {$top - $y}] $x $top] }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

set edits {}
set file [open $::env(RESULTS_DIR)/eco_edits.txt]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} { lappend edits $line }
}
close $file
puts "eco: [llength $edits] edits"

if {[llength $edits]} {
    set_propagated_clock [all_clocks]
    global_route -start_incremental

    # Edits
    set touched {}
    set index 0
    foreach edit $edits {
        lassign $edit kind target count
        incr index
        if {$kind eq "hold"} {
            # The loads of one net that go behind the same cells
            set pin {}
            set iterms {}
            foreach name $target {
                lappend pin [get_pins $name]
                lappend iterms [sta::sta_to_db_pin [lindex $pin end]]
            }
            set iterm [lindex $iterms 0]
            set net [[$iterm getNet] getName]
            # The cells go at the middle of their loads, and out of any
            # memory's halo by 1 um. Placed in the halo at a memory pin, the
            # router shorted the pin's net to the memory on M1 and M2. Placed
            # by the driver, one cell ended 95 um of wire from its memory pin
            # and drove that wire at 0.43 ns (runs/015).
            set x 0
            set y 0
            foreach load $iterms {
                lassign [$load getAvgXY] found load_x load_y
                set x [expr {$x + double($load_x) / [llength $iterms]}]
                set y [expr {$y + double($load_y) / [llength $iterms]}]
            }
            lassign [outside_macros $x $y $microns] x y
            lappend touched $net
            for {set cell 0} {$cell < $count} {incr cell} {
                set name eco_hold_${index}_$cell
                insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
                    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                    -buffer_name $name -net_name ${name}_net
                # The new names may carry a suffix, so the new net is read
                # from the pin.
                lappend touched [[$iterm getNet] getName]
            }
        } elseif {$kind eq "slew"} {
            set net [get_nets $target]
            set db_net [sta::sta_to_db_net $net]
            set driver NULL
            set loads {}
            foreach iterm [$db_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
            }
            if {$driver eq "NULL" || ![llength $loads]} { error "eco: no driver or load on [$db_net getName]" }
            lassign [$driver getAvgXY] found x y
            set name eco_slew_$index
            # The buffer must drive harder than the cell it relieves: a BUFx4f
            # put ahead of a BUFx6f's 65 loads raised their slew from 304 to
            # 362 ps (runs/013).
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                -buffer_name $name -net_name ${name}_net
            lappend touched [$db_net getName] [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName]
        } else {
            error "eco: unknown edit $edit"
        }
    }

    # Legalisation of the new cells alone
    # A new cell stands where insert_buffer put it, off the site grid, and
    # the legaliser leaves a cell there if nothing overlaps it, so each is
    # first moved onto the nearest row and site.
    set rows [$block getRows]
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)eco_(hold|slew)_} [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best NULL
        set best_distance 1e12
        foreach row $rows {
            set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
            if {$distance < $best_distance} { set best $row; set best_distance $distance }
        }
        lassign [$best getOrigin] row_x row_y
        set site [[$best getSite] getWidth]
        set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
        $inst setOrient [$best getOrient]
        $inst setLocation $x $row_y
    }

    set fill_masters {}
    foreach pattern $::env(FILL_CELLS) { lappend fill_masters $pattern }
    set locked {}
    foreach inst [$block getInsts] {
        if {[regexp {(^|/)eco_(hold|slew)_} [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Fill and decap cells give up their sites to the new cells; the fill is
    # placed again below.
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} { odb::dbInst_destroy $inst }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Pins that the detailed router found without an access point in an
    # earlier attempt (DRT-1231, read from its log by the flow): the wires
    # of every signal net on their cells are taken off too, so that the
    # router lays those nets again with the new cells' nets. The router had
    # stopped so on flops 7 to 14 um from a rebuffered driver whose own
    # nets it had not been asked to touch (runs/016).
    set cleared_file $::env(RESULTS_DIR)/eco_clear.txt
    if {[file exists $cleared_file]} {
        set file [open $cleared_file]
        while {[gets $file pin] >= 0} {
            set pin [string trim $pin]
            if {$pin eq ""} continue
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { error "eco: cell of pin $pin not found" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                lappend touched [$net getName]
                puts "eco: clearing [$net getName] at pin $pin"
            }
        }
        close $file
    }

    # Wires of the changed nets
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: net $name not found" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco: rerouting $name"
    }
    global_route -end_incremental

    set additional_args ""
    append_env_var additional_args OR_SEED -or_seed 1
    append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route \
        -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$additional_args -verbose 1
    if {![design_is_routed]} { error "eco: unrouted nets after the ECO" }
} else {
    # Without edits the fill goes on as it would
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} { odb::dbInst_destroy $inst }
    }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco_apply: done"
