# Scan flop swap

# Every DFFHQN flop becomes its SDFH twin of the same drive and Vt, under the
# same name. SE and SI are tied low until the chains are stitched; one tie
# cell serves a group of flops, to keep tie cells few.
set block [ord::get_db_block]
set database [ord::get_db]
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$database findMaster $tie_cell]
set flops_per_tie 16

set swapped 0
set tie_net NULL
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set twin [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }

    if {$swapped % $flops_per_tie == 0} {
        set tie_name scan_tie_[expr {$swapped / $flops_per_tie}]
        set tie_net [odb::dbNet_create $block $tie_name]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        [$tie findITerm $tie_pin] connect $tie_net
    }
    [$scan_flop findITerm SE] connect $tie_net
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
