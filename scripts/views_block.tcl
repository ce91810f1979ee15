# Port timing of the routed block at one corner, as its timing view should give it
#
#   PMS_CORNER=SS PMS_ODB=6_final.odb PMS_SPEF=pms_SS.spef PMS_FIGURES=block_SS.txt \
#     openroad -no_init -no_splash -exit scripts/views_block.tcl
#
# The SDC is applied as flow/scripts/views.tcl applies it, with the output
# load kept, so the figures are the block's own timing at the load that the
# chip is asked to present. Times are in ps.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(PMS_CORNER)
set sdc_file [expr {[info exists ::env(PMS_SDC)] ? $::env(PMS_SDC) : "$root/constraints/pms_func.sdc"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# Design
source $root/flow/scripts/corner_liberty.tcl
read_corner_liberty $corner
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}
foreach name {PMS_ODB PMS_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}
read_db $::env(PMS_ODB)
read_spef $::env(PMS_SPEF)

set ::clock_tree_built 1
set ::pms_views 1
source $sdc_file
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines [list \
    "# Written by make views-check (scripts/views_block.tcl) from [file tail $::env(PMS_ODB)] and [file tail $::env(PMS_SPEF)]" \
    [format "die %.3f %.3f" [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]]

# Clock to output
# The latest and the earliest arrival of each output edge from each launching
# clock edge, less that edge's time, for the late and the early view.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
        set worst_slack ""
        foreach rf {rise fall} {
            set arrivals {}
            foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
                set tag [[$path_end path] tag]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} $tag -> clock mark]} {
                    fail "$name: no launching clock in path tag '$tag'"
                }
                set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set arrival [expr {[$path_end data_arrival_time] - $edge_time}]
                set key "$clock [expr {$mark eq "^" ? "rise" : "fall"}]"
                if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $arrival [dict get $arrivals $key]] == $arrival} {
                    dict set arrivals $key $arrival
                }
                set slack [$path_end slack]
                if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
            }
            dict for {key arrival} $arrivals {
                lassign $key clock edge
                if {$edge ne "rise"} { fail "$name is launched by the falling edge of $clock, which the check does not compare" }
                lappend lines "[expr {$side eq "max" ? "output" : "output_min"}] $name $clock $rf [ps $arrival]"
            }
        }
        if {$worst_slack ne ""} { lappend lines "slack_$side $name [ps $worst_slack]" }
    }
}

# Setup and hold at the inputs
# The requirement against the capturing clock edge at its port:
# data delay from the port plus the check's margin less the capture latency
# for setup, and the reverse for hold. This is how write_timing_model forms its
# check arcs.
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
        set worst_slack ""
        foreach rf {rise fall} {
            set margins {}
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
                if {[$path_end is_output_delay]} { fail "$name reaches output [get_full_name [$path_end pin]] without a register" }
                set clock [$path_end target_clk]
                if {$clock eq "NULL"} { fail "$name: the path to [get_full_name [$path_end pin]] has no capturing clock" }
                set edge [[$path_end target_clk_edge] transition]
                if {$edge ne "^"} { fail "$name is captured by the falling edge of [get_name $clock], which the check does not compare" }
                set start [lindex [get_property $path_end points] 0]
                set delay [expr {[$path_end data_arrival_time] - [sta::time_ui_sta [get_property $start arrival]]}]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set requirement [expr {$side eq "max" ? $delay + $margin - $latency : $latency + $margin - $delay}]
                set key [get_name $clock]
                if {![dict exists $margins $key] || $requirement > [dict get $margins $key]} {
                    dict set margins $key $requirement
                }
                set slack [$path_end slack]
                if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
            }
            dict for {clock requirement} $margins {
                lappend lines "[expr {$side eq "max" ? "setup" : "hold"}] $name $clock $rf [ps $requirement]"
            }
        }
        if {$worst_slack ne ""} { lappend lines "slack_$side $name [ps $worst_slack]" }
    }
}

set file [open $::env(PMS_FIGURES) w]
puts $file [join $lines \n]
close $file
puts "Block figures at $corner: [expr {[llength $lines] - 2}] lines in [file tail $::env(PMS_FIGURES)]"
