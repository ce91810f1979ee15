# Constraint, macro and supply checks on a placed database, then a summary

set platform $::env(PMS_FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(PMS_SDC)] ? $::env(PMS_SDC) : "constraints/pms_func.sdc"}]
set failures {}

# Slow corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
foreach memory {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(PMS_ODB)
read_sdc $sdc_file
source $platform/setRC.tcl
estimate_parasitics -placement

# Constraints
if {![check_setup -verbose -unconstrained_endpoints -loops -generated_clocks -multiple_clock -no_clock]} {
    lappend failures "check_setup: unconstrained endpoints, loops or unclocked registers"
}
if {![llength [get_lib_cells */fakeram*]]} {
    lappend failures "no memory Liberty cell for the memory derate"
}

# Macros
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [expr {round(0.054 * $microns)}]
set row [expr {round(0.27 * $microns)}]
set macros {}
set channels 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { incr channels }
}
if {$channels == 0 || [llength $macros] != 3 * $channels} {
    lappend failures "[llength $macros] memories placed for $channels channels"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
        lappend failures "$name is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Summary figures
set cells 0
set cell_area 0.0
set taps 0.0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
}
set core_area [expr {[$core dx] * [$core dy] / $microns / $microns}]
set summary [open $::env(PMS_SUMMARY) w]
puts $summary "database        [file tail $::env(PMS_ODB)]"
puts $summary [format "die             %.2f x %.2f um" [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]]
puts $summary [format "cells           %d (SLVT %.1f%%)" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "cell area       %.0f um2, taps %.0f um2, memories %.0f um2" $cell_area $taps $macro_area]
puts $summary [format "utilisation     %.1f%%" [expr {100.0 * ($cell_area + $taps + $macro_area) / $core_area}]]
# A search frees the paths of the one before, so each is read at once.
foreach group {clk_syn clk_seq clk_ring {path delay}} {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set line [format "%-15s WNS %8.1f ps" $group [get_property $worst slack]]
    append line " ([get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]])"
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $summary [format "%s  TNS %.1f ps" $line $tns]
}

# Worst paths per clock for the RTL
foreach group {clk_syn clk_seq} {
    report_checks -path_delay max -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -path_group clk_syn -fields {fanout cap slew}

# A global placement is legalised here, in memory only, so that the keep-outs
# and the cells' supply connections can be judged.
if {[info exists ::env(PMS_UNLEGALISED)] && $::env(PMS_UNLEGALISED)} {
    detailed_placement
}
if {[catch {check_placement} message]} {
    lappend failures "check_placement: $message"
}

# Supply
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} { lappend failures "$unconnected supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

write_def $::env(PMS_DEF)

if {[info exists ::env(PMS_CONGESTION)] && $::env(PMS_CONGESTION)} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    if {[catch {global_route -allow_congestion -verbose} message]} {
        lappend failures "global_route: $message"
    }
}

foreach failure $failures { puts $summary "FAIL $failure" }
close $summary
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
