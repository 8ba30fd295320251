# ----------------------------------------------------------------------
# scan_swap.tcl           Plain flops to scan flops
# ----------------------------------------------------------------------
# DFFHQN and SDFH share D, CLK and QN, so every functional connection is
# kept; SE joins scan_en here, SI waits for stitching after placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no scan flop for $name"
    }

    # odb swaps masters only between equal pin lists, so the flop is
    # rebuilt under its own name
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Flops that stay plain are the reset synchronizers' asynchronous stages
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}

puts "scan_swap: $swapped flops swapped to SDFH, [llength $plain] left plain"
foreach line $plain {
    puts "scan_swap: plain $line"
}
