# Hand-off views of the routed block, one corner per session
#
# A timing view is written in a session that has only its own corner's
# Liberty loaded, since with several corners loaded the fast view gets the
# slow clock-to-output and hides hold at the top.

set corner $::env(PMS_CORNER)
set views $::env(PMS_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source [file dirname [info script]]/corner_liberty.tcl
read_corner_liberty $corner
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(PMS_ODB)

# parasitics of this corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/pms_$corner.spef
read_spef $views/pms_$corner.spef

set ::clock_tree_built 1
set ::pms_views 1
source $::env(PMS_SDC)

# The model's arcs are the block's own delays: no source latency, no driving
# cells (the SDC leaves them out under ::pms_views), and none of the
# specification's derates or uncertainty, which the top applies itself.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

proc views_fail {message} {
    puts "views: $message"
    exit 1
}

set clock_names {}
foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {[dict exists $clock_names $source]} { views_fail "port $source carries two clocks" }
    dict set clock_names $source [get_name $clock]
}

# Latest and earliest arrival at every output, from each clock and for each
# edge, in ps from the clock's edge
proc output_arrivals {} {
    set arrivals {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 \
                                      -endpoint_path_count 10] {
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} [[$path_end path] tag] -> clock mark]} {
                        views_fail "$name: a path without a launching clock"
                    }
                    if {$mark ne "^"} { views_fail "$name is launched by the falling edge of $clock" }
                    set arrival [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [[sta::find_clock $clock] time rise]}]]
                    set key [list $name $clock $rf]
                    if {![dict exists $arrivals $side $key]
                        || [tcl::mathfunc::$side $arrival [dict get $arrivals $side $key]] == $arrival} {
                        dict set arrivals $side $key $arrival
                    }
                }
            }
        }
    }
    return $arrivals
}

# Arrivals at the SDC's output load of 10 fF. The model puts a net's whole
# capacitance at its driver, so its tables miss the delay that the pin
# wire's resistance adds into the chip's load: 6 to 8 ps on the flux pins
# farthest from their output buffers, up to 63 um (run 020). Each clock-to-output table is
# corrected below by these arrivals, in proportion to the load beyond the
# pin's own capacitance.
set sdc_load 10.0
set loaded [output_arrivals]

# The SDC's output load is already in the reduced parasitics, which OpenSTA
# keeps when the load changes, so write_timing_model would count it twice:
# once in its base delay and again on its load axis. Take the load off and
# read the parasitics again, so every output arc starts from the block's own
# net.
set_load 0 [all_outputs]
read_spef $views/pms_$corner.spef

write_timing_model -library_name pms_$corner $views/pms_$corner.lib

# Early view
# write_timing_model gives each clock-to-output arc the latest arrival alone,
# and OpenSTA takes only the first of two timing groups with the same pins and
# role, so the earliest arrival goes into a second library of the same cell,
# which the chip reads with read_liberty -min. It is the model above with each
# clock-to-output delay table lowered by the block's spread between its latest
# and earliest arrival at that pin, from that clock and for that edge, timed
# here at the same load. Check and clock tree arcs are copied unchanged.
set arrivals [output_arrivals]
set slew_gap {0.0 ""}
foreach port [all_outputs] {
    foreach rf {rise fall} {
        set paths [find_timing_paths -${rf}_to $port -path_delay max]
        if {![llength $paths]} continue
        set output_pin [get_property [lindex [get_property [lindex $paths 0] points] end] pin]
        set gap [expr {[get_property $output_pin slew_max_$rf] - [get_property $output_pin slew_min_$rf]}]
        if {$gap > [lindex $slew_gap 0]} { set slew_gap [list $gap "[get_full_name $port] $rf"] }
    }
}

# A table's value at a load, interpolated or extrapolated linearly as the
# timer does
proc table_value {loads values load} {
    set last [expr {[llength $loads] - 2}]
    for {set index 0} {$index < $last && $load > [lindex $loads [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $loads $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] low_value high_value
    return [expr {$low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low)}]
}

# The transition tables stay those of the latest path, since an output's min
# slew lies below its max slew by no more than the gap printed below.
set file [open $views/pms_$corner.lib]
set late_lines [split [read $file] \n]
close $file
set late_out {}
set early_lines {}
set tables 0
set moved 0
set largest {0.0 ""}
set corrected {0.0 ""}
lassign {"" "" "" "" "" ""} pin_name related timing_type table loads pin_load
foreach text $late_lines {
    regexp {^\s*pin\("([^"]+)"\) \{$} $text -> pin_name
    regexp {^\s*capacitance : ([0-9.]+);$} $text -> pin_load
    if {[regexp {^\s*timing\(\) \{$} $text]} { lassign {"" "" ""} related timing_type table }
    regexp {^\s*related_pin : "([^"]+)";$} $text -> related
    regexp {^\s*timing_type : (\w+);$} $text -> timing_type
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $text -> table] && $timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        incr tables
    }
    if {[regexp {^\s*index_1\("([^"]*)"\);$} $text -> index]} { set loads [lmap value [split $index ,] {string trim $value}] }
    set early_text $text
    if {[regexp {^library \(pms_\w+\) \{$} $text]} { set early_text "library (pms_${corner}_early) \{" }

    if {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $text -> head values tail]} {
        if {![dict exists $clock_names $related]} { views_fail "$pin_name: related pin $related is no clock port" }
        if {$pin_load eq "" || [llength $loads] < 2} { views_fail "$pin_name: no pin capacitance or load index" }
        set key [list $pin_name [dict get $clock_names $related] [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        foreach side {max min} {
            if {![dict exists $arrivals $side $key] || ![dict exists $loaded $side $key]} {
                views_fail "no $side arrival at [join $key { }]"
            }
        }
        set spread [expr {[dict get $arrivals max $key] - [dict get $arrivals min $key]}]
        if {$spread < 0} { views_fail "the earliest arrival at [join $key { }] is later than the latest" }
        set values [split $values ,]
        set at_load [table_value $loads $values [expr {$pin_load + $sdc_load}]]
        set late_error [expr {[dict get $loaded max $key] - $at_load}]
        set early_error [expr {[dict get $loaded min $key] - ($at_load - $spread)}]
        set late_values {}
        set early_values {}
        foreach value $values load $loads {
            set share [expr {($load - $pin_load) / $sdc_load}]
            lappend late_values [format %.5f [expr {$value + $late_error * $share}]]
            lappend early_values [format %.5f [expr {$value - $spread + $early_error * $share}]]
        }
        set text $head[join $late_values ,]$tail
        set early_text $head[join $early_values ,]$tail
        incr moved
        if {$spread > [lindex $largest 0]} { set largest [list $spread [join $key { }]] }
        foreach error [list $late_error $early_error] {
            if {abs($error) > abs([lindex $corrected 0])} { set corrected [list $error [join $key { }]] }
        }
    }
    lappend late_out $text
    lappend early_lines $early_text
}
if {!$tables || $moved != $tables} { views_fail "$moved of $tables clock-to-output tables of pms_$corner.lib lowered" }
set file [open $views/pms_$corner.lib w]
puts -nonewline $file [join $late_out \n]
close $file
set file [open $views/pms_${corner}_early.lib w]
puts -nonewline $file [join $early_lines \n]
close $file
puts [format "views: pms_%s_early.lib with %d clock-to-output tables lowered by up to %.3f ps (%s);\
    min slews at most %.3f ps below max slews (%s)" $corner $moved {*}$largest {*}$slew_gap]
puts [format "views: clock-to-output tables corrected at the SDC's load by up to %.3f ps (%s)" {*}$corrected]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pms.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/pms.v
}
