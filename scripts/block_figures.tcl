# Threshold-voltage shares and utilisation of a placed or routed pms database
#
#   PMS_ODB=6_final.odb [PMS_SLVT_LIMIT_PCT=35] openroad -no_init -no_splash -exit scripts/block_figures.tcl
#
# Counts the standard cells by threshold voltage (the _L, _R and _SL suffixes
# of ASAP7's names), without taps, fill and decap, and fails when the SLVT
# share of cells is over the limit. Utilisation is the standard-cell area,
# taps included, over the core less the memories, and with the memories
# counted as cells over the whole core.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

if {![info exists ::env(PMS_ODB)] || ![file exists $::env(PMS_ODB)]} { fail "no database (PMS_ODB)" }
set limit [expr {[info exists ::env(PMS_SLVT_LIMIT_PCT)] ? $::env(PMS_SLVT_LIMIT_PCT) : 35.0}]
read_db $::env(PMS_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

array set count {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $microns / $microns}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { fail "cell $name has no known threshold-voltage suffix" }
    incr count($flavour)
    incr logic
}
if {$logic == 0} { fail "no standard cells in $::env(PMS_ODB)" }
if {$unplaced} { fail "$unplaced instances are not placed" }

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $microns / $microns}]
set free_area [expr {$core_area - $macro_area}]

puts "Block figures: [file tail $::env(PMS_ODB)]"
puts [format "standard cells        %7d (taps, fill and decap left out)" $logic]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "%-6s                %7d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $logic}]]
}
puts [format "standard-cell area    %9.1f um2" $cell_area]
puts [format "core less memories    %9.1f um2" $free_area]
puts [format "utilisation           %7.1f%% of the core less the memories" [expr {100.0 * $cell_area / $free_area}]]
puts [format "                      %7.1f%% of the core, memories counted as cells" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set slvt [expr {100.0 * $count(SL) / $logic}]
if {$slvt > $limit} { fail [format "SLVT share %.1f%% is over %.1f%%" $slvt $limit] }
puts [format "PASS SLVT share %.1f%% within %.1f%%" $slvt $limit]
