# Functional ECO on the start's routed database
#
# Runs in the flow's environment (make run) on 5_2_start.odb, a copy of the
# start's final database, and carries out the edit list of eco_logic.py. New
# cells go to free sites near their connections with every start cell
# locked, and only the nets whose connections changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_start.odb 5_2_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# The netlist writer drops the escapes that the database keeps on brackets
# inside names, so a name is looked up as written and then escaped.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "eco_patch: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [escaped $name]] }
    if {$net eq "NULL"} { error "eco_patch: no net $name" }
    return $net
}

set_propagated_clock [all_clocks]
global_route -start_incremental

# Edits
set added {}
set removed {}
set touched {}
set pruned {}
set edits 0
set file [open $::env(RESULTS_DIR)/eco_patch.txt]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    incr edits
    set fields [split $line]
    switch -- [lindex $fields 0] {
        add {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco_patch: cell $name exists" }
            lappend added [odb::dbInst_create $block $master $name]
        }
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "eco_patch: net $name exists" }
            odb::dbNet_create $block $name
            lappend touched $name
        }
        connect {
            lassign $fields kind name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_patch: no pin $name/$pin" }
            $iterm connect [find_net $net_name]
            lappend touched [[find_net $net_name] getName]
        }
        move {
            lassign $fields kind name pin old new
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] ne [find_net $old]} {
                error "eco_patch: $name/$pin is not on $old"
            }
            $iterm disconnect
            $iterm connect [find_net $new]
            lappend touched [[find_net $old] getName] [[find_net $new] getName]
        }
        remove {
            lassign $fields kind name master_name
            set inst [find_inst $name]
            if {[[$inst getMaster] getName] ne $master_name} { error "eco_patch: $name is not a $master_name" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend pruned [$net getName] }
            }
            lappend removed $name
            odb::dbInst_destroy $inst
        }
        default { error "eco_patch: unknown edit $line" }
    }
}
close $file
if {$edits == 0} { error "eco_patch: the edit list is empty" }
global_connect
puts "eco_patch: [llength $added] cells added, [llength $removed] removed"

# Placement
# Each new cell starts at the mean of the pins that it connects to, placed
# ones first; cells that reach only new cells follow their neighbours.
array set location {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[lsearch -exact $added $other_inst] >= 0} {
                    if {![info exists location($other_inst)]} continue
                    lassign $location($other_inst) x y
                } else {
                    lassign [$other getAvgXY] found x y
                    if {!$found} continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {!$found} continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { set location($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
set rows [$block getRows]
foreach inst $added {
    if {![info exists location($inst)]} { error "eco_patch: [$inst getName] connects to nothing placed" }
    lassign $location($inst) x y
    set best NULL
    set best_distance 1e18
    foreach row $rows {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$distance < $best_distance} { set best $row; set best_distance $distance }
    }
    lassign [$best getOrigin] row_x row_y
    set site [[$best getSite] getWidth]
    set x [expr {$row_x + round(($x - $row_x) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {int($x)}] $row_y
    $inst setPlacementStatus PLACED
}

# Sizes
# Synthesis maps the new logic onto the smallest cells, and here some drive
# long wires to the start's logic. Each new cell takes the smallest drive of
# its family and threshold voltage that its fanout and wire length ask for.
set dont_use {}
foreach pattern [concat $::env(DONT_USE_CELLS)] { lappend dont_use $pattern }
proc size_family {name} {
    if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fraction fast vt]} {
        return {}
    }
    return [list $family $drive $fraction $vt]
}
set masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set usable 1
        foreach pattern $dont_use { if {[string match $pattern $name]} { set usable 0 } }
        if {$usable && [llength [size_family $name]]} { lappend masters $master }
    }
}
set resized 0
foreach inst $added {
    lassign [size_family [[$inst getMaster] getName]] family drive fraction vt
    if {$family eq "" || $fraction ne ""} continue
    set fanout 0
    set xs {}
    set ys {}
    lassign $location($inst) x y
    lappend xs $x
    lappend ys $y
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            incr fanout
            if {[info exists location([$other getInst])]} {
                lassign $location([$other getInst]) x y
            } else {
                lassign [$other getAvgXY] found x y
            }
            lappend xs $x
            lappend ys $y
        }
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
    set need [expr {$fanout <= 2 && $length <= 8.0 ? 1 : ($fanout <= 4 && $length <= 25.0 ? 2 : 3)}]
    if {$drive >= $need} continue
    set best NULL
    foreach master $masters {
        lassign [size_family [$master getName]] other_family other_drive other_fraction other_vt
        if {$other_family ne $family || $other_vt ne $vt || $other_fraction ne "" || $other_drive < $need} continue
        if {$best eq "NULL" || $other_drive < [lindex [size_family [$best getName]] 1]} { set best $master }
    }
    if {$best eq "NULL"} continue
    puts [format "eco_patch: %s %s -> %s (fanout %d, %.1f um)" [$inst getName] [[$inst getMaster] getName] \
        [$best getName] $fanout $length]
    if {![$inst swapMaster $best]} { error "eco_patch: [$inst getName] does not take [$best getName]" }
    incr resized
}
puts "eco_patch: $resized new cells sized up"

# Fill and decap cells give up their sites; the hold and slew ECO that
# follows places the fill again.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added {
    lassign $location($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    puts [format "eco_patch: placed %s %s at (%.3f, %.3f), %.2f um from its connections" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($placed_x) / $microns}] [expr {double($placed_y) / $microns}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $microns}]]
}

# Pins that an earlier attempt's detailed route found without an access
# point (DRT-1231): their cells' nets are routed again too
set cleared_file $::env(RESULTS_DIR)/eco_patch_clear.txt
if {[file exists $cleared_file]} {
    set file [open $cleared_file]
    while {[gets $file pin] >= 0} {
        set pin [string trim $pin]
        if {$pin eq ""} continue
        set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend touched [$net getName]
            puts "eco_patch: clearing [$net getName] at pin $pin"
        }
    }
    close $file
}

# Wires of the changed nets
# A start net that only lost loads to removed cells keeps its wires, so that
# its remaining loads see the same wire as before; the router trims or mends
# it only where it now meets a new cell. Laid again, such a net in the reset
# tree put 2.7 ps on the block's worst setup path.
set rerouted 0
set deleted 0
set kept 0
foreach name [lsort -unique $pruned] {
    if {[lsearch -exact $touched $name] >= 0} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_patch: net $name not found" }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend touched $name
        continue
    }
    puts "eco_patch: keeping the wires of $name"
    incr kept
}
puts "eco_patch: $kept nets that only lost loads keep their wires"
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_patch: net $name not found" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco_patch: deleting $name"
        odb::dbNet_destroy $net
        incr deleted
        continue
    }
    puts "eco_patch: rerouting $name"
    incr rerouted
}
puts "eco_patch: $rerouted nets rerouted, $deleted nets deleted"
global_route -end_incremental

set additional_args ""
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_patch_drc.rpt {*}$additional_args -verbose 1
if {![design_is_routed]} { error "eco_patch: unrouted nets after the ECO" }
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco_patch: done"
