# Macro placement, pin channels and keep-outs

source [file join [file dirname [info script]] regions.tcl]

# Each channel's memories sit against the north edge of its region: the sine
# table mirrored (pins east), a pin channel, the envelope memory and the
# coefficient memory (pins west), each behind its own pin channel.
set pin_channel 5.4
set macro_order {
    fakeram7_256x34 MY
    fakeram_256x64 R0
    fakeram7_128x64 R0
}

# Channel index from an instance path: u_channel_2/..., u_channel[2]/... or
# slot[2].u_channel/...
proc channel_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_channel_(\d+)[./]} $name -> index]} { return $index }
    if {[regexp {u_channel\[(\d+)\]} $name -> index]} { return $index }
    if {[regexp {\[(\d+)\]\.u_channel[./]} $name -> index]} { return $index }
    return -1
}

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}

for {set channel 0} {$channel < $channel_count} {incr channel} {
    set span [lindex $region_spans [lsearch $region_names channel_$channel]]

    # Find this channel's three memories by master and path
    set group {}
    set group_width 0.0
    foreach {master_name orient} $macro_order {
        set found {}
        foreach inst $macro_insts {
            if {[[$inst getMaster] getName] eq $master_name && [channel_of [$inst getName]] == $channel} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "floorplan: channel $channel has [llength $found] instances of $master_name"
        }
        set inst [lindex $found 0]
        lappend group $inst $orient
        set group_width [expr {$group_width + [[$inst getMaster] getWidth] / $microns + $pin_channel}]
    }
    set group_width [expr {$group_width - $pin_channel}]

    # Centre the group in its region, on the site grid
    set center [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    set x [expr {$core_left + round(($center - $group_width / 2.0 - $core_left) / $site_width) * $site_width}]

    foreach {inst orient} $group {
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
        set width [expr {[[$inst getMaster] getWidth] / $microns}]
        set height [expr {[[$inst getMaster] getHeight] / $microns}]
        set rows [expr {int(($core_top - $core_bottom - $height) / $row_height)}]
        set y [expr {$core_bottom + $rows * $row_height}]

        # Pins on the M4 track grid
        # The memories' pins are M4 squares at multiples of 48 nm from their
        # origin. A memory whose pins fall between M4 tracks can be reached
        # only by vias straight up from each pin, whose M5 ends collide at the
        # coefficient memory's 144 nm pin pitch, so it moves down by rows
        # until its pins are on the tracks.
        set pin [lindex [[[$inst getMaster] findMTerm {rd_out[0]}] getMPins] 0]
        set box [lindex [$pin getGeometry] 0]
        set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        while {(round($y * $microns) + $pin_centre - $m4_origin) % $m4_step != 0} {
            incr rows -1
            set y [expr {$core_bottom + $rows * $row_height}]
        }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $microns)}] [expr {round($y * $microns)}]
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] at [format %.3f $x] [format %.3f $y] $orient"

        # Soft blockage over the pin channel west of each upright memory, so
        # that global placement leaves it to the memory's drivers and hold
        # buffers. The mirrored sine table shares its channel with the
        # envelope memory.
        if {$orient eq "R0"} {
            set blockage [odb::dbBlockage_create $block \
                [expr {round(($x - $pin_channel) * $microns)}] [expr {round($y * $microns)}] \
                [expr {round($x * $microns)}] [expr {round(($y + $height) * $microns)}]]
            $blockage setSoft
        }

        set x [expr {$x + $width + $pin_channel}]
    }
}
