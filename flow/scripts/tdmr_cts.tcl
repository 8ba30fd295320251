# ----------------------------------------------------------------------
# tdmr_cts.tcl            Trunk and spine sinks off the register tree
# ----------------------------------------------------------------------
# Clock nets route on M6 and M7 only. With M4 allowed as well, the router
# put one half of the partition trunk on M4 and the other on M6, and the
# mirrored pins came 15 ps apart once routed (run T4). The range and the
# clock RC hold only for nets that reach no register or partition clock
# pin, which is why each partition pin has a buffer of its own.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------
# The tree builder puts the partitions on one macro tree with the clock
# gates, which left their pins 27 ps apart and ran hold repair out of
# buffers. The pins get their own trunks once the register tree is built
# (tdmr_post_cts.tcl).
source $::env(SCRIPTS)/tdmr_trunk.tcl
set partitions [::tdmr_trunk::partitions]
foreach inst $partitions {
    foreach pin {clk ring_clk} {
        [$inst findITerm $pin] disconnect
    }
}
puts "tdmr_cts: clock pins of [llength $partitions] partitions held back for the trunks"

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# The builder's clusters hung port registers on leaves that reached across
# the strip, 83 ps from the mean. They go on a spine of their own with one
# tap under each partition (tdmr_post_cts.tcl).
source $::env(SCRIPTS)/tdmr_clock_ports.tcl
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::tdmr_port_registers {}
foreach entry [::tdmr_ports::registers] {
    set clock_pin [[lindex $entry 0] findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
        error "tdmr_cts: port register [[lindex $entry 0] getName] is not clocked straight from clk"
    }
    $clock_pin disconnect
    lappend ::tdmr_port_registers $entry
}
puts "tdmr_cts: [llength $::tdmr_port_registers] port registers held back for the spine"
