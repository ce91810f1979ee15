# Memory clock pins and branch padding, after the regional trees

source [file join [file dirname [info script]] clock_sinks.tcl]
global memory_clock_nets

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
        set suffix [llength [$block getInsts]]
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

# Memories
# Each memory clock pin gets a buffer of its own, fed from the net above the
# leaf buffer nearest to the pin. A pin still late is fed from one level
# higher up, and an early one gets pads ahead of its buffer, until it is
# within the tolerance of its region's mean register arrival. On a leaf net
# the pins came out up to 70 ps late.
set memory_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set memory_pins {}
set memory_feeds {}
set memory_registers {}
foreach {name net_name} $memory_clock_nets {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set region_net [$block findNet $net_name]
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

    set buffer [odb::dbInst_create $block $memory_master ${name}_clock]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $feeds 0]
    set net [odb::dbNet_create $block ${name}_clock_net]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend memory_pins $pin
    lappend memory_feeds $feeds
    set registers {}
    foreach iterm [clock_sinks $region_net] {
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend registers $iterm }
    }
    lappend memory_registers $registers
}
estimate_parasitics -placement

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
    estimate_parasitics -placement
}

# clk_syn branches
# Each gate's tree and each ungated tree starts at one input pin. The
# faster branches are padded at that pin until their mean arrival is within
# the tolerance of the slowest.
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

set means {}
foreach sinks $branch_sinks { lappend means [lindex [arrival_stats $sinks] 1] }
set target [tcl::mathfunc::max {*}$means]
for {set round 0} {$round < 4} {incr round} {
    set padded 0
    foreach name $branch_names input $branch_inputs mean $means {
        puts [format "clock_balance: round %d %-34s mean %6.1f ps" $round $name $mean]
        set deficit [expr {$target - $mean}]
        if {$deficit > $tolerance} {
            # A pad buffer adds about 18 ps at the slow corner.
            pad_before [list $input] [expr {max(1, int($deficit / 18.0 + 0.25))}] $name $pad_master
            incr padded
        }
    }
    if {!$padded} break
    estimate_parasitics -placement
    set means {}
    foreach sinks $branch_sinks { lappend means [lindex [arrival_stats $sinks] 1] }
}

# clk_seq against clk_syn at the crossing registers
# clk_seq is padded at its port until its mean arrival at the registers
# that cross to clk_syn is within the tolerance of clk_syn's at theirs.
lassign [crossing_registers clk_seq clk_syn] seq_pins syn_pins
lassign [crossing_registers clk_syn clk_seq] more_syn_pins more_seq_pins
set seq_pins [lsort -unique [concat $seq_pins $more_seq_pins]]
set syn_pins [lsort -unique [concat $syn_pins $more_syn_pins]]
if {![llength $seq_pins] || ![llength $syn_pins]} {
    error "clock_balance: no crossing between clk_seq and clk_syn"
}
set port_net [[$block findBTerm clk_seq] getNet]
for {set round 0} {$round < 4} {incr round} {
    set syn_mean [lindex [arrival_stats $syn_pins] 1]
    set seq_mean [lindex [arrival_stats $seq_pins] 1]
    puts [format "clock_balance: round %d crossing registers, clk_syn %6.1f, clk_seq %6.1f ps" $round $syn_mean $seq_mean]
    set deficit [expr {$syn_mean - $seq_mean}]
    if {$deficit <= $tolerance} break
    set loads {}
    foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    pad_before $loads [expr {max(1, int($deficit / 18.0 + 0.25))}] clk_seq $pad_master
    estimate_parasitics -placement
}
