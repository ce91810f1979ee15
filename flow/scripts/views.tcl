# Hand-off views of the routed block, one corner per session
#
# A timing view is written in a session that has only its own corner's
# Liberty loaded, since with several corners loaded the fast view gets the
# slow clock-to-output and hides hold at the top. The SDC is read without
# driving cells, which write_timing_model would otherwise count into every arc.

set corner $::env(PMS_CORNER)
set views $::env(PMS_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {SS SS FF FF TT TT} $corner]

# The releases that the platform names; the kit also ships a later SIMPLE
# release at FF, which must not replace the flow's.
foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(PMS_ODB)

# parasitics of this corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/pms_$corner.spef
read_spef $views/pms_$corner.spef

set ::clock_tree_built 1
set ::pms_views 1
source $::env(PMS_SDC)

# The model's arcs are the block's own delays: no source latency, and none of
# the specification's derates or uncertainty, which the top applies itself.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
write_timing_model -library_name pms_$corner $views/pms_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pms.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/pms.v
}
