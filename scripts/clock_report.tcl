# Clock report by region, clock and tree stage at SS and FF
#
#   PMS_ODB=db.odb [PMS_SPEF=file.spef] [PMS_SDC=constraints/pms_func.sdc] [PMS_HANDOFF=build/handoff/clock] \
#     [PMS_DOC=doc/clock.rst PMS_RUN=008] openroad -no_init -no_splash -exit scripts/clock_report.tcl
#
# Each corner is measured by a child run of this script (PMS_CORNER set),
# and the parent judges the figures and writes clock_SS.txt, clock_FF.txt
# and clock_stages.txt to PMS_HANDOFF. With PMS_DOC it also rewrites the
# trunk and stage tables of that document, naming PMS_RUN as their run.
# A figure that can't be measured fails the run.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set sdc_file [file normalize [expr {[info exists ::env(PMS_SDC)] ? $::env(PMS_SDC) : "$root/constraints/pms_func.sdc"}]]
set corners {SS FF}
set modes {underated derated}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(PMS_ODB)] || ![file exists $::env(PMS_ODB)]} { fail "no database (PMS_ODB)" }
if {[info exists ::env(PMS_SPEF)] && ![file exists $::env(PMS_SPEF)]} { fail "no parasitics file $::env(PMS_SPEF)" }
if {[info exists ::env(PMS_DOC)] && ![info exists ::env(PMS_RUN)]} {
    fail "PMS_DOC needs PMS_RUN, the run that the figures come from"
}

if {![info exists ::env(PMS_CORNER)]} {
    # Targets of the specification; the self-test lowers the insertion limit
    set insertion_limit [expr {[info exists ::env(PMS_INSERTION_LIMIT_PS)] ? $::env(PMS_INSERTION_LIMIT_PS) : 350.0}]
    set skew_limit 80.0
    set gated_limit 85.0
    set insertion_clocks {clk_syn clk_seq}

    # Stage budgets of the plan at SS
    set budgets {root 40 spine 100 gate 40 tree 130}
    set total_budget 0
    foreach {group budget} $budgets {
        incr total_budget $budget
        dict set cumulative_budgets $group $total_budget
    }

    set handoff [expr {[info exists ::env(PMS_HANDOFF)] ? $::env(PMS_HANDOFF) : "$root/build/handoff/clock"}]
    file mkdir $handoff
    set work [exec mktemp -d]

    # Both corners at once, two threads each
    array set child {}
    foreach corner $corners {
        set ::env(PMS_CORNER) $corner
        set ::env(PMS_CLOCK_DATA) $work/$corner.tcl
        set child($corner) [open |[list [info nameofexecutable] -threads 2 -no_init -no_splash -exit $script \
            > $work/$corner.log 2>@1] w]
    }
    unset ::env(PMS_CORNER) ::env(PMS_CLOCK_DATA)
    array set measured {}
    set broken 0
    foreach corner $corners {
        set status [catch {close $child($corner)}]
        set log [split [string trim [read [set file [open $work/$corner.log]]]] \n]
        close $file
        if {$status || ![file exists $work/$corner.tcl]} {
            puts "FAIL measurement at $corner did not finish; its last lines:"
            foreach text [lrange $log end-9 end] { puts "  $text" }
            set broken 1
            continue
        }
        set file [open $work/$corner.tcl]
        set measured($corner) [read $file]
        close $file
    }
    file delete -force $work
    if {$broken} { exit 1 }

    set database [file join [pwd] $::env(PMS_ODB)]
    if {[string first $root/ $database] == 0} { set database [string range $database [string length $root/] end] }
    set source_line "# Written by make clock-report (scripts/clock_report.tcl) from $database"
    set inputs_line "# [dict get $measured(SS) parasitics], [file tail $sdc_file]"
    set misses {}

    proc figure {value} {
        return [format %.1f $value]
    }

    proc verdict {value limit {sense max}} {
        if {$limit eq ""} { return [format "%5s %-4s" - info] }
        set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
        return [format "%5s %-4s" [expr {round($limit) == $limit ? int($limit) : $limit}] [expr {$pass ? "PASS" : "FAIL"}]]
    }

    # Corner reports
    foreach corner $corners {
        set data $measured($corner)
        set insertion_judged [expr {$corner eq "SS"}]
        set file [open $handoff/clock_$corner.txt w]
        puts $file $source_line
        puts $file "$inputs_line, the kit's $corner Liberty ([dict get $data libraries])"
        puts $file "#"
        puts $file "# Insertion is the latest rising arrival at a clock pin (register CLK or SRAM clk), from the clock"
        puts $file "# port through the tree. The derated columns apply the SDC's late on-chip-variation derate (cells and"
        puts $file "# nets x1.05). Insertion is judged at SS on the derated maximum over a clock's sinks, so SRAM clock pins"
        puts $file "# are included. At FF it is given for information. Skew is the maximum minus the minimum of the same"
        puts $file "# arrivals without the derate, judged within each clock at both corners. Crossing skew is the largest"
        puts $file "# difference between the launching and capturing clock pins over the timed paths between clk_syn and"
        puts $file "# clk_seq. Enable slack is read at each gate's enable pin with the SDC's derates."
        puts $file ""
        puts $file "Insertion delay and skew at $corner (ps)"
        puts $file [format "%-20s %5s | %-27s | %-27s | %10s | %10s" "" "" "    without the derate" "    with the derate" \
            "insertion" "skew"]
        puts $file [format "%-20s %5s | %6s %6s %6s %6s | %6s %6s %6s %6s | %10s | %10s" \
            sinks pins min mean max skew min mean max skew "limit" "limit"]
        foreach row [dict get $data rows] {
            lassign $row label clock
            set cells {}
            foreach mode $modes {
                lassign [dict get $data $mode insertion $label] low mean high count
                lappend cells [format "%6s %6s %6s %6s" [figure $low] [figure $mean] [figure $high] \
                    [figure [expr {$high - $low}]]]
            }
            lassign [dict get $data derated insertion $label] low mean derated_high count
            lassign [dict get $data underated insertion $label] low mean high count
            set limit [expr {$insertion_judged && $clock in $insertion_clocks ? $insertion_limit : ""}]
            set spread [expr {$high - $low}]
            puts $file [format "%-20s %5d | %s | %s | %s | %s" $label $count {*}$cells \
                [verdict $derated_high $limit] [verdict $spread $skew_limit]]
            if {$label eq $clock} {
                if {$limit ne "" && $derated_high > $limit} {
                    lappend misses [format "%s insertion %.1f ps over %s ps at %s with the derate (%.1f ps without)" \
                        $clock $derated_high [figure $limit] $corner $high]
                }
                if {$spread > $skew_limit} {
                    lappend misses [format "%s skew %.1f ps over %.0f ps at %s" $clock $spread $skew_limit $corner]
                }
            }
        }

        puts $file ""
        puts $file "Skew between clk_syn and clk_seq at crossing flops ($corner, ps)"
        puts $file [format "%-20s %5s | %27s | %27s | %10s | %10s" "" paths "without the derate" "with the derate" \
            "" "limit"]
        set underated_crossing [dict get $data underated crossing]
        set derated_crossing [dict get $data derated crossing]
        puts $file [format "%-20s %5d | %27s | %27s | %10s | %s" "worst pair" [dict get $data crossing_paths] \
            [figure [lindex $underated_crossing 0]] [figure [lindex $derated_crossing 0]] "" \
            [verdict [lindex $underated_crossing 0] $skew_limit]]
        puts $file "  worst pair without the derate: [lindex $underated_crossing 1]"
        if {[lindex $underated_crossing 0] > $skew_limit} {
            lappend misses [format "clk_syn to clk_seq skew %.1f ps over %.0f ps at %s" [lindex $underated_crossing 0] \
                $skew_limit $corner]
        }

        puts $file ""
        puts $file "Gate enable slack at $corner, with the SDC's derates (ps)"
        puts $file [format "%-20s %-40s %8s %10s %8s %10s" gate instance setup limit hold limit]
        foreach {region instance setup hold} [dict get $data enables] {
            puts $file [format "%-20s %-40s %8s %s %8s %s" $region $instance [figure $setup] [verdict $setup 0 min] \
                [figure $hold] [verdict $hold 0 min]]
            if {$setup < 0 || $hold < 0} {
                lappend misses [format "%s gate enable slack %.1f ps setup, %.1f ps hold at %s" $region $setup $hold $corner]
            }
        }

        lassign [dict get $data gated_share] gated total
        set share [expr {100.0 * $gated / $total}]
        puts $file ""
        puts $file [format "clk_syn flops behind a gate: %d of %d, %.1f%% (limit %.0f%%, %s)" $gated $total $share \
            $gated_limit [expr {$share >= $gated_limit ? "PASS" : "FAIL"}]]
        if {$corner eq "SS" && $share < $gated_limit} {
            lappend misses [format "gated share %.1f%% under %.0f%% at %s" $share $gated_limit $corner]
        }
        set corner_misses [lsearch -all -inline $misses "* at $corner*"]
        puts $file ""
        puts $file [expr {[llength $corner_misses] ? "Result at $corner: FAIL" : "Result at $corner: PASS"}]
        foreach miss $corner_misses { puts $file "  $miss" }
        close $file
    }

    # Stage table
    set file [open $handoff/clock_stages.txt w]
    puts $file $source_line
    puts $file "$inputs_line, SS and FF Liberty"
    puts $file "#"
    puts $file "# Stages are found by walking every sink's clock path up to its clock port. A spine tap is the first"
    puts $file "# cell above a gate that is not a pad (named *_pad_*). The cell that drives a tap is the centre buffer"
    puts $file "# and any cell above that a root buffer. Below the tap come the balancing pads and the branch's head,"
    puts $file "# its ICG or the buffer of an ungated branch. Tree levels are counted below the head. An SRAM clock"
    puts $file "# pin's own buffers are the cells above it that drive nothing else. A cell row gives the arrival at the"
    puts $file "# cell's output and a wire row the arrival at the input pins the wire ends on, except the pads row,"
    puts $file "# which is read at the head's input. Figures are the mean and maximum over the pins of that stage in"
    puts $file "# the branch, in ps. The budget column sums the plan's stage budgets at SS to the end of each stage"
    puts $file "# (the plan, section Clock trunk and budgets). The centre buffer drives the spine as the plan's root"
    puts $file "# buffer would, so the root budget covers the clock pin, the drop and the centre buffer."
    set structure [dict get $measured(SS) structure]
    foreach branch [dict get $structure branches] {
        set stages [dict get $structure stages $branch]
        puts $file ""
        lassign [dict get $structure heads $branch] head count
        puts $file "$branch ($head, $count sinks)"
        puts $file [format "%-44s %5s | %-13s | %-13s | %-13s | %s" "" "" "  SS" "  SS derated" "  FF" ""]
        puts $file [format "%-44s %5s | %6s %6s | %6s %6s | %6s %6s | %s" stage pins mean max mean max mean max budget]
        set last_of_group {}
        foreach order [dict keys $stages] { dict set last_of_group [dict get $stages $order group] $order }
        foreach order [dict keys $stages] {
            set cells {}
            foreach {corner mode} {SS underated SS derated FF underated} {
                lassign [dict get $measured($corner) $mode stages $branch $order] mean high
                lappend cells [format "%6s %6s" [figure $mean] [figure $high]]
            }
            set group [dict get $stages $order group]
            set budget ""
            if {$branch ni {clk_seq clk_ring} && [dict get $last_of_group $group] == $order} {
                set budget [dict get $cumulative_budgets $group]
            }
            puts $file [format "%-44s %5d | %s | %s | %s | %s" [dict get $stages $order label] [dict get $stages $order pins] \
                {*}$cells $budget]
        }
    }

    # Stage increments against the plan, over the gated branches
    set increments {}
    puts $file ""
    puts $file "Increase of the mean arrival over each stage of the plan (ps), as SS / SS derated / FF, with the budgets"
    set titles [lmap {group budget} $budgets {format "%s (%d)" $group $budget}]
    puts $file [format "%-20s %-17s %-17s %-17s %-17s %s" branch {*}$titles "sinks ($total_budget)"]
    foreach branch [dict get $structure branches] {
        if {![dict exists $structure ends $branch]} continue
        set ends [dict get $structure ends $branch]
        set cells {}
        foreach {corner mode} {SS underated SS derated FF underated} { set previous($corner,$mode) 0.0 }
        foreach group {root spine gate tree} {
            if {![dict exists $ends $group]} {
                lappend cells -
                continue
            }
            set values {}
            foreach {corner mode} {SS underated SS derated FF underated} {
                set top [lindex [dict get $measured($corner) $mode stages $branch [dict get $ends $group]] 0]
                set step [expr {$top - $previous($corner,$mode)}]
                set previous($corner,$mode) $top
                lappend values [format %.0f $step]
                if {[string match "* gated" $branch]} { dict lappend increments $group,$corner,$mode $step }
            }
            lappend cells [join $values /]
        }
        set values {}
        foreach {corner mode} {SS underated SS derated FF underated} {
            lappend values [format %.0f [lindex [dict get $measured($corner) $mode stages $branch [dict get $ends tree]] 0]]
        }
        lappend cells [join $values /]
        puts $file [format "%-20s %-17s %-17s %-17s %-17s %s" $branch {*}$cells]
    }

    # Trunk as built
    puts $file ""
    puts $file "Trunk cells: centre (um), the region they are placed in and the clk_syn sinks below them"
    puts $file [format "%-40s %-22s %8s %8s  %-10s %6s" cell master x y region sinks]
    foreach {name master x y region count} [dict get $structure trunk_cells] {
        puts $file [format "%-40s %-22s %8.2f %8.2f  %-10s %6d" $name $master $x $y $region $count]
    }
    puts $file ""
    puts $file "Trunk nets, routed length by layer (um)"
    foreach {name lengths} [dict get $structure trunk_nets] {
        set parts {}
        foreach {layer length} $lengths { lappend parts [format "%s %.1f" $layer $length] }
        puts $file [format "%-28s %s" $name [expr {[llength $parts] ? [join $parts ", "] : "not routed"}]]
    }
    puts $file ""
    puts $file "Registers of each branch by region of placement, and their distance from the leaf cell (um)"
    set region_titles [lmap region [dict get $structure regions] {format %9s $region}]
    puts $file [format "%-20s %6s %s %9s %9s" branch levels [join $region_titles " "] "mean" "max"]
    foreach {branch levels counts mean_reach max_reach} [dict get $structure placement] {
        puts $file [format "%-20s %6s %s %9.1f %9.1f" $branch $levels [join [lmap count $counts {format %9d $count}] " "] \
            $mean_reach $max_reach]
    }
    puts $file ""
    puts $file "Registers of the ungated branches by module"
    foreach {branch module count} [dict get $structure ungated_modules] {
        puts $file [format "%-20s %-52s %5d" $branch $module $count]
    }
    close $file

    # Tables in the clock document
    if {[info exists ::env(PMS_DOC)]} {
        set document $::env(PMS_DOC)
        if {![file exists $document]} { fail "no document $document" }
        set file [open $document]
        set lines [split [read $file] \n]
        close $file

        proc splice {lines name table} {
            set begin [lsearch -exact $lines ".. $name begin"]
            set end [lsearch -exact $lines ".. $name end"]
            if {$begin < 0 || $end < $begin} { fail "the document has no markers for the $name" }
            return [concat [lrange $lines 0 $begin] $table [list ""] [lrange $lines $end end]]
        }

        proc span {values} {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            return [expr {$high - $low < 0.5 ? [format %.0f $low] : [format "%.0f to %.0f" $low $high]}]
        }

        set caption "Run $::env(PMS_RUN), $database with [dict get $measured(SS) parasitics]."
        set pads [dict create]
        foreach branch [dict get $structure branches] {
            lassign [dict get $structure heads $branch] head count padding
            dict set pads $head $padding
        }
        set table [list "" $caption "" ".. list-table::" "   :header-rows: 1" "" "   * - cell" "     - master" \
            "     - x, y (um)" "     - placed in" "     - pads ahead" "     - clk_syn sinks below"]
        foreach {name master x y region count} [dict get $structure trunk_cells] {
            if {[string match *_pad_* $name]} continue
            regsub {_ASAP7_75t_\w+$} $master {} master
            lappend table "   * - ``$name``" "     - $master" [format "     - %.1f, %.1f" $x $y] "     - $region" \
                [string trimright "     - [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]"] "     - $count"
        }
        set lines [splice $lines "trunk table" $table]

        set table [list "" $caption "The rise of the mean arrival over each stage, over the five gated branches (ps)." \
            "" ".. list-table::" "   :header-rows: 1" "" "   * - stage" \
            "     - budget at SS" "     - SS" "     - SS with the derate" "     - FF"]
        # A stage that no gated branch has gets no row.
        foreach {group title} {root "clock pin, drop and centre buffer" spine "spine, tap and pads to the gate input" \
                gate "regional gate" tree "regional tree to the registers"} {
            if {![dict exists $increments $group,SS,underated]} continue
            lappend table "   * - $title" "     - [dict get $budgets $group]"
            foreach {corner mode} {SS underated SS derated FF underated} {
                lappend table "     - [span [dict get $increments $group,$corner,$mode]]"
            }
        }
        foreach clock $insertion_clocks {
            lappend table "   * - $clock insertion, earliest / mean / latest sink (limit [format %.0f $insertion_limit])" \
                [string trimright "     - [expr {$clock eq "clk_syn" ? $total_budget : ""}]"]
            foreach {corner mode} {SS underated SS derated FF underated} {
                lassign [dict get $measured($corner) $mode insertion $clock] low mean high
                lappend table [format "     - %.1f / %.1f / %.1f" $low $mean $high]
            }
        }
        set lines [splice $lines "stage table" $table]

        set file [open $document w]
        puts -nonewline $file [join $lines \n]
        close $file
        puts "clock report: tables written to $document"
    }

    foreach corner $corners {
        # OpenROAD garbles a single puts of more than 4,096 characters, so
        # the report goes out a line at a time.
        set file [open $handoff/clock_$corner.txt]
        foreach line [split [string trimright [read $file]] \n] { puts $line }
        close $file
    }
    puts "clock report: written to $handoff"
    foreach miss $misses { puts "FAIL $miss" }
    if {[llength $misses]} { exit 1 }
    puts "PASS every clock figure within the specification's targets"
    exit 0
}

# Measurement at one corner

set corner $::env(PMS_CORNER)
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2\[12\]*.lib*]]
if {![llength $libraries]} { fail "no $corner Liberty files under $platform" }
foreach library $libraries { read_liberty $library }
foreach memory {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(PMS_ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
if {[info exists ::env(PMS_SPEF)]} {
    read_spef $::env(PMS_SPEF)
    set parasitics "extracted parasitics ([file tail $::env(PMS_SPEF)])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate of parasitics"
}

foreach clock {clk_syn clk_seq clk_ring} {
    if {![llength [get_clocks -quiet $clock]]} { fail "$clock is not defined by [file tail $sdc_file]" }
    if {![get_property [get_clocks $clock] is_propagated]} { fail "$clock is ideal, so no tree can be measured" }
}

source $root/flow/scripts/clock_sinks.tcl
source $root/flow/scripts/regions.tcl

proc region_at {x} {
    global region_names region_spans
    foreach name $region_names span $region_spans {
        if {$x < [lindex $span 1]} { return $name }
    }
    return [lindex $region_names end]
}

proc location {iterm} {
    global microns
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / $microns}] [expr {$y / $microns}]]
}

# Clock paths
# Each net's path is the list of cells from the clock port down to it, as
# {cell input output} triples. Paths are cached by net.
array set upstream {}
proc path_above {net} {
    global upstream
    if {[info exists upstream($net)]} { return $upstream($net) }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
        if {![llength [$net getBTerms]]} { fail "clock net [$net getName] has neither a driver nor a port" }
        set upstream($net) {}
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
    } else {
        fail "cell [$inst getName] ($master) on a clock path is neither a buffer nor a gate"
    }
    set upstream($net) [concat [path_above [$input getNet]] [list [list $inst $input $driver]]]
    return $upstream($net)
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc tree_label {insts} {
    set kinds {}
    foreach inst $insts {
        set name [string map {\\ {}} [$inst getName]]
        regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} master
        lappend kinds [expr {[regexp {^(clkbuf_(leaf|\d+))_} $name -> prefix] ? "$prefix $master" : $master}]
    }
    return [join [lsort -unique $kinds] ", "]
}

# Stages of each branch
# A stage is an order number in its branch, with a label, the plan's
# budget group it ends and the cells and pins that make it up.
set structure [dict create]
array set stage_insts {}
array set stage_iterms {}
array set stage_title {}
array set stage_group {}
array set branch_sinks {}
array set branch_head {}
array set branch_trunk {}
array set branch_pads {}
array set sinks_below {}

proc add_stage {branch order title group insts iterms} {
    global stage_insts stage_iterms stage_title stage_group
    set key $branch,$order
    lappend stage_insts($key) {*}$insts
    lappend stage_iterms($key) {*}$iterms
    set stage_title($key) $title
    set stage_group($key) $group
}

proc branch_region {head} {
    set name [string map {\\ {}} [$head getName]]
    if {[regexp {^channel_slot\[(\d+)\]\.u_gate/} $name -> channel]} { return channel_$channel }
    if {[string match u_gate_shared/* $name]} { return shared }
    if {[regexp {^clk_syn_free_(\w+)$} $name -> region] && $region in $::region_names} { return $region }
    return [region_at [lindex [location [$head findITerm Y]] 0]]
}

# Spine taps: the first cell above each gate that is not a pad
set taps {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set above [path_above [[$inst findITerm CLK] getNet]]
    while {[llength $above] && [string match *_pad_* [[lindex $above end 0] getName]]} { set above [lrange $above 0 end-1] }
    if {![llength $above]} { fail "no spine tap above the gate [$inst getName]" }
    lappend taps [lindex $above end 0]
}

# clk_syn: root buffers and centre buffer above a spine tap, then pads, the
# branch head, tree levels, and the SRAM pin's own buffers
set registers 0
set gated_registers 0
foreach sink [clock_sinks [[$block findBTerm clk_syn] getNet] 1] {
    set path [path_above [$sink getNet]]
    set memory [[[$sink getInst] getMaster] isBlock]
    set tap_index -1
    for {set index 0} {$index < [llength $path]} {incr index} {
        if {[lindex $path $index 0] in $taps} {
            set tap_index $index
            break
        }
    }
    if {$tap_index < 0} { fail "the clock path of [[$sink getInst] getName] passes no spine tap" }
    set index [expr {$tap_index + 1}]
    while {$index < [llength $path] && [string match *_pad_* [[lindex $path $index 0] getName]]} { incr index }
    if {$index >= [llength $path]} {
        fail "the clock path of [[$sink getInst] getName] has no gate or branch buffer below the spine"
    }
    lassign [lindex $path $index] head head_input head_output
    set gated [string match ICG* [[$head getMaster] getName]]
    set branch "[branch_region $head] [expr {$memory ? "memories" : ($gated ? "gated" : "ungated")}]"
    if {![info exists branch_sinks($branch)]} {
        set branch_head($branch) [string map {\\ {}} [$head getName]]
        set branch_trunk($branch) [lrange $path 0 $index]
        set branch_pads($branch) [expr {$index - $tap_index - 1}]
    }
    foreach cell [lrange $path 0 $index] { incr sinks_below([lindex $cell 0]) }
    lappend branch_sinks($branch) $sink
    if {!$memory} {
        incr registers
        if {$gated} { incr gated_registers }
    }

    set roots [lrange $path 0 [expr {$tap_index - 2}]]
    if {[llength $roots]} {
        add_stage $branch 10 "port and root buffer ([join [lmap cell $roots {[lindex $cell 0] getName}] ", "])" root \
            [lmap cell $roots {lindex $cell 0}] [lindex $roots end 2]
    }
    if {$tap_index > 0} {
        lassign [lindex $path [expr {$tap_index - 1}]] centre centre_input centre_output
        add_stage $branch 20 "drop" root {} $centre_input
        add_stage $branch 30 "centre buffer ([$centre getName])" root $centre $centre_output
    }
    lassign [lindex $path $tap_index] tap tap_input tap_output
    add_stage $branch 40 "spine wire" spine {} $tap_input
    add_stage $branch 50 "spine tap ([$tap getName])" spine $tap $tap_output
    set pads [lrange $path [expr {$tap_index + 1}] [expr {$index - 1}]]
    set head_kind [expr {$gated ? "gate" : "branch buffer"}]
    if {[llength $pads]} {
        add_stage $branch 60 "wire to the first pad" spine {} [lindex $pads 0 1]
        add_stage $branch 70 "balancing pads" spine [lmap cell $pads {lindex $cell 0}] $head_input
    } else {
        add_stage $branch 60 "wire to the $head_kind" spine {} $head_input
    }
    add_stage $branch 80 "$head_kind ([string map {\\ {}} [$head getName]])" gate $head $head_output

    set tree [lrange $path [expr {$index + 1}] end]
    set own {}
    if {$memory} {
        while {[llength $tree] && [load_count [[lindex $tree end 2] getNet]] == 1} {
            set own [linsert $own 0 [lindex $tree end]]
            set tree [lrange $tree 0 end-1]
        }
    }
    set level 0
    foreach cell $tree {
        incr level
        add_stage $branch [expr {100 + $level}] "tree level $level" tree [lindex $cell 0] [lindex $cell 2]
    }
    if {$memory} {
        if {[llength $own]} {
            add_stage $branch 300 "SRAM pin buffers" tree [lmap cell $own {lindex $cell 0}] [lindex $own end 2]
        }
        add_stage $branch 400 "SRAM clock pins" tree {} $sink
    } else {
        add_stage $branch 400 "leaf wire, register clock pins" tree {} $sink
    }
}
if {!$registers} { fail "no clk_syn register" }
set branch_order {}
foreach region $region_names {
    foreach kind {gated ungated memories} {
        if {[info exists "branch_sinks($region $kind)"]} { lappend branch_order "$region $kind" }
    }
}

# clk_seq and clk_ring: pads at the port, then the tree
foreach clock {clk_seq clk_ring} {
    set sinks [clock_sinks [[$block findBTerm $clock] getNet] 1]
    if {![llength $sinks]} { fail "no $clock sink" }
    lappend branch_order $clock
    set branch_head($clock) "port $clock"
    set branch_pads($clock) 0
    set branch_sinks($clock) $sinks
    foreach sink $sinks {
        set path [path_above [$sink getNet]]
        set index 0
        while {$index < [llength $path] && [string match *_pad_* [[lindex $path $index 0] getName]]} { incr index }
        if {$index} {
            add_stage $clock 70 "balancing pads" spine [lmap cell [lrange $path 0 [expr {$index - 1}]] {lindex $cell 0}] \
                [lindex $path [expr {$index - 1}] 2]
        }
        set level 0
        foreach cell [lrange $path $index end] {
            incr level
            add_stage $clock [expr {100 + $level}] "tree level $level" tree [lindex $cell 0] [lindex $cell 2]
        }
        add_stage $clock 400 "leaf wire, register clock pins" tree {} $sink
    }
}

# Stage labels, pins and the stage that ends each budget group
array set sta_pins {}
proc sta_pins_of {iterms} {
    global sta_pins
    set pins {}
    foreach iterm $iterms {
        if {![info exists sta_pins($iterm)]} { set sta_pins($iterm) [sta_pin $iterm] }
        lappend pins $sta_pins($iterm)
    }
    return $pins
}

foreach branch $branch_order {
    set orders {}
    foreach key [array names stage_title $branch,*] { lappend orders [lindex [split $key ,] end] }
    foreach order [lsort -integer $orders] {
        set key $branch,$order
        set insts [lsort -unique $stage_insts($key)]
        set stage_iterms($key) [lsort -unique $stage_iterms($key)]
        set title $stage_title($key)
        if {[regexp {^(tree level|balancing pads|SRAM pin buffers)} $title]} {
            set title "$title: [llength $insts] of [tree_label $insts]"
        }
        dict set structure stages $branch $order [dict create label $title group $stage_group($key) \
            pins [llength $stage_iterms($key)]]
        if {$branch ni {clk_seq clk_ring}} {
            dict set structure ends $branch $stage_group($key) $order
        }
    }
    dict set structure heads $branch [list $branch_head($branch) [llength $branch_sinks($branch)] $branch_pads($branch)]
}
dict set structure branches $branch_order

# Insertion rows: each clk_syn branch, then each clock as a whole
set rows {}
array set row_iterms {}
set row_iterms(clk_syn) {}
foreach branch $branch_order {
    if {$branch in {clk_seq clk_ring}} continue
    lappend rows [list $branch clk_syn]
    set row_iterms($branch) $branch_sinks($branch)
    lappend row_iterms(clk_syn) {*}$branch_sinks($branch)
}
foreach clock {clk_syn clk_seq clk_ring} {
    lappend rows [list $clock $clock]
    if {$clock ne "clk_syn"} { set row_iterms($clock) $branch_sinks($clock) }
}

# Crossing pairs between clk_syn and clk_seq
# A search frees the paths of the one before, so the pins are taken from
# every path before any arrival is read.
set pairs {}
foreach {from to} {clk_syn clk_seq clk_seq clk_syn} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$start eq "NULL" || $start eq "" || $end eq "NULL" || $end eq ""} continue
        lappend pairs [[$start getInst] findITerm CLK] [[$end getInst] findITerm CLK]
    }
}
if {![llength $pairs]} { fail "no timed path between clk_syn and clk_seq" }

# Gate enables, with the SDC's derates
set enables {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set region [branch_region $inst]
    set pin [sta_pin [$inst findITerm ENA]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        fail "no enable slack at the gate [$inst getName]"
    }
    lappend enables [list $region [string map {\\ {}} [$inst getName]] $setup $hold]
}
set order {}
foreach region $region_names {
    set found [lsearch -index 0 -inline $enables $region]
    if {$found eq ""} { fail "no clock gate for $region" }
    lappend order {*}$found
}
if {[llength $enables] != [llength $region_names]} {
    fail "[llength $enables] clock gates for [llength $region_names] regions"
}

# Arrivals, first with the SDC's derates and then without them
set data [dict create corner $corner parasitics $parasitics rows $rows enables $order \
    gated_share [list $gated_registers $registers] crossing_paths [expr {[llength $pairs] / 2}] \
    libraries "[llength $libraries] files"]

proc pin_stats {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }
        lappend values $value
    }
    if {![llength $values]} { fail "a stage without pins" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set count [llength $values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values] $count]
}

foreach mode {derated underated} {
    if {$mode eq "underated"} { unset_timing_derate }
    foreach row $rows {
        set label [lindex $row 0]
        dict set data $mode insertion $label [pin_stats [sta_pins_of $row_iterms($label)]]
    }
    foreach branch $branch_order {
        foreach order [dict keys [dict get $structure stages $branch]] {
            lassign [pin_stats [sta_pins_of $stage_iterms($branch,$order)]] low mean high
            dict set data $mode stages $branch $order [list $mean $high]
        }
    }
    set worst 0.0
    set worst_pair ""
    foreach {start end} $pairs {
        lassign [sta_pins_of [list $start $end]] start_pin end_pin
        set difference [expr {abs([get_property $start_pin arrival_max_rise] - [get_property $end_pin arrival_max_rise])}]
        if {$difference >= $worst} {
            set worst $difference
            set worst_pair "[string map {\\ {}} [[$start getInst] getName]] to [string map {\\ {}} [[$end getInst] getName]]"
        }
    }
    dict set data $mode crossing [list $worst $worst_pair]
}

# Trunk as built: the cells above each branch head, and the nets they drive
proc layer_lengths {net} {
    global microns
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $lengths }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            set layer [[odb::dbWirePathShape_layer_get $shape] getName]
            if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
            dict set lengths $layer [expr {[dict get $lengths $layer] + abs($width - $height) / $microns}]
        }
    }
    return [lsort -stride 2 -index 0 $lengths]
}

set trunk_cells {}
set trunk_nets [list [[$block findBTerm clk_syn] getNet]]
foreach branch $branch_order {
    if {$branch in {clk_seq clk_ring}} continue
    foreach cell [lrange $branch_trunk($branch) 0 end-1] {
        lappend trunk_nets [[lindex $cell 2] getNet]
    }
    foreach cell $branch_trunk($branch) {
        if {[lindex $cell 0] ni $trunk_cells} { lappend trunk_cells [lindex $cell 0] }
    }
}
set cell_rows {}
foreach inst $trunk_cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    lappend cell_rows [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        $x [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}] [region_at $x] $sinks_below($inst)
}
dict set structure trunk_cells $cell_rows
set net_rows {}
foreach net $trunk_nets {
    if {[string match *_pad_* [$net getName]] || [$net getName] in $net_rows} continue
    lappend net_rows [$net getName] [layer_lengths $net]
}
dict set structure trunk_nets $net_rows

# Where each branch's registers sit, and how far they are from their leaf cell
set placement {}
foreach branch $branch_order {
    if {[string match "* memories" $branch]} continue
    set counts [lrepeat [llength $region_names] 0]
    set reaches {}
    set levels 0
    foreach sink $branch_sinks($branch) {
        lassign [location $sink] x y
        set index [lsearch $region_names [region_at $x]]
        lset counts $index [expr {[lindex $counts $index] + 1}]
        lassign [location [lindex [path_above [$sink getNet]] end 2]] leaf_x leaf_y
        lappend reaches [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    }
    foreach order [dict keys [dict get $structure stages $branch]] {
        if {$order > 100 && $order < 300} { incr levels }
    }
    set sum 0.0
    foreach reach $reaches { set sum [expr {$sum + $reach}] }
    lappend placement $branch $levels $counts [expr {$sum / [llength $reaches]}] [tcl::mathfunc::max {*}$reaches]
}
dict set structure placement $placement

set modules {}
foreach branch $branch_order {
    if {![string match "* ungated" $branch]} continue
    set counts [dict create]
    foreach sink $branch_sinks($branch) {
        set name [string map {\\ {}} [[$sink getInst] getName]]
        set module [expr {[string first / $name] < 0 ? "top" : [string range $name 0 [expr {[string last / $name] - 1}]]}]
        dict incr counts $module
    }
    foreach module [lsort [dict keys $counts]] { lappend modules $branch $module [dict get $counts $module] }
}
dict set structure ungated_modules $modules
dict set structure regions $region_names
dict set data structure $structure

set file [open $::env(PMS_CLOCK_DATA) w]
puts $file $data
close $file
puts "clock report: $corner measured"
