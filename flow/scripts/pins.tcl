# Pin plan: every signal pin at a fixed position from the outline and the regions

source [file join [file dirname [info script]] regions.tcl]

# The flow sources this file inside a procedure, so what the procedures
# below share is kept in a global array.
set die [$block getDieArea]
set ::pin_plan(left) [expr {[$die xMin] / $microns}]
set ::pin_plan(right) [expr {[$die xMax] / $microns}]
set ::pin_plan(bottom) [expr {[$die yMin] / $microns}]
set ::pin_plan(top) [expr {[$die yMax] / $microns}]
set die_bottom $::pin_plan(bottom)
set die_top $::pin_plan(top)

# Pins are the kit's smallest legal shapes on their track: M5 on the north
# and south edges, M4 on the west and east edges.
set ::pin_plan(width) 0.024
set ::pin_plan(depth) 0.084
set ::pin_plan(placed) {}
set bus_pitch 0.240
set flux_pitch 0.960
set edge_pitch 0.960
set clock_pitch 0.960

set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
set m5_origin [expr {$m5_origin / $microns}]
set m5_step [expr {$m5_step / $microns}]
set m4_origin [expr {$m4_origin / $microns}]
set m4_step [expr {$m4_step / $microns}]

proc on_track {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_at {name edge position} {
    set half [expr {$::pin_plan(depth) / 2}]
    set across [list $::pin_plan(width) $::pin_plan(depth)]
    set along [list $::pin_plan(depth) $::pin_plan(width)]
    switch $edge {
        north { set layer M5; set x $position; set y [expr {$::pin_plan(top) - $half}]; set size $across }
        south { set layer M5; set x $position; set y [expr {$::pin_plan(bottom) + $half}]; set size $across }
        west  { set layer M4; set x [expr {$::pin_plan(left) + $half}]; set y $position; set size $along }
        east  { set layer M4; set x [expr {$::pin_plan(right) - $half}]; set y $position; set size $along }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend ::pin_plan(placed) $name
}

# Buses in bit order from a first position, west to east or south to north
proc place_bus {edge first pitch names} {
    set position $first
    foreach name $names {
        place_at $name $edge $position
        set position [expr {$position + $pitch}]
    }
}

proc bits {base count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend names "$base\[$bit\]" }
    return $names
}

# North: clocks at the middle of the shared region, resets beside them,
# commands to the west and reports to the east
set shared [lindex $region_spans [lsearch $region_names shared]]
set middle [on_track [expr {([lindex $shared 0] + [lindex $shared 1]) / 2.0}] $m5_origin $m5_step]
place_at rst_seq_n north [expr {$middle - 3 * $clock_pitch}]
place_at rst_syn_n north [expr {$middle - 2 * $clock_pitch}]
place_at clk_seq north [expr {$middle - $clock_pitch}]
place_at clk_syn north $middle
place_at clk_ring north [expr {$middle + $clock_pitch}]
place_at rst_ring_n north [expr {$middle + 2 * $clock_pitch}]

set commands [concat [bits cmd_data 72] cmd_valid cmd_ready]
set first [expr {$middle - 4 * $clock_pitch - ([llength $commands] - 1) * $bus_pitch}]
place_bus north $first $bus_pitch $commands
set reports [concat vz_valid [bits vz_data 28] vz_ready]
place_bus north [expr {$middle + 4 * $clock_pitch}] $bus_pitch $reports

# South: each channel's code bits and valid centred under its region
for {set channel 0} {$channel < $channel_count} {incr channel} {
    set span [lindex $region_spans [lsearch $region_names channel_$channel]]
    set centre [on_track [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}] $m5_origin $m5_step]
    set names [concat [lrange [bits flux_code [expr {16 * ($channel + 1)}]] [expr {16 * $channel}] end] \
                   "flux_valid\[$channel\]"]
    place_bus south [expr {$centre - 8 * $flux_pitch}] $flux_pitch $names
}

# West and east: the ring at one height on both edges, so that neighbouring
# copies join by straight wires, and the scan ports below it on the west
set ring_first [on_track [expr {$die_bottom + 0.755 * ($die_top - $die_bottom)}] $m4_origin $m4_step]
place_bus west $ring_first $edge_pitch [bits ring_in 9]
place_bus east $ring_first $edge_pitch [bits ring_out 9]
set scan [concat [bits scan_out 16] [bits scan_in 16] scan_en]
place_bus west [expr {$ring_first - [llength $scan] * $edge_pitch}] $edge_pitch $scan

# Every signal port placed exactly once
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set count [llength [lsearch -all -exact $::pin_plan(placed) [$bterm getName]]]
    if {$count != 1} { error "pins: [$bterm getName] placed $count times" }
}
puts "pins: [llength $::pin_plan(placed)] pins placed, the clocks at [format %.3f $middle] um"
