# clk_syn trunk, built ahead of the regional trees

source [file join [file dirname [info script]] regions.tcl]
global memory_clock_nets clock_tree_roots

# The platform's clock wire estimate is 51 ohm/um, but the trunk and the
# upper tree levels route on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set database [ord::get_db]
set centre_master [$database findMaster BUFx24_ASAP7_75t_SL]
set spine_master [$database findMaster BUFx12f_ASAP7_75t_SL]
set free_master [$database findMaster BUFx4f_ASAP7_75t_SL]
set gate_master [$database findMaster ICGx4_ASAP7_75t_SL]

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc region_at {x region_names region_spans} {
    foreach name $region_names span $region_spans {
        if {$x < [lindex $span 1]} { return $name }
    }
    return [lindex $region_names end]
}

proc place_cell {inst x y} {
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Regional gates
array set gate {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^channel_slot\[(\d+)\]\.u_gate/} $name -> channel]} {
        set gate(channel_$channel) $inst
    } elseif {[string match u_gate_shared/* $name]} {
        set gate(shared) $inst
    } else {
        error "clock_trunk: unexpected clock gate $name"
    }
}
foreach region $region_names {
    if {![info exists gate($region)]} { error "clock_trunk: no clock gate for $region" }
}

# Memory clock pins
# The tree builder would put the memories on a tree of their own, clocked
# well before the registers, so their pins are set aside here and hung on
# their region's register tree once it is built.
set memory_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memory_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Spine height: the middle of the gated registers
set heights {}
foreach region $region_names {
    foreach iterm [[[$gate($region) findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend heights [lindex [$iterm getAvgXY] 2] }
    }
}
set heights [lsort -integer $heights]
set spine_y [expr {[lindex $heights [expr {[llength $heights] / 2}]] / $microns}]
puts [format "clock_trunk: spine at y = %.2f um" $spine_y]

# Centre buffer where the drop from the clock pin meets the spine. It drives
# the three spine taps, so no arm of the spine loads another. The pin drives
# the centre buffer straight down the drop: a root buffer at the pin added
# 23 ps of insertion and isolated nothing (runs/009).
set port [$block findBTerm clk_syn]
set port_net [$port getNet]
set port_sinks [$port_net getITerms]
set port_box [$port getBBox]
set spine_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $microns}]

set centre [odb::dbInst_create $block $centre_master clk_syn_centre]
place_cell $centre $spine_x $spine_y
set spine_net [odb::dbNet_create $block clk_syn_spine]
[$centre findITerm A] connect $port_net
[$centre findITerm Y] connect $spine_net

# Gate positions: the middle of the span of the gate's registers
# Placement packs the logic towards the middle of the block, so channel 3's
# registers reached 150 um west of its region's centre. With the gate at
# that centre, the tree's latest leaves were the ones hung from that far
# end, 33 ps behind the nearest (runs/012). The span is read between the 2nd
# and 98th percentile of the registers' x, so that a few strays do not move
# the gate.
array set gate_x {}
foreach region $region_names {
    set xs {}
    foreach iterm [[[$gate($region) findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend xs [lindex [$iterm getAvgXY] 1] }
    }
    if {![llength $xs]} { error "clock_trunk: no registers behind the $region gate" }
    set xs [lsort -integer $xs]
    set last [expr {[llength $xs] - 1}]
    set low [lindex $xs [expr {int(0.02 * $last)}]]
    set high [lindex $xs [expr {int(ceil(0.98 * $last))}]]
    set gate_x($region) [expr {($low + $high) / 2.0 / $microns}]
    set span [lindex $region_spans [lsearch $region_names $region]]
    puts [format "clock_trunk: %s gate at x = %.2f um, registers from %.2f to %.2f um, region centre %.2f um" \
        $region $gate_x($region) [expr {double($low) / $microns}] [expr {double($high) / $microns}] \
        [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]]
}

# Spine taps: one halfway between the two western gates, one in the middle
# and one halfway between the two eastern gates
set shared_index [lsearch $region_names shared]
array set tap_regions {}
for {set index 0} {$index < [llength $region_names]} {incr index} {
    set region [lindex $region_names $index]
    set side [expr {$index < $shared_index ? "west" : ($index > $shared_index ? "east" : "middle")}]
    lappend tap_regions($side) $region
}
array set tap_net {}
foreach side {west middle east} {
    set centres {}
    foreach region $tap_regions($side) { lappend centres $gate_x($region) }
    set x [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
    set tap [odb::dbInst_create $block $spine_master clk_syn_spine_$side]
    place_cell $tap $x [expr {$spine_y + $row_height}]
    [$tap findITerm A] connect $spine_net
    set net [odb::dbNet_create $block clk_syn_$side]
    [$tap findITerm Y] connect $net
    foreach region $tap_regions($side) { set tap_net($region) $net }
}

# Gates on the spine, each beside a buffer for the region's ungated
# registers
array set free_net {}
foreach region $region_names {
    set x $gate_x($region)
    place_cell $gate($region) $x $spine_y
    move_pin [$gate($region) findITerm CLK] $tap_net($region)

    # The gate drives its tree's root buffer over a few microns, which an
    # x1 gate does slowly.
    $gate($region) swapMaster $gate_master

    set buffer [odb::dbInst_create $block $free_master clk_syn_free_$region]
    place_cell $buffer [expr {$x + 2.0}] $spine_y
    [$buffer findITerm A] connect $tap_net($region)
    set free_net($region) [odb::dbNet_create $block clk_syn_free_$region]
    [$buffer findITerm Y] connect $free_net($region)
}
foreach iterm $port_sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || $inst eq $centre} continue
    set x [expr {[lindex [$iterm getAvgXY] 1] / $microns}]
    move_pin $iterm $free_net([region_at $x $region_names $region_spans])
}

# Regional trees
# Each gate's output and each ungated buffer gets its own tree, and the
# trunk above them is left alone.
# A region without ungated registers loses its buffer again.
set clock_tree_roots {}
foreach region $region_names {
    set gated [[$gate($region) findITerm GCLK] getNet]
    lappend clock_tree_roots [$gated getName]
    set count [expr {[llength [$free_net($region) getITerms]] - 1}]
    if {$count == 0} {
        odb::dbInst_destroy [$block findInst clk_syn_free_$region]
        odb::dbNet_destroy $free_net($region)
    } else {
        lappend clock_tree_roots [$free_net($region) getName]
    }
    puts "clock_trunk: $region, [expr {[llength [$gated getITerms]] - 1}] registers behind the gate, $count ungated"
}
lappend clock_tree_roots clk_seq clk_ring
# SLVT is on the don't-use list for everything but the clock trees.
unset_dont_use [get_lib_cells */BUFx12f_ASAP7_75t_SL]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join $clock_tree_roots " "]]
