# Placement setup

# The regional clock gates are instantiated cells. Every ICG cell is on the
# don't-use list, so repair can neither resize one nor add another, and the
# gates are left free for the scan enable's and the clock trunk's wiring.
if {![llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]} {
    error "place: no clock gate found"
}
