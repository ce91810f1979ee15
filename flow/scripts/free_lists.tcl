# Free object numbers of the database in one order
#
# OpenDB keeps the numbers of destroyed instances, nets and pins in a list
# and gives the last one freed to the next object made. The timing-driven
# global placement makes and removes trial buffers in an order that changes
# from run to run, so two runs from one commit left the same cells at the
# same places with the same names but with their free numbers in another
# order. Every later buffer, clock buffer and net then got another number,
# the stages that walk the block in number order saw another order, and the
# detailed router assigned other tracks from what was otherwise the same
# database (runs/017).
#
# Each list is emptied here by making scratch objects until one comes from
# the end of the table, and the scratch objects are then removed in number
# order. The list then holds the same numbers in an order that depends on
# nothing but the numbers. Pins are put in order first, through scratch cells
# of one pin, and instances after, through scratch cells of none, so that the
# second pass does not disturb the first.
#
# Runs in a session of its own on a stage's database, without Liberty: the
# scratch cells' masters are made here, and the timer, once linked, cannot
# take a cell whose master it has not read.

# Makes scratch objects by the command given until the table has no free
# number left, and returns them with their numbers. A number is new, not
# reused, once the numbers in use run from the first without a gap; the run
# goes on until the last 256 numbers were each one more than the one before,
# so that a stretch of free numbers above the highest one in use is taken too.
proc pms_exhaust {make number used} {
    set in_use [llength $used]
    set lowest 1e12
    set highest -1
    foreach id $used {
        if {$id < $lowest} { set lowest $id }
        if {$id > $highest} { set highest $id }
    }
    if {$lowest > 1} { error "free_lists: numbers start at $lowest" }
    set scratch {}
    set run 0
    set last -1
    while 1 {
        set object [{*}$make [llength $scratch]]
        if {$object eq "NULL"} { error "free_lists: scratch object not made" }
        set id [{*}$number $object]
        lappend scratch [list $id $object]
        incr in_use
        if {$id > $highest} { set highest $id }
        if {$id == $last + 1} { incr run } else { set run 0 }
        set last $id
        if {$in_use == $highest - $lowest + 1 && $run >= 256} break
    }
    return $scratch
}

proc pms_scratch_master {lib name pins} {
    set master [odb::dbMaster_create $lib $name]
    $master setWidth 54
    $master setHeight 270
    $master setType CORE
    for {set pin 0} {$pin < $pins} {incr pin} { odb::dbMTerm_create $master P$pin INPUT SIGNAL }
    $master setFrozen
    return $master
}

proc pms_free_lists {} {
    set block [ord::get_db_block]
    set lib [[[lindex [$block getInsts] 0] getMaster] getLib]

    # Nets
    set used {}
    foreach net [$block getNets] { lappend used [$net getId] }
    set scratch [pms_exhaust [list apply {{block index} { odb::dbNet_create $block pms_free_net_$index }} $block] \
        [list apply {{net} { $net getId }}] $used]
    foreach pair [lsort -integer -index 0 -decreasing $scratch] { odb::dbNet_destroy [lindex $pair 1] }
    set nets [llength $scratch]

    # Pins, through scratch cells of one pin each
    set one [pms_scratch_master $lib PMS_FREE_LIST_1 1]
    set used {}
    foreach iterm [$block getITerms] { lappend used [$iterm getId] }
    set scratch [pms_exhaust [list apply {{block master index} { odb::dbInst_create $block $master pms_free_pin_$index }} $block $one] \
        [list apply {{inst} { [lindex [$inst getITerms] 0] getId }}] $used]
    foreach pair [lsort -integer -index 0 -decreasing $scratch] { odb::dbInst_destroy [lindex $pair 1] }
    set pins [llength $scratch]

    # Instances, through scratch cells without pins
    set none [pms_scratch_master $lib PMS_FREE_LIST_0 0]
    set used {}
    foreach inst [$block getInsts] { lappend used [$inst getId] }
    set scratch [pms_exhaust [list apply {{block master index} { odb::dbInst_create $block $master pms_free_inst_$index }} $block $none] \
        [list apply {{inst} { $inst getId }}] $used]
    foreach pair [lsort -integer -index 0 -decreasing $scratch] { odb::dbInst_destroy [lindex $pair 1] }
    set insts [llength $scratch]

    odb::dbMaster_destroy $none
    odb::dbMaster_destroy $one
    puts "free_lists: numbers put in order through $nets scratch nets, $pins one-pin cells and $insts empty cells"
}

read_db $::env(PMS_ODB)
pms_free_lists
write_db $::env(PMS_ODB)
