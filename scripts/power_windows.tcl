# Power of pms at SS over one simulated window
#
#   PMS_ODB=db.odb PMS_VCD=window.vcd [PMS_SPEF=file.spef] [PMS_SCOPE=power_tb/pms_tb/dut] \
#     openroad -no_init -no_splash -exit scripts/power_windows.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {PMS_ODB PMS_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}

# Design
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2\[12\]*.lib*]]
if {![llength $libraries]} { fail "no SS Liberty files under $platform" }
foreach library $libraries { read_liberty $library }
foreach memory {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(PMS_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/pms_func.sdc

# Parasitics
source $platform/setRC.tcl
if {[info exists ::env(PMS_SPEF)] && $::env(PMS_SPEF) ne ""} {
    read_spef $::env(PMS_SPEF)
    puts "Parasitics extracted ([file tail $::env(PMS_SPEF)])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Parasitics placement estimate"
}

# Activity
# The VCD reader joins scope names with a slash, from the power_tb top down.
set scope [expr {[info exists ::env(PMS_SCOPE)] ? $::env(PMS_SCOPE) : "power_tb/pms_tb/dut"}]
read_vcd -scope $scope $::env(PMS_VCD)
report_activity_annotation

# Power
puts "Power of [file tail $::env(PMS_ODB)] over [file tail $::env(PMS_VCD)]"
report_power -digits 5
