# Clock tree report by region and clock at SS and FF
#
#   PMS_ODB=db.odb [PMS_SDC=constraints/pms_func.sdc] [PMS_SPEF=file.spef] \
#     openroad -no_init -no_splash -exit scripts/clock_report.tcl
#
# Without PMS_CORNER the script runs itself once for each corner. Parasitics
# come from PMS_SPEF, or else from placement with clock wires on M5, as in
# the flow. A section that can't be computed fails the run.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

if {![info exists ::env(PMS_CORNER)]} {
    set status 0
    foreach corner {SS FF} {
        set ::env(PMS_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script 2>@1} output]} {
            set status 1
        }

        # The report without the Liberty readers' warnings
        set printing 0
        foreach text [split $output \n] {
            if {[string match "Clock report at*" $text]} { set printing 1 }
            if {$printing && ![regexp {^(\[WARNING|\[INFO|  \S+_ASAP7_75t_)} $text]} { puts $text }
            if {!$printing && [regexp {^(FAIL|Error)} $text]} { puts $text }
        }
    }
    exit $status
}

set corner $::env(PMS_CORNER)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set sdc_file [expr {[info exists ::env(PMS_SDC)] ? $::env(PMS_SDC) : "$root/constraints/pms_func.sdc"}]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Targets of the plan; the self-test lowers the insertion limit
set insertion_limit [expr {[info exists ::env(PMS_INSERTION_LIMIT_PS)] ? $::env(PMS_INSERTION_LIMIT_PS) : 350.0}]
set skew_limit 80.0
set gated_limit 85.0
set misses {}

# Design
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]]
if {![llength $libraries]} { fail "no $corner Liberty files under $platform" }
foreach library $libraries { read_liberty $library }
foreach memory {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {![info exists ::env(PMS_ODB)] || ![file exists $::env(PMS_ODB)]} { fail "no database (PMS_ODB)" }
read_db $::env(PMS_ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
# Insertion delay and skew are the tree's own, at the corner without the
# specification's on-chip-variation derate; the timing checks carry that.
unset_timing_derate
source $platform/setRC.tcl
if {[info exists ::env(PMS_SPEF)]} {
    read_spef $::env(PMS_SPEF)
    set parasitics "extracted ([file tail $::env(PMS_SPEF)])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

foreach clock {clk_syn clk_seq clk_ring} {
    if {![llength [get_clocks -quiet $clock]]} { fail "$clock is not defined by [file tail $sdc_file]" }
    if {![get_property [get_clocks $clock] is_propagated]} { fail "$clock is ideal, so no tree can be measured" }
}

source $root/flow/scripts/clock_sinks.tcl
source $root/flow/scripts/regions.tcl

puts "Clock report at $corner without derates: [file tail $::env(PMS_ODB)], [file tail $sdc_file], $parasitics"

proc line {label stats} {
    lassign $stats low mean high count
    return [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]]
}

proc region_of {iterm region_names region_spans} {
    set x [expr {[lindex [$iterm getAvgXY] 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach name $region_names span $region_spans {
        if {$x < [lindex $span 1]} { return $name }
    }
    return [lindex $region_names end]
}

# Gates
array set gate {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^channel_slot\[(\d+)\]\.u_gate/} $name -> channel]} {
        set gate(channel_$channel) $inst
    } elseif {[string match u_gate_shared/* $name]} {
        set gate(shared) $inst
    }
}
foreach region $region_names {
    if {![info exists gate($region)]} { fail "no clock gate for $region" }
}

# Sinks of clk_syn by region
set all_syn [clock_sinks [[$block findBTerm clk_syn] getNet] 1]
if {![llength $all_syn]} { fail "no clk_syn sink" }
array set behind {}
foreach region $region_names {
    set behind($region) [clock_sinks [[$gate($region) findITerm GCLK] getNet]]
    foreach iterm $behind($region) { set gated($iterm) 1 }
}
array set free {}
foreach region $region_names { set free($region) {} }
foreach iterm $all_syn {
    if {![info exists gated($iterm)]} {
        lappend free([region_of $iterm $region_names $region_spans]) $iterm
    }
}

puts ""
puts "Insertion delay (ps)"
puts [format "%-24s %6s %8s %8s %8s %8s" "sinks" "pins" "min" "mean" "max" "spread"]
foreach region $region_names {
    set memories {}
    foreach iterm $behind($region) {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend memories $iterm }
    }
    puts [line "$region gated" [arrival_stats $behind($region)]]
    if {[llength $free($region)]} { puts [line "$region ungated" [arrival_stats $free($region)]] }
    if {[llength $memories]} { puts [line "$region memories" [arrival_stats $memories]] }
}
array set clock_stats {}
set clock_stats(clk_syn) [arrival_stats $all_syn]
foreach clock {clk_seq clk_ring} {
    set sinks [clock_sinks [[$block findBTerm $clock] getNet] 1]
    if {![llength $sinks]} { fail "no $clock sink" }
    set clock_stats($clock) [arrival_stats $sinks]
}
foreach clock {clk_syn clk_seq clk_ring} {
    puts [line $clock $clock_stats($clock)]
    set high [lindex $clock_stats($clock) 2]
    if {$high > $insertion_limit} {
        lappend misses [format "%s insertion %.1f ps over %.0f ps at %s" $clock $high $insertion_limit $corner]
    }
}

# Skew
# Within a clock the skew is the spread of its sinks' arrivals. Between
# clk_syn and clk_seq it is the largest difference between the launching and
# capturing clock pins of a timed crossing path.
puts ""
puts "Skew (ps)"
foreach clock {clk_syn clk_seq clk_ring} {
    lassign $clock_stats($clock) low mean high
    puts [format "%-24s %8.1f" "$clock spread" [expr {$high - $low}]]
    if {$high - $low > $skew_limit} {
        lappend misses [format "%s skew %.1f ps over %.0f ps at %s" $clock [expr {$high - $low}] $skew_limit $corner]
    }
}
set worst 0.0
set worst_path ""
set count 0
set pairs {}
foreach {from to} {clk_syn clk_seq clk_seq clk_syn} {
    # A search frees the paths of the one before, so the pins are taken
    # from every path before any arrival is read.
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$start eq "NULL" || $start eq "" || $end eq "NULL" || $end eq ""} continue
        lappend pairs [[$start getInst] findITerm CLK] [[$end getInst] findITerm CLK]
    }
}
foreach {start end} $pairs {
    set difference [expr {abs([clock_arrival $start] - [clock_arrival $end])}]
    incr count
    if {$difference > $worst} {
        set worst $difference
        set worst_path "[[$start getInst] getName] to [[$end getInst] getName]"
    }
}
if {!$count} { fail "no timed path between clk_syn and clk_seq" }
puts [format "%-24s %8.1f  over %d paths, worst %s" "clk_syn to clk_seq" $worst $count $worst_path]
if {$worst > $skew_limit} {
    lappend misses [format "clk_syn to clk_seq skew %.1f ps over %.0f ps at %s" $worst $skew_limit $corner]
}

# Gate enables
# Enable slack is a timing check, so the derates come back for it.
read_sdc $sdc_file
puts ""
puts "Gate enable slack (ps), with the derates"
puts [format "%-24s %8s %8s" "gate" "setup" "hold"]
foreach region $region_names {
    set pin [sta_pin [$gate($region) findITerm ENA]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6} {
        fail "no enable slack at $region's gate"
    }
    puts [format "%-24s %8.1f %8.1f" $region $setup $hold]
    if {$setup < 0 || $hold < 0} { lappend misses "$region gate enable slack negative at $corner" }
}

# Gated share
set registers 0
set gated_registers 0
foreach iterm $all_syn {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    incr registers
    if {[info exists gated($iterm)]} { incr gated_registers }
}
puts ""
puts [format "clk_syn registers behind a gate: %d of %d (%.1f%%)" $gated_registers $registers [expr {100.0 * $gated_registers / $registers}]]
set share [expr {100.0 * $gated_registers / $registers}]
if {$share < $gated_limit} { lappend misses [format "gated share %.1f%% under %.0f%%" $share $gated_limit] }

puts ""
foreach miss $misses { puts "FAIL $miss" }
if {[llength $misses]} { exit 1 }
puts "PASS every figure within the plan's targets at $corner"
