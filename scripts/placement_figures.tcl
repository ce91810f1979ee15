# Channel spread, wire length and worst paths of a placed database at SS
#
#   PMS_ODB=3_3_place_gp.odb openroad -no_init -no_splash -exit -threads 4 scripts/placement_figures.tcl
#
# Clocks are ideal and wires estimated from the placement, as the flow sees
# them before the clock tree.

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PMS_ODB)] || ![file isfile $::env(PMS_ODB)]} {
    puts "FAIL no database in PMS_ODB"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

source $root/flow/scripts/corner_liberty.tcl
read_corner_liberty SS
foreach memory {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(PMS_ODB)
read_sdc $root/constraints/pms_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
source $root/flow/scripts/regions.tcl

# Cells by channel
set spans [dict create]
foreach region $region_names span $region_spans { dict set spans $region $span }
set positions [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [string match TAP* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set region shared
    if {[regexp {^channel_slot\[(\d+)\]} $name -> channel]} { set region channel_$channel }
    set box [$inst getBBox]
    dict lappend positions $region [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
}
puts [format "%-10s %7s %9s %9s %9s" region cells "median x" "inside %" "span"]
foreach region $region_names {
    set xs [lsort -real [dict get $positions $region]]
    lassign [dict get $spans $region] left right
    set inside 0
    foreach x $xs { if {$x >= $left && $x <= $right} { incr inside } }
    puts [format "%-10s %7d %9.1f %9.1f %4.0f-%.0f" $region [llength $xs] [lindex $xs [expr {[llength $xs] / 2}]] \
        [expr {100.0 * $inside / [llength $xs]}] $left $right]
}

# Half-perimeter wire length of the signal nets, from cell centres and pins
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {$length + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
puts [format "HPWL %.0f um" [expr {$length / $microns}]]

# Worst setup path per group: the register read mux first, then each
# channel's own endpoints and the rest by clock
set groups [list "register read mux" {^u_ring_bridge/(result|answer)_data}]
for {set channel 0} {$channel < $channel_count} {incr channel} {
    lappend groups "channel $channel" "^channel_slot\\\\?\\\[$channel"
}
lappend groups "other clk_syn" {} "clk_seq" {}
set found [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    set label ""
    foreach {name pattern} $groups {
        if {$pattern ne "" && [regexp $pattern $endpoint]} { set label $name; break }
    }
    if {$label eq ""} { set label [expr {$clock eq "clk_seq" ? "clk_seq" : "other clk_syn"}] }
    if {![dict exists $found $label]} {
        dict set found $label [format "%8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] $endpoint]
    }
}
foreach {name pattern} $groups {
    puts [format "%-18s %s" $name [expr {[dict exists $found $name] ? [dict get $found $name] : "no path"}]]
}
report_tns
report_wns
