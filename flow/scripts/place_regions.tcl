# Channel regions for global placement

source [file join [file dirname [info script]] regions.tcl]

# Each channel's datapath is held in its own region under its memories, and
# the shared logic takes the middle band. The channel's wake counter stays
# free: it takes the command from the shared region and drives its gate's
# enable, which has several hundred ps to spare. Left free, the placer packed the
# channels towards the middle and stretched channel 0 and 3 over half the
# core (runs/006).
set halo 1.08
set memory_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memory_boxes [list [expr {[$box xMin] / $microns - $halo}] [expr {[$box yMin] / $microns - $halo}] \
                               [expr {[$box xMax] / $microns + $halo}] [expr {[$box yMax] / $microns + $halo}]]
}

# A region is the channel's span less its memories, as vertical strips
# between the memories' edges. The placer does not see a memory inside a
# region, and cells placed over one could not be legalised.
proc region_boxes {left right memory_boxes core_bottom core_top} {
    set edges [list $left $right]
    foreach box $memory_boxes {
        lassign $box x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $left && $x < $right} { lappend edges $x } }
    }
    set edges [lsort -real -unique $edges]
    set boxes {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set free [list [list $core_bottom $core_top]]
        foreach box $memory_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$mx1 <= $x0 || $mx0 >= $x1} continue
            set next {}
            foreach span $free {
                lassign $span low high
                if {$my0 > $low} { lappend next [list $low [expr {min($high, $my0)}]] }
                if {$my1 < $high} { lappend next [list [expr {max($low, $my1)}] $high] }
            }
            set free $next
        }
        foreach span $free {
            lassign $span low high
            if {$high - $low >= 1.0 && $x1 - $x0 >= 0.5} { lappend boxes [list $x0 $low $x1 $high] }
        }
    }
    return $boxes
}

foreach region $region_names span $region_spans {
    if {$region eq "shared"} continue
    regexp {channel_(\d+)} $region -> channel
    set fence [odb::dbRegion_create $block $region]
    set boxes [region_boxes {*}$span $memory_boxes $core_bottom $core_top]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $fence [expr {round($x0 * $microns)}] [expr {round($y0 * $microns)}] \
            [expr {round($x1 * $microns)}] [expr {round($y1 * $microns)}]
    }
    set group [odb::dbGroup_create $fence $region]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            # The placer sees a fixed memory inside a region only when it
            # belongs to the region's group.
            if {[[$inst getMaster] isBlock]
                && [string match "channel_slot\\\[$channel\\\].*" [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
            }
            continue
        }
        if {[string match "channel_slot\\\[$channel\\\].u_channel/*" [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} { error "place_regions: no cell in $region" }
    puts [format "place_regions: %s %.2f to %.2f um, %d boxes, %d cells" $region {*}$span [llength $boxes] $members]
}
