# Scan chain stitching by location

set block [ord::get_db_block]
set database [ord::get_db]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 16
set port_buffer [$database findMaster BUFx2_ASAP7_75t_R]

# Clock domain of a net: back through buffers, inverters and clock gates to
# the clock port
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
array set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    lappend domain_flops($clock) $inst
}
set domains {}
foreach clock {clk_syn clk_seq clk_ring} {
    if {![info exists domain_flops($clock)]} { error "scan_stitch: no scan flop on $clock" }
    lappend domains $clock
}
if {[llength [array names domain_flops]] != [llength $domains]} {
    error "scan_stitch: flops on unexpected clocks: [array names domain_flops]"
}

# Chains per domain
# Each domain gets one chain, and the rest go one at a time to the domain
# with the longest chains. With four channels that is 14, 1 and 1, so
# scan_in[13:0] belong to clk_syn, [14] to clk_seq and [15] to clk_ring.
foreach clock $domains { set chains($clock) 1 }
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest [lindex $domains 0]
    foreach clock $domains {
        if {[llength $domain_flops($clock)] / $chains($clock) > [llength $domain_flops($longest)] / $chains($longest)} {
            set longest $clock
        }
    }
    incr chains($longest)
}

# Order
# A domain's flops are cut into horizontal bands of equal count, one a chain.
# Each chain runs east through the upper half of its band and back west
# through the lower half, so both of its ends lie near the scan pins on the
# west edge.
proc by_y {a b} { expr {[lindex [center_of $a] 1] - [lindex [center_of $b] 1]} }
proc by_x {a b} { expr {[lindex [center_of $a] 0] - [lindex [center_of $b] 0]} }

set chain_lists {}
set chain_clocks {}
foreach clock $domains {
    set flops [lsort -command by_y $domain_flops($clock)]
    set count [llength $flops]
    for {set band 0} {$band < $chains($clock)} {incr band} {
        set first [expr {$band * $count / $chains($clock)}]
        set last [expr {($band + 1) * $count / $chains($clock) - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -decreasing -command by_x [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -command by_x [lrange $members $half end]]
        lappend chain_lists [concat $upper $lower]
        lappend chain_clocks $clock
    }
}

# A synchroniser's first stage must not end a chain, since its capture of
# the last shifted bit is not reliable: swap it with the nearest other flop.
proc is_first_stage {inst} {
    return [regexp {(^|/)u_(reset_)?sync[^/]*/meta\$} [$inst getName]]
}
set meta_count 0
for {set index 0} {$index < [llength $chain_lists]} {incr index} {
    set chain [lindex $chain_lists $index]
    foreach inst $chain { if {[is_first_stage $inst]} { incr meta_count } }
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && [is_first_stage [lindex $chain $position]]} { incr position -1 }
    if {$position != [llength $chain] - 1} {
        set last [lindex $chain end]
        set chain [lreplace $chain end end [lindex $chain $position]]
        set chain [lreplace $chain $position $position $last]
        lset chain_lists $index $chain
    }
}
if {$meta_count != 6} {
    puts "scan_stitch: warning, $meta_count synchroniser first stages found (6 expected)"
}

# Scan enable
# The clock gates' test enable carries scan_en, behind the port buffer.
set enable_net NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$enable_net eq "NULL"} { error "scan_stitch: no clock gate carries scan_en" }

proc place_at_port {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

if {[llength [$enable_net getBTerms]]} {
    set port [lindex [$enable_net getBTerms] 0]
    set buffer [odb::dbInst_create $block $port_buffer scan_enable_port_buffer]
    set port_net [odb::dbNet_create $block scan_enable_port]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $enable_net
    place_at_port $buffer $port
}

# Stitch
# SDFH has only QN, so each flop inverts the bit that it passes on.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Generated by flow/scripts/scan_stitch.tcl: chain, position, clock, flop (each flop inverts)"
set old_ties {}
for {set index 0} {$index < [llength $chain_lists]} {incr index} {
    set chain [lindex $chain_lists $index]
    set clock [lindex $chain_clocks $index]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: no scan port for chain $index" }

    set in_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    set scan_net [odb::dbNet_create $block scan_in_$index]
    [$in_buffer findITerm A] connect [$in_port getNet]
    [$in_buffer findITerm Y] connect $scan_net
    place_at_port $in_buffer $in_port

    set position 0
    foreach inst $chain {
        foreach pin {SI SE} {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_ties [$iterm getNet]
                $iterm disconnect
            }
        }
        [$inst findITerm SI] connect $scan_net
        [$inst findITerm SE] connect $enable_net

        set output [$inst findITerm QN]
        set scan_net [$output getNet]
        if {$scan_net eq "NULL"} {
            set scan_net [odb::dbNet_create $block scan_chain_${index}_$position]
            $output connect $scan_net
        }
        puts $chain_file "$index\t$position\t$clock\t[$inst getName]"
        incr position
    }

    # The RTL ties scan_out low: the tie cell goes, and a buffer at the port
    # takes the chain's end.
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    set out_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $scan_net
    [$out_buffer findITerm Y] connect $out_net
    place_at_port $out_buffer $out_port

    puts [format "scan_stitch: chain %2d %-8s %4d flops" $index $clock [llength $chain]]
}
close $chain_file

# Tie cells left without a load
set removed 0
foreach net [lsort -unique $old_ties] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie; incr removed }
        odb::dbNet_destroy $net
    }
}
puts "scan_stitch: [llength $chain_lists] chains, $removed tie cells removed"
