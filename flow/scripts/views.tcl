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

set arrivals {}
set slew_gap {0.0 ""}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set output_pin ""
        foreach side {max min} {
            foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} [[$path_end path] tag] -> clock mark]} {
                    views_fail "$name: a path without a launching clock"
                }
                if {$mark ne "^"} { views_fail "$name is launched by the falling edge of $clock" }
                set arrival [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [[sta::find_clock $clock] time rise]}]]
                set key [list $name $clock $rf]
                if {![dict exists $arrivals $side $key] || [tcl::mathfunc::$side $arrival [dict get $arrivals $side $key]] == $arrival} {
                    dict set arrivals $side $key $arrival
                }
                set output_pin [get_property [lindex [get_property $path_end points] end] pin]
            }
        }
        if {$output_pin ne ""} {
            set gap [expr {[get_property $output_pin slew_max_$rf] - [get_property $output_pin slew_min_$rf]}]
            if {$gap > [lindex $slew_gap 0]} { set slew_gap [list $gap "$name $rf"] }
        }
    }
}

# The transition tables stay those of the latest path, since an output's min
# slew lies below its max slew by no more than the gap printed below.
set file [open $views/pms_$corner.lib]
set late_lines [split [read $file] \n]
close $file
set early_lines {}
set tables 0
set moved 0
set largest {0.0 ""}
lassign {"" "" "" ""} pin_name related timing_type table
foreach text $late_lines {
    regexp {^\s*pin\("([^"]+)"\) \{$} $text -> pin_name
    if {[regexp {^\s*timing\(\) \{$} $text]} { lassign {"" "" ""} related timing_type table }
    regexp {^\s*related_pin : "([^"]+)";$} $text -> related
    regexp {^\s*timing_type : (\w+);$} $text -> timing_type
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $text -> table] && $timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        incr tables
    }
    if {[regexp {^library \(pms_\w+\) \{$} $text]} { set text "library (pms_${corner}_early) \{" }

    if {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*values\(")([^"]*)("\);)$} $text -> head values tail]} {
        if {![dict exists $clock_names $related]} { views_fail "$pin_name: related pin $related is no clock port" }
        set key [list $pin_name [dict get $clock_names $related] [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        foreach side {max min} {
            if {![dict exists $arrivals $side $key]} { views_fail "no $side arrival at [join $key { }] for the early view" }
        }
        set spread [expr {[dict get $arrivals max $key] - [dict get $arrivals min $key]}]
        if {$spread < 0} { views_fail "the earliest arrival at [join $key { }] is later than the latest" }
        set text $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $spread}]}] ,]$tail
        incr moved
        if {$spread > [lindex $largest 0]} { set largest [list $spread [join $key { }]] }
    }
    lappend early_lines $text
}
if {!$tables || $moved != $tables} { views_fail "$moved of $tables clock-to-output tables of pms_$corner.lib lowered" }
set file [open $views/pms_${corner}_early.lib w]
puts -nonewline $file [join $early_lines \n]
close $file
puts [format "views: pms_%s_early.lib with %d clock-to-output tables lowered by up to %.3f ps (%s);\
    min slews at most %.3f ps below max slews (%s)" $corner $moved {*}$largest {*}$slew_gap]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pms.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/pms.v
}
