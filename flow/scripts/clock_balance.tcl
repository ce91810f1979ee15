# Memory clock pins and branch padding
#
# Runs after the regional trees on placement estimates, and again before
# global routing on the global route's parasitics, with
# ::clock_balance_parasitics set to global_route. Each run first takes out
# the pads of the run before, so it balances from the bare trees.

source [file join [file dirname [info script]] clock_sinks.tcl]
global memory_clock_nets clock_balance_parasitics
if {![info exists clock_balance_parasitics]} { set clock_balance_parasitics placement }

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tolerance 12.0

# Nets below a tree root that drive register clock pins
proc leaf_nets {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                # The tree builder's dummy loads drive nothing.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# A chain of count pad buffers ahead of the given input pins
proc pad_before {iterms count name master} {
    set block [ord::get_db_block]
    set first [lindex $iterms 0]
    set location [lrange [$first getAvgXY] 1 2]
    set net [$first getNet]
    for {set index 0} {$index < $count} {incr index} {
        # Pads taken out leave gaps in the count, so a name may be in use.
        set suffix [llength [$block getInsts]]
        while {[$block findInst ${name}_pad_$suffix] ne "NULL" || [$block findNet ${name}_pad_${suffix}_net] ne "NULL"} {
            incr suffix
        }
        set buffer [odb::dbInst_create $block $master ${name}_pad_$suffix]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_pad_${suffix}_net]
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Parasitics after an edit of the clock nets
# On the global route, new pads are legalised and only the changed nets are
# routed again.
proc refresh_parasitics {} {
    if {$::clock_balance_parasitics eq "global_route"} {
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
}

# Pads of an earlier run out, their loads back on the net above
proc strip_pads {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {_pad_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
        remove_pad $inst
        incr count
    }
    return $count
}

# Take out count pads ahead of an input pin, nearest first
proc unpad {input count} {
    for {set index 0} {$index < $count} {incr index} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "NULL"} return
        set pad [$driver getInst]
        if {![regexp {_pad_\d+$} [$pad getName]]} return
        remove_pad $pad
    }
}

# Take out count pads of a chain that hangs from a net
proc unpad_after {net count} {
    for {set index 0} {$index < $count} {incr index} {
        set pad NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {_pad_\d+$} [[$iterm getInst] getName]]} { set pad [$iterm getInst] }
        }
        if {$pad eq "NULL"} return
        remove_pad $pad
    }
}

proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# The net a region's gate drives, above a net of its tree
proc region_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $net }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return NULL }
        set net [$input getNet]
    }
}

if {$clock_balance_parasitics eq "global_route"} { global_route -start_incremental }
set stripped [strip_pads]
puts "clock_balance: $stripped pads of the earlier balance taken out"

# Memories
# Each memory clock pin gets a buffer of its own, fed from the net above the
# leaf buffer nearest to the pin. A pin still late is fed from one level
# higher up, and an early one gets pads ahead of its buffer, until it is
# within the tolerance of its region's mean register arrival. On a leaf net
# the pins came out up to 70 ps late.
set memory_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set memory_pins {}
set memory_feeds {}
set memory_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [$block findInst ${name}_clock]
    if {$buffer eq "NULL"} {
        # The tree builder ran without the memories: their region nets were
        # kept by the trunk script.
        set region_net [$block findNet [dict get $memory_clock_nets $name]]
    } else {
        set region_net [region_root [[$buffer findITerm A] getNet]]
    }
    if {$region_net eq "NULL" || $region_net eq ""} { error "clock_balance: no region net for $name" }

    set best NULL
    set best_distance 1e12
    foreach leaf [leaf_nets $region_net] {
        lassign [[net_driver $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "clock_balance: no leaf net for $name" }

    # Nets from the leaf's parent up to the gate's output
    set feeds {}
    set net $best
    while {$net ne $region_net} {
        set net [[[[net_driver $net] getInst] findITerm A] getNet]
        lappend feeds $net
    }

    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block $memory_master ${name}_clock]
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [lindex $feeds 0]
        set net [odb::dbNet_create $block ${name}_clock_net]
        [$buffer findITerm Y] connect $net
        $pin connect $net
    } else {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $feeds 0]
    }
    lappend memory_pins $pin
    lappend memory_feeds $feeds
    set registers {}
    foreach iterm [clock_sinks $region_net] {
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
    }
    lappend memory_registers $registers
}
refresh_parasitics

# Every arrival of a round is read before any pin is moved, since a moved
# pin's new net has no parasitics until the next estimate.
set levels [lrepeat [llength $memory_pins] 0]
for {set round 0} {$round < 4} {incr round} {
    set targets {}
    set arrivals {}
    foreach pin $memory_pins registers $memory_registers {
        lappend targets [lindex [arrival_stats $registers] 1]
        lappend arrivals [clock_arrival $pin]
    }
    set changed 0
    for {set index 0} {$index < [llength $memory_pins]} {incr index} {
        set pin [lindex $memory_pins $index]
        set feeds [lindex $memory_feeds $index]
        set target [lindex $targets $index]
        set arrival [lindex $arrivals $index]
        set level [lindex $levels $index]
        set name [[$pin getInst] getName]
        puts [format "clock_balance: round %d %s at %6.1f ps from level %d, registers %6.1f ps" $round $name $arrival $level $target]
        if {$arrival - $target > $tolerance && $level + 1 < [llength $feeds]} {
            set input [[$block findInst ${name}_clock] findITerm A]
            $input disconnect
            $input connect [lindex $feeds [incr level]]
            lset levels $index $level
            incr changed
        } elseif {$target - $arrival > $tolerance} {
            # A pad that drove the memory pin itself added 50 ps.
            set input [[$block findInst ${name}_clock] findITerm A]
            pad_before [list $input] [expr {max(1, int(($target - $arrival) / 18.0 + 0.25))}] $name $pad_master
            incr changed
        }
    }
    if {!$changed} break
    refresh_parasitics
}

# clk_syn branches
# Each gate's tree and each ungated tree starts at one input pin. The
# faster branches are padded at that pin until their mean arrival is within
# a pad of the slowest.
set branch_names {}
set branch_inputs {}
set branch_sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend branch_names [string map {\\ {} / _ . _ [ {} ] {}} [$inst getName]]
        lappend branch_inputs [$inst findITerm CLK]
        lappend branch_sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match clk_syn_free_* [$inst getName]]} {
        lappend branch_names [$inst getName]
        lappend branch_inputs [$inst findITerm A]
        lappend branch_sinks [clock_sinks [[$inst findITerm Y] getNet]]
    }
}

# Pads are added or taken out by the delay a pad was seen to add in the
# round before. At the first estimate of 18 ps the global route's pads came
# out 11 to 31 ps over their targets, and a branch past its target was left
# there. The step rounds up only from 0.7 of a pad, so a branch ends at most
# 0.7 of a pad short of its target or 0.3 of a pad past it: the latest branch
# sets the insertion delay, so falling short is the cheaper error.
proc pad_step {deficit pad_delay} {
    if {$deficit >= 0} { return [expr {int(floor($deficit / $pad_delay + 0.3))}] }
    return [expr {-int(ceil((-$deficit - 3.0) / $pad_delay))}]
}

set pad_delay 18.0
set means {}
set maxima {}
foreach sinks $branch_sinks {
    lassign [arrival_stats $sinks] low mean high
    lappend means $mean
    lappend maxima $high
}
set target [tcl::mathfunc::max {*}$means]
set counts [lrepeat [llength $branch_names] 0]
for {set round 0} {$round < 5} {incr round} {
    set changed 0
    set steps {}
    for {set index 0} {$index < [llength $branch_names]} {incr index} {
        set name [lindex $branch_names $index]
        set input [lindex $branch_inputs $index]
        set mean [lindex $means $index]
        puts [format "clock_balance: round %d %-34s mean %6.1f ps, max %6.1f ps, %d pads" $round $name $mean \
            [lindex $maxima $index] [lindex $counts $index]]
        set step [pad_step [expr {$target - $mean}] $pad_delay]
        if {$step < 0} { set step [expr {max($step, -[lindex $counts $index])}] }
        if {$step > 0} {
            pad_before [list $input] $step $name $pad_master
        } elseif {$step < 0} {
            unpad $input [expr {-$step}]
        }
        lset counts $index [expr {[lindex $counts $index] + $step}]
        lappend steps $step
        if {$step != 0} { incr changed }
    }
    if {!$changed} break
    refresh_parasitics
    set before $means
    set means {}
    set maxima {}
    foreach sinks $branch_sinks {
        lassign [arrival_stats $sinks] low mean high
        lappend means $mean
        lappend maxima $high
    }
    set moved 0.0
    set padded 0
    foreach old $before new $means step $steps {
        if {$step != 0} {
            set moved [expr {$moved + ($new - $old) / $step}]
            incr padded
        }
    }
    set pad_delay [expr {max(8.0, $moved / $padded)}]
    puts [format "clock_balance: a pad adds %.1f ps" $pad_delay]
}
# Where the last round left each branch
for {set index 0} {$index < [llength $branch_names]} {incr index} {
    puts [format "clock_balance: end %-34s mean %6.1f ps, max %6.1f ps, %d pads" [lindex $branch_names $index] \
        [lindex $means $index] [lindex $maxima $index] [lindex $counts $index]]
}

# clk_seq against clk_syn at the crossing registers
# clk_seq is padded at its port until its mean arrival at the registers
# that cross to clk_syn is within a pad of clk_syn's at theirs.
lassign [crossing_registers clk_seq clk_syn] seq_pins syn_pins
lassign [crossing_registers clk_syn clk_seq] more_syn_pins more_seq_pins
set seq_pins [lsort -unique [concat $seq_pins $more_seq_pins]]
set syn_pins [lsort -unique [concat $syn_pins $more_syn_pins]]
if {![llength $seq_pins] || ![llength $syn_pins]} {
    error "clock_balance: no crossing between clk_seq and clk_syn"
}
set port_net [[$block findBTerm clk_seq] getNet]
set seq_pads 0
for {set round 0} {$round < 5} {incr round} {
    set syn_mean [lindex [arrival_stats $syn_pins] 1]
    set seq_mean [lindex [arrival_stats $seq_pins] 1]
    puts [format "clock_balance: round %d crossing registers, clk_syn %6.1f, clk_seq %6.1f ps, %d pads" \
        $round $syn_mean $seq_mean $seq_pads]
    set step [pad_step [expr {$syn_mean - $seq_mean}] $pad_delay]
    if {$step < 0} { set step [expr {max($step, -$seq_pads)}] }
    if {$step == 0} break
    set loads {}
    foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {$step > 0} {
        pad_before $loads $step clk_seq $pad_master
    } else {
        # The pads hang in a chain from the port, so the first ones go.
        unpad_after $port_net [expr {-$step}]
    }
    incr seq_pads $step
    refresh_parasitics
}
if {$clock_balance_parasitics eq "global_route"} {
    detailed_placement
    global_route -end_incremental
}
