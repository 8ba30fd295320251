# ----------------------------------------------------------------------
# scan_stitch.tcl         Scan chains stitched by location
# ----------------------------------------------------------------------
# SDFH has only QN, so every stage of a chain inverts.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set clk_chains   $::env(SCAN_CHAINS_CLK)
set ring_chain   $clk_chains
set direction    [expr {[info exists ::env(SCAN_DIRECTION)] ? $::env(SCAN_DIRECTION) : "east"}]
set block_names  [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : ""}]
set column_width 8.64
set port_buffer  [$db findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The scan flop whose D this flop's QN alone drives, through at most three
# single-load repeaters, or empty
proc direct_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set hops 0} {$hops < 4 && $net ne "NULL"} {incr hops} {
        if {[llength [$net getBTerms]]} { return "" }
        set loads [loads_of $net]
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[string match SDFH* [[$next getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
        }
        if {![is_repeater $next]} { return "" }
        set net [[$next findITerm Y] getNet]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Strings of directly linked flops in serpentine order: columns across the
# edge of travel, alternating up and down
proc serpentine {strings positions direction column} {
    set keyed {}
    foreach string $strings {
        lassign [dict get $positions [lindex $string 0]] x y
        set band [expr {int(floor($x / $column))}]
        if {$direction eq "west"} { set band [expr {-$band}] }
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along $string]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    return $ordered
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "scan_stitch: could not create net $name" }
    return $net
}

# A buffer on a scan port that has none, placed at the pin
proc add_port_buffer {block master name input_net output_net bterm} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A tie or buffer left without loads after rewiring
proc remove_if_unloaded {inst} {
    if {[[$inst getMaster] getType] ne "CORE"} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} {
            return
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------
# Collect scan flops by clock
# ----------------------------------------------------------------------
set flops_by_clock [dict create clk {} ring_clk {}]
set positions [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops_by_clock $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root'"
    }
    dict lappend flops_by_clock $root $inst
    dict set positions $inst [centre_of $inst]
}

# ----------------------------------------------------------------------
# Direct links stay adjacent, so a synchronizer's first stage is always
# followed by its second and never ends a chain
# ----------------------------------------------------------------------
set next_of [dict create]
set prev_of [dict create]
dict for {root flops} $flops_by_clock {
    foreach inst $flops {
        set successor [direct_successor $inst]
        if {$successor eq "" || [dict exists $prev_of $successor]} continue
        if {[clock_root [$successor findITerm CLK]] ne $root} continue
        set head $inst
        while {[dict exists $prev_of $head]} { set head [dict get $prev_of $head] }
        if {$head eq $successor} continue
        dict set next_of $inst $successor
        dict set prev_of $successor $inst
    }
}

proc strings_of {flops next_of prev_of} {
    set strings {}
    foreach inst $flops {
        if {[dict exists $prev_of $inst]} continue
        set string [list $inst]
        while {[dict exists $next_of [lindex $string end]]} {
            lappend string [dict get $next_of [lindex $string end]]
        }
        lappend strings $string
    }
    return $strings
}

# ----------------------------------------------------------------------
# Order: clk flops in bands of equal count from south to north, the ring
# flops in one band
# ----------------------------------------------------------------------
set column [expr {round($column_width * $dbu)}]
set chains [dict create]

set clk_strings [strings_of [dict get $flops_by_clock clk] $next_of $prev_of]
set clk_total   [llength [dict get $flops_by_clock clk]]
set by_height {}
foreach string $clk_strings {
    lappend by_height [list [lindex [dict get $positions [lindex $string 0]] 1] $string]
}
set band 0
set count 0
set band_strings [dict create]
foreach entry [lsort -integer -index 0 $by_height] {
    set string [lindex $entry 1]
    dict lappend band_strings $band $string
    incr count [llength $string]
    if {$band < $clk_chains - 1 && $count >= ($band + 1) * $clk_total / double($clk_chains)} {
        incr band
    }
}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set strings [expr {[dict exists $band_strings $chain] ? [dict get $band_strings $chain] : {}}]
    dict set chains $chain [serpentine $strings $positions $direction $column]
}

set ring_strings [strings_of [dict get $flops_by_clock ring_clk] $next_of $prev_of]
dict set chains $ring_chain [serpentine $ring_strings $positions $direction $column]

# ----------------------------------------------------------------------
# Hardened blocks on the way, west to east
# ----------------------------------------------------------------------
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_names} {
        lappend blocks [list [lindex [centre_of $inst] 0] $inst]
    }
}
set blocks [lmap entry [lsort -integer -index 0 $blocks] {lindex $entry 1}]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
dict for {chain flops} $chains {
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }

    # Chain input, behind the port buffer
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [new_net $block "scan_in_$chain"]
        $in_port connect $net
    }
    set loads [loads_of $net]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } elseif {[llength $loads] == 0} {
        set buffered [new_net $block "scan_in_${chain}_buffered"]
        add_port_buffer $block $port_buffer "scan_in_${chain}_buffer" $net $buffered $in_port
        set net $buffered
    } else {
        error "scan_stitch: scan_in\[$chain\] already drives [llength $loads] pins"
    }

    foreach part $blocks {
        set part_in  [$part findITerm "scan_in\[$chain\]"]
        set part_out [$part findITerm "scan_out\[$chain\]"]
        set old [$part_in getNet]
        if {$old ne "NULL" && $old ne $net} {
            $part_in disconnect
            set driver [driver_of $old]
            if {$driver ne ""} { remove_if_unloaded [$driver getInst] }
        }
        if {$old ne $net} {
            $part_in connect $net
        }
        set net [$part_out getNet]
        if {$net eq "NULL"} {
            set net [new_net $block "[$part getName]_scan_out_$chain"]
            $part_out connect $net
        }
    }

    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [new_net $block "[$inst getName]_scan_$chain"]
            $output connect $net
        }
    }

    # Chain output: the port buffer takes the last stage, or one is added
    set port_net [$out_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net $block "scan_out_$chain"]
        $out_port connect $port_net
    }
    set driver [driver_of $port_net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        if {$old ne "NULL"} {
            set old_driver [driver_of $old]
            if {$old_driver ne ""} { remove_if_unloaded [$old_driver getInst] }
        }
        $input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
            remove_if_unloaded [$driver getInst]
        }
        add_port_buffer $block $port_buffer "scan_out_${chain}_buffer" $net $port_net $out_port
    }

    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
    puts [format "scan_stitch: chain %d  %d flops  %d blocks  last %s" \
        $chain [llength $flops] [llength $blocks] $last]
}
