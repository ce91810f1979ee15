# Clock sinks and their arrivals, shared by the tree balancing and the clock report

# Register and memory clock pins below a net, through buffers and inverters
# and, with through_gates, through the clock gates
proc clock_sinks {net {through_gates 0}} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[string match ICG* $name]} {
                if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latest rising arrival of a clock pin, in ps
proc clock_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc arrival_stats {iterms} {
    set values {}
    foreach iterm $iterms { lappend values [clock_arrival $iterm] }
    if {![llength $values]} { return {} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Clock pins of the registers on timed paths from one clock to another:
# the launching registers' and the capturing registers'
proc crossing_registers {from to} {
    set launch {}
    set capture {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        # The path's startpoint is the launching register's output pin.
        if {$start ne "NULL" && $start ne ""} { lappend launch [[$start getInst] findITerm CLK] }
        if {$end ne "NULL" && $end ne ""} { lappend capture [[$end getInst] findITerm CLK] }
    }
    return [list [lsort -unique $launch] [lsort -unique $capture]]
}
