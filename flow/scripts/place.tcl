# Placement setup

# The regional clock gates are instantiated cells, so repair must keep them.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $clock_gates]} { error "place: no clock gate found" }
set_dont_touch $clock_gates
