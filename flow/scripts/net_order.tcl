# Pins of every net in one order, by instance and pin name
#
# Timing repair after global placement inserts the same buffers with the same
# connections in every run, but the order in which each net lists its pins
# follows the order of its connections, and that changes from run to run.
# The incremental global routes of the clock balance read the pins in that
# order, so two runs from the same commit parted there by 0.1 ps and ended
# with different routes (runs/014). Every net is connected again here in the
# order of its pins' names, so that the stages from detailed placement on see
# one database.

proc pms_net_order {} {
    set block [ord::get_db_block]
    set nets 0
    set pins 0
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] < 2} { continue }
        set keyed {}
        foreach iterm $iterms {
            lappend keyed [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
        }
        set sorted [lsort -index 0 $keyed]
        set in_order 1
        foreach pair $sorted iterm $iterms {
            if {[lindex $pair 1] ne $iterm} { set in_order 0; break }
        }
        if {$in_order} { continue }
        # A net lists its latest connection first.
        foreach iterm $iterms { $iterm disconnect }
        foreach pair [lreverse $sorted] { [lindex $pair 1] connect $net }
        incr nets
        incr pins [llength $iterms]
    }
    puts "net_order: $pins pins of $nets nets connected again in name order"
}

pms_net_order
