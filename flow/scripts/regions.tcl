# Floorplan regions, west to east: channels 0 and 1, shared, channels 2 and 3

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_right [expr {[$core xMax] / $microns}]
set core_bottom [expr {[$core yMin] / $microns}]
set core_top [expr {[$core yMax] / $microns}]
set core_width [expr {$core_right - $core_left}]

set site_width 0.054
set row_height 0.27

# One channel per envelope memory
set channel_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { incr channel_count }
}
if {$channel_count == 0} {
    error "regions: no fakeram_256x64 instance, so no channel was found"
}
set west_channels [expr {($channel_count + 1) / 2}]

# The shared region takes 12% of the width under the clock and command pins.
set shared_sites [expr {round(0.12 * $core_width / $site_width)}]
set channel_sites [expr {int(($core_width / $site_width - $shared_sites) / $channel_count)}]
set shared_sites [expr {round($core_width / $site_width) - $channel_count * $channel_sites}]

set region_names {}
set region_spans {}
set left $core_left
for {set channel 0} {$channel < $channel_count} {incr channel} {
    if {$channel == $west_channels} {
        set right [expr {$left + $shared_sites * $site_width}]
        lappend region_names shared
        lappend region_spans [list $left $right]
        set left $right
    }
    set right [expr {$left + $channel_sites * $site_width}]
    lappend region_names channel_$channel
    lappend region_spans [list $left $right]
    set left $right
}
if {"shared" ni $region_names} {
    lappend region_names shared
    lappend region_spans [list $left [expr {$left + $shared_sites * $site_width}]]
}
