# Worst setup and hold paths through an ECO's new cells, one corner per session
#
#   PMS_ODB=db.odb PMS_SPEF=file.spef PMS_CORNER=SS|FF PMS_ECO_CELLS=pattern \
#     openroad -no_init -no_splash -exit -threads 4 scripts/eco_paths.tcl
#
# Prints one PATH line per check and clock pair, and with PMS_PICTURE also
# writes the die, the memories, every cell, the ECO's cells and the wires of
# the nets named in PMS_REROUTED for scripts/eco_picture.py.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {PMS_ODB PMS_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { fail "no file in $name" }
}
foreach name {PMS_CORNER PMS_ECO_CELLS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(PMS_CORNER)
set checks [dict get {SS {setup hold} FF {setup hold} TT {setup hold}} $corner]
set sdc_file "$root/constraints/pms_func.sdc"

# Liberty of this corner
set lib_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(PMS_ODB)
read_spef $::env(PMS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set eco_insts {}
foreach inst [$block getInsts] {
    if {[string match $::env(PMS_ECO_CELLS) [$inst getName]]} { lappend eco_insts $inst }
}
if {![llength $eco_insts]} { fail "no cell matches $::env(PMS_ECO_CELLS)" }
set outputs {}
foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [get_pins [$iterm getName]] }
    }
}
puts "eco_paths: [llength $eco_insts] cells, [llength $outputs] outputs at $corner"

foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set path_ends [find_timing_paths -through $outputs -path_delay $delay -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} { fail "no $check path through the ECO's cells" }
    set rows {}
    foreach path_end $path_ends {
        lappend rows [list [get_property $path_end slack] [sta::time_sta_ui [$path_end data_arrival_time]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 4] {
        lassign $row slack arrival start end
        puts "PATH [format "%-5s %-3s %8.1f %8.1f  %s -> %s" $check $corner $slack $arrival $start $end]"
    }
    puts "WORST [format "%s %s %.1f" $check $corner [lindex [lsort -real -index 0 $rows] 0 0]]"
    puts "BLOCK [format "%s %s %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
}

# Picture data
if {[info exists ::env(PMS_PICTURE)]} {
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    proc box_text {box} {
        upvar microns microns
        return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
            [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
    }
    set file [open $::env(PMS_PICTURE) w]
    puts $file "die [box_text [$block getDieArea]]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            puts $file "memory [box_text [$inst getBBox]]"
        } elseif {[lsearch -exact $eco_insts $inst] >= 0} {
            puts $file "eco [box_text [$inst getBBox]]"
        } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
            puts $file "cell [box_text [$inst getBBox]]"
        }
    }
    set names {}
    if {[info exists ::env(PMS_REROUTED)] && [file isfile $::env(PMS_REROUTED)]} {
        set names [split [string trim [read [set channel [open $::env(PMS_REROUTED)]]]] \n]
        close $channel
    }
    set wires 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                puts $file [format "wire %.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $microns}] \
                    [expr {[$shape yMin] / $microns}] [expr {[$shape xMax] / $microns}] [expr {[$shape yMax] / $microns}]]
                incr wires
            }
        }
    }
    close $file
    puts "eco_paths: picture data with $wires wire shapes of [llength $names] nets"
}
puts "eco_paths: done"
