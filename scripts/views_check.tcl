# The hand-off views of pms read and timed at the chip level, at one corner
#
#   PMS_CORNER=SS PMS_VIEWS=build/views PMS_FIGURES=block_SS.txt PMS_OUT=build/views/check \
#     [PMS_LEF=pms.lef] [PMS_LIBERTY=pms_SS.lib] [PMS_LIBERTY_EARLY=pms_SS_early.lib] \
#     openroad -no_init -no_splash -exit scripts/views_check.tcl
#
# A wrapper instantiates the macro once with every port on a top-level port,
# under the block's own SDC without derates and uncertainty, as the views were
# written. The late view is read for max and the early view for min, as the
# chip reads them. Every arc must agree with the block's figures
# (scripts/views_block.tcl) within 1 ps or 1% of the figure, whichever is
# larger: the latest arrival at each output under max, the earliest under min.

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(PMS_CORNER)
set views $::env(PMS_VIEWS)
set out $::env(PMS_OUT)
set lef_file [expr {[info exists ::env(PMS_LEF)] ? $::env(PMS_LEF) : "$views/pms.lef"}]
set liberty_file [expr {[info exists ::env(PMS_LIBERTY)] ? $::env(PMS_LIBERTY) : "$views/pms_$corner.lib"}]
set early_file [expr {[info exists ::env(PMS_LIBERTY_EARLY)] ? $::env(PMS_LIBERTY_EARLY) : "$views/pms_${corner}_early.lib"}]
set sdc_file [expr {[info exists ::env(PMS_SDC)] ? $::env(PMS_SDC) : "$root/constraints/pms_func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc miss {message} {
    incr ::failures
    puts "FAIL $message"
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

foreach file [list $views/pms.v $lef_file $liberty_file $early_file $::env(PMS_FIGURES)] {
    if {![file exists $file]} { fail "no file $file" }
}
file mkdir $out
puts "Views check at $corner: [file tail $lef_file], [file tail $liberty_file], [file tail $early_file], [file tail $sdc_file]"

# Ports of the netlist
# The port declarations follow the module header; the first wire ends them.
set ports {}
set buses {}
set header {}
set netlist [open $views/pms.v]
set in_module 0
set in_header 0
while {[gets $netlist text] >= 0} {
    if {[regexp {^module (\S+) \((.*)$} $text -> module text]} {
        if {$module ne "pms"} { fail "pms.v begins with module $module" }
        set in_module 1
        set in_header 1
    }
    if {$in_header} {
        lappend header {*}[regexp -all -inline {\w+} $text]
        if {[string first ")" $text] >= 0} { set in_header 0 }
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $text -> direction msb lsb name]} {
        lappend buses [list $name $direction $msb $lsb]
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $text]} {
        break
    }
}
close $netlist
if {![llength $header]} { fail "no module pms in pms.v" }
foreach name $header {
    if {[lsearch -exact -index 0 $buses $name] < 0} { fail "pms.v: no declaration of port $name that the check can read" }
}

# Abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[catch {read_lef $lef_file} message]} { fail "[file tail $lef_file] does not read: $message" }
set master [[ord::get_db] findMaster pms]
if {$master eq "NULL"} { fail "[file tail $lef_file] has no macro pms" }
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

set expected_die {}
set block_figures {}
set block_slacks {}
set file [open $::env(PMS_FIGURES)]
foreach text [split [read $file] \n] {
    if {[regexp {^#} $text] || $text eq ""} continue
    if {[llength $text] == 3 && [lindex $text 0] eq "die"} {
        set expected_die [lrange $text 1 2]
    } elseif {[llength $text] == 5 && [lindex $text 0] in {output output_min setup hold}} {
        lassign $text kind port clock rf value
        dict set block_figures [list $kind $port $clock $rf] $value
    } elseif {[llength $text] == 3 && [lindex $text 0] in {slack_max slack_min}} {
        lassign $text kind port value
        dict set block_slacks [list $kind $port] $value
    } else {
        fail "[file tail $::env(PMS_FIGURES)]: unreadable line '$text'"
    }
}
close $file
if {[llength $expected_die] != 2 || ![dict size $block_figures]} {
    fail "[file tail $::env(PMS_FIGURES)] has no die size or no figures"
}

set size [list [format %.3f [expr {[$master getWidth] / double($microns)}]] \
    [format %.3f [expr {[$master getHeight] / double($microns)}]]]
if {$size ne $expected_die} {
    miss "LEF size [join $size { x }] um differs from the routed die [join $expected_die { x }] um"
}

set pin_count 0
dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        miss "LEF has no pin $name"
        continue
    }
    if {[$mterm getIoType] ne [string toupper $direction]} {
        miss "LEF pin $name is [$mterm getIoType], the netlist port is $direction"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if {!$shapes} { miss "LEF pin $name has no shape" }
    incr pin_count
}
set supplies {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        if {![llength $layers]} { miss "LEF supply pin [$mterm getName] has no shape" }
        dict set supplies $type "[$mterm getName] on [join [lsort -unique $layers] {, }]"
    } elseif {![dict exists $ports [$mterm getName]]} {
        miss "LEF pin [$mterm getName] is no port of the netlist"
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} { miss "LEF has no [string tolower $type] pin" }
}
puts "LEF: macro pms [join $size { x }] um, $pin_count of [dict size $ports] signal pins, [join [dict values $supplies] {; }]"

# Timing view
source $root/flow/scripts/corner_liberty.tcl
read_corner_liberty $corner
if {[catch {read_liberty -max $liberty_file} message]} { fail "[file tail $liberty_file] does not read: $message" }
if {[catch {read_liberty -min $early_file} message]} { fail "[file tail $early_file] does not read: $message" }
foreach {file name} [list $liberty_file pms_$corner $early_file pms_${corner}_early] {
    set library [sta::find_liberty $name]
    if {$library eq "NULL" || [$library find_liberty_cell pms] eq "NULL"} {
        fail "[file tail $file] has no library $name with a cell pms"
    }
}
set cell [sta::find_liberty_cell pms]
set extra_pins {}
foreach port [$cell find_liberty_ports_matching * 0 0] {
    set name [get_name $port]
    if {![dict exists $ports $name] && [lsearch -exact -index 0 $buses $name] < 0} { lappend extra_pins $name }
}
dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
        miss "Liberty has no pin $name"
    } elseif {[get_property $port direction] ne $direction} {
        miss "Liberty pin $name is [get_property $port direction], the netlist port is $direction"
    }
}

# Wrapper
set wrapper $out/pms_top.v
set file [open $wrapper w]
puts $file "// Written by make views-check (scripts/views_check.tcl) from the ports of pms.v"
puts $file "module pms_top ([join [lmap bus $buses {lindex $bus 0}] {, }]);"
foreach bus $buses {
    lassign $bus name direction msb lsb
    puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $file "  pms u_pms ("
puts $file [join [lmap bus $buses {format "    .%s(%s)" [lindex $bus 0] [lindex $bus 0]}] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $wrapper
if {[catch {link_design pms_top} message]} { fail "the wrapper does not link: $message" }

set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} { fail "[file tail $sdc_file] does not apply to the wrapper: $message" }
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set report $out/wrapper_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format end > $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max -fields {cap slew} >> $report
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops >> $report

# The view's figures
# Clock to output is the macro pin's arrival less the launching clock's
# arrival at the macro's clock pin. Setup and hold are the margins of the
# macro's own checks.
set view_figures {}
set view_slacks {}

# Clock arrivals are read before any path is, because reading an arrival can
# rerun the search and leave earlier path objects dangling.
foreach clock [all_clocks] {
    set clock_pin [get_pins u_pms/[get_full_name [lindex [get_property $clock sources] 0]]]
    foreach side {max min} {
        dict set clock_arrivals [get_name $clock] $side [get_property $clock_pin arrival_${side}_rise]
    }
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
                set points [get_property $path_end points]
                set output_pin [get_property [lindex $points 0] pin]
                if {[get_full_name $output_pin] ne "u_pms/$name"} {
                    fail "$name: the path starts at [get_full_name $output_pin], not at the macro"
                }
                set clock [get_name [get_property $path_end startpoint_clock]]
                set clock_arrival [dict get $clock_arrivals $clock $side]
                set value [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
                set key [list [expr {$side eq "max" ? "output" : "output_min"}] $name $clock $rf]
                if {![dict exists $view_figures $key] || [tcl::mathfunc::$side $value [dict get $view_figures $key]] == $value} {
                    dict set view_figures $key $value
                }
                set slack [ps [$path_end slack]]
                set slack_key [list slack_$side $name]
                if {![dict exists $view_slacks $slack_key] || $slack < [dict get $view_slacks $slack_key]} {
                    dict set view_slacks $slack_key $slack
                }
            }
        }
    }
}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
        foreach rf {rise fall} {
            foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
                if {[get_full_name [$path_end pin]] ne "u_pms/$name"} {
                    fail "$name: the path ends at [get_full_name [$path_end pin]], not at the macro pin"
                }
                set clock [get_name [$path_end target_clk]]
                set key [list [expr {$side eq "max" ? "setup" : "hold"}] $name $clock $rf]
                dict set view_figures $key [ps [$path_end margin]]
                set slack [ps [$path_end slack]]
                set slack_key [list slack_$side $name]
                if {![dict exists $view_slacks $slack_key] || $slack < [dict get $view_slacks $slack_key]} {
                    dict set view_slacks $slack_key $slack
                }
            }
        }
    }
}

# Agreement
# A clock-to-output table is indexed by load alone, so it cannot carry the
# delay of the wire from the output buffer to the pin under that load, a few
# ps on the longer pin wires. The tolerance allows for that and no more.
set tolerance_ps 1.0
set tolerance_share 0.01
set table [open $out/arcs_$corner.txt w]
puts $table "# Written by make views-check (scripts/views_check.tcl): [file tail $liberty_file] and [file tail $early_file]\
    against [file tail $::env(PMS_FIGURES)], ps"
puts $table [format "%-10s %-16s %-9s %-5s %10s %10s %10s" kind port clock edge view block difference]
set compared {output 0 output_min 0 setup 0 hold 0}
set largest {0.0 ""}
dict for {key block_value} $block_figures {
    lassign $key kind name clock rf
    if {![dict exists $view_figures $key]} {
        miss "the view has no $kind arc for $name from $clock ($rf); the block has [format %.3f $block_value] ps"
        puts $table [format "%-10s %-16s %-9s %-5s %10s %10.3f %10s" $kind $name $clock $rf - $block_value missing]
        continue
    }
    set view_value [dict get $view_figures $key]
    set difference [expr {$view_value - $block_value}]
    puts $table [format "%-10s %-16s %-9s %-5s %10.3f %10.3f %10.3f" $kind $name $clock $rf $view_value $block_value $difference]
    dict incr compared $kind
    if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference "$kind $name $rf"] }
    if {abs($difference) > max($tolerance_ps, $tolerance_share * abs($block_value))} {
        miss [format "%s %s from %s (%s): view %.3f ps, block %.3f ps, %+.3f ps apart" $kind $name $clock $rf $view_value $block_value $difference]
    }
}
dict for {key view_value} $view_figures {
    lassign $key kind name clock rf
    if {![dict exists $block_figures $key]} {
        miss [format "the view has a %s arc for %s from %s (%s), %.3f ps, which the block does not time" $kind $name $clock $rf $view_value]
    }
}
close $table

# How far the early arcs lie below the late ones, which is what hold at the
# chip would lose with the late view alone
set early {0.0 ""}
dict for {key view_value} $view_figures {
    lassign $key kind name clock rf
    set late_key [list output $name $clock $rf]
    if {$kind ne "output_min" || ![dict exists $view_figures $late_key]} continue
    set gap [expr {[dict get $view_figures $late_key] - $view_value}]
    if {$gap > [lindex $early 0]} { set early [list $gap "$name $rf"] }
}

set timed {}
foreach key [concat [dict keys $block_figures] [dict keys $view_figures]] {
    dict set timed [lindex $key 1] 1
}
set untimed {}
dict for {name direction} $ports {
    if {![llength [get_clocks -quiet $name]] && ![dict exists $timed $name]} { lappend untimed $name }
}

# Slack by interface
# The wrapper's clocks reach the macro with no insertion delay, while the
# block's budgets are taken from its registers' mean clock arrival, so the two
# differ by about that arrival, in opposite senses for inputs and outputs.
set groups {}
dict for {key slack} $block_slacks {
    lassign $key side name
    regsub {\[\d+\]$} $name {} group
    foreach {source value} [list block $slack view [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : ""}]] {
        if {$value eq ""} continue
        set entry [list $side $group $source]
        if {![dict exists $groups $entry] || $value < [dict get $groups $entry]} { dict set groups $entry $value }
    }
}

set summary [open $out/summary_$corner.txt w]
puts $summary "Views check at $corner: [expr {$failures ? "FAIL, $failures problems (see check_$corner.log)" : "PASS"}]"
puts $summary "  LEF [file tail $lef_file]: [join $size { x }] um against the routed die [join $expected_die { x }] um;\
    $pin_count of [dict size $ports] netlist ports as pins; [join [dict values $supplies] {; }]"
puts $summary [format "  Liberty %s and %s against the block within %.1f ps or %.0f%%: %d latest and %d earliest\
    clock-to-output, %d setup and %d hold figures; largest difference %.3f ps (%s)" [file tail $liberty_file] \
    [file tail $early_file] $tolerance_ps [expr {100 * $tolerance_share}] [dict get $compared output] \
    [dict get $compared output_min] [dict get $compared setup] [dict get $compared hold] {*}$largest]
puts $summary [format "  the early clock-to-output arcs lie up to %.1f ps below the late ones (%s)" {*}$early]
puts $summary "  ports without an arc in the block and the view: [join $untimed {, }]"
puts $summary "  Liberty pins that are no netlist port: [expr {[llength $extra_pins] ? [join $extra_pins {, }] : "none"}]"
puts $summary "  slack by interface, block against wrapper (ps); the block's budgets start at its registers'\
    mean clock arrival, the wrapper's at the clock ports:"
puts $summary [format "    %-12s %10s %10s %10s %10s" interface "setup" "" "hold" ""]
puts $summary [format "    %-12s %10s %10s %10s %10s" "" block wrapper block wrapper]
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 1}]] {
    set cells {}
    foreach side {max min} {
        foreach source {block view} {
            set entry [list slack_$side $group $source]
            lappend cells [expr {[dict exists $groups $entry] ? [format %.1f [dict get $groups $entry]] : "-"}]
        }
    }
    puts $summary [format "    %-12s %10s %10s %10s %10s" $group {*}$cells]
}
close $summary

# OpenROAD garbles a single puts of more than 4,096 characters, so the
# summary goes out a line at a time.
set file [open $out/summary_$corner.txt]
foreach line [split [string trimright [read $file]] \n] { puts $line }
close $file
exit [expr {$failures ? 1 : 0}]
