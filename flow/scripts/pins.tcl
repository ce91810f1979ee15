# Pin sides by port group

source [file join [file dirname [info script]] regions.tcl]

set port_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend port_names [$bterm getName] }
}

proc ports_matching {port_names args} {
    set found {}
    foreach name $port_names {
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    if {![llength $found]} { error "pins: no port matches $args" }
    return $found
}

# North: clocks in the middle, commands to the west, reports to the east
set shared [lindex $region_spans [lsearch $region_names shared]]
set middle [expr {([lindex $shared 0] + [lindex $shared 1]) / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] \
    -pin_names [ports_matching $port_names clk_syn clk_seq clk_ring]
set_io_pin_constraint -region top:[lindex $shared 0]-[expr {$middle - 2.5}] \
    -pin_names [ports_matching $port_names cmd_*]
set_io_pin_constraint -region top:[expr {$middle + 2.5}]-[lindex $shared 1] \
    -pin_names [ports_matching $port_names vz_*]

# South: each channel's flux pins under its own region
for {set channel 0} {$channel < $channel_count} {incr channel} {
    set span [lindex $region_spans [lsearch $region_names channel_$channel]]
    set bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend bits "flux_code\\\[[expr {16 * $channel + $bit}]\\\]"
    }
    lappend bits "flux_valid\\\[$channel\\\]"
    set_io_pin_constraint -region bottom:[lindex $span 0]-[lindex $span 1] \
        -pin_names [ports_matching $port_names {*}$bits]
}

# West: ring input, resets and scan; east: ring output
set_io_pin_constraint -region left:* \
    -pin_names [ports_matching $port_names ring_in* rst_* scan_*]
set_io_pin_constraint -region right:* \
    -pin_names [ports_matching $port_names ring_out*]
