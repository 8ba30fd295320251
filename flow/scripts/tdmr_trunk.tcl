# ----------------------------------------------------------------------
# tdmr_trunk.tcl          Clock trunk procedures for the top
# ----------------------------------------------------------------------
# Each trunk keeps to its own strip row. Two trunks on one row were routed
# side by side and left the ring_clk pins 72 ps apart. Each node drives the
# same wire to either half of its group, so mirrored sinks see the same
# delay.
namespace eval ::tdmr_trunk {
    variable block    [ord::get_db_block]
    variable dbu      [[ord::get_db_block] getDefUnits]
    variable master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    variable delay    [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    variable leaf     [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    variable row_y    22.68
    variable max_span 120.0
    variable count    0
}

proc ::tdmr_trunk::buffer {name master x y input_net} {
    variable block
    variable dbu
    variable count
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$input_net ne ""} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
    return $net
}

proc ::tdmr_trunk::centre_x {object} {
    variable dbu
    set box [$object getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Repeaters at most max_span apart along the row
proc ::tdmr_trunk::feed {name input_net from_x to_x} {
    variable master
    variable row_y
    variable max_span
    set steps [expr {int(ceil((abs($to_x - $from_x) - 1.0) / $max_span))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
        set net [buffer ${name}_feed$step $master $x $row_y $net]
    }
    return $net
}

# Binary tree over {x iterm} sinks sorted west to east
proc ::tdmr_trunk::branch {name input_net sinks} {
    variable master
    variable row_y
    variable max_span
    if {[llength $sinks] == 1} {
        [lindex $sinks 0 1] connect $input_net
        return
    }
    set centre [expr {([lindex $sinks 0 0] + [lindex $sinks end 0]) / 2.0}]
    set net [buffer $name $master $centre $row_y $input_net]
    set half [expr {[llength $sinks] / 2}]
    set west [lrange $sinks 0 [expr {$half - 1}]]
    set east [lrange $sinks $half end]
    foreach side {west east} group [list $west $east] {
        set group_centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
        set side_net $net
        # A repeater lands where its group's node will sit, so it takes the
        # row below on both sides. Left to legalization, the two landed in
        # opposite rows west and east (run T9).
        if {[llength $group] > 1 && abs($group_centre - $centre) > $max_span} {
            set side_net [buffer ${name}_${side}_repeat $master \
                [expr {($centre + $group_centre) / 2.0}] [expr {$row_y - [row_height]}] $net]
        }
        branch ${name}_$side $side_net $group
    }
}

# ----------------------------------------------------------------------
# Partition pin drivers
# ----------------------------------------------------------------------
# The global router holds only non-leaf clock nets to the clock layers, and
# a net that reaches a partition clock pin counts as a leaf. In run T9 the
# 110 um branches to the pins went on M4 and M2 under the partitions' edge,
# one of them beside signal nets with 14 fF of coupling, and the pins came
# 18.2 ps apart. Each pin therefore gets a buffer in the strip's top row
# right below it, and the branches end on these buffers.
proc ::tdmr_trunk::pin_drivers {name sinks} {
    variable block
    variable master
    variable dbu
    set row [strip_row 1.0]
    set output [[lindex [[$master findMTerm Y] getMPins] 0] getBBox]
    set output_x [expr {([$output xMin] + [$output xMax]) / 2.0 / $dbu}]
    set driven {}
    foreach sink $sinks {
        lassign $sink x iterm
        set driver ${name}_pin_[[$iterm getInst] getName]
        set net [buffer $driver $master [site_x [expr {$x - $output_x}]] $row ""]
        $iterm connect $net
        lappend driven [list $x [[$block findInst $driver] findITerm A]]
    }
    return $driven
}

proc ::tdmr_trunk::site_x {x} {
    variable block
    variable dbu
    set row   [lindex [$block getRows] 0]
    set width [expr {[[$row getSite] getWidth] / double($dbu)}]
    set first [expr {[lindex [$row getOrigin] 0] / double($dbu)}]
    return [expr {$first + round(($x - $first) / $width) * $width}]
}

proc ::tdmr_trunk::row_height {} {
    variable block
    variable dbu
    return [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
}

# Pin, feed and tree on one row; returns the first buffer after the pin
proc ::tdmr_trunk::build {name port sinks row} {
    variable block
    variable row_y $row
    set sinks  [lsort -real -index 0 $sinks]
    set centre [expr {([lindex $sinks 0 0] + [lindex $sinks end 0]) / 2.0}]
    set net [feed $name [$port getNet] [centre_x $port] $centre]
    branch ${name}_node $net $sinks
    foreach root [list ${name}_feed1 ${name}_node] {
        if {[$block findInst $root] ne "NULL"} {
            return [$block findInst $root]
        }
    }
    error "tdmr_trunk: $name has no buffer"
}

# One tap per lane over leaf buffers of at most size registers each, in
# runs along x; returns {x iterm} of each tap's input, west to east
proc ::tdmr_trunk::lane_taps {name registers size} {
    variable block
    variable master
    variable leaf
    variable dbu
    set lanes [dict create]
    foreach entry $registers {
        lassign $entry inst lane
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        dict lappend lanes $lane [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
    }
    set taps {}
    foreach lane [lsort -integer [dict keys $lanes]] {
        set sinks  [lsort -real -index 0 [dict get $lanes $lane]]
        set groups [expr {int(ceil([llength $sinks] / double($size)))}]
        set per    [expr {int(ceil([llength $sinks] / double($groups)))}]
        set centres {}
        for {set first 0} {$first < [llength $sinks]} {incr first $per} {
            set group [lrange $sinks $first [expr {$first + $per - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
            lappend centres [list $x $y $group]
        }
        set tap_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
        set tap_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
        set tap_net [buffer ${name}_lane${lane} $master $tap_x $tap_y ""]
        set index 0
        foreach centre $centres {
            lassign $centre x y group
            set leaf_net [buffer ${name}_lane${lane}_leaf$index $leaf $x $y $tap_net]
            foreach sink $group {
                set clock_pin [[lindex $sink 2] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $leaf_net
            }
            incr index
        }
        lappend taps [list $tap_x [[$block findInst ${name}_lane$lane] findITerm A]]
    }
    return $taps
}

# The row nearest a fraction of the strip's height, from the core's lower
# edge to the partitions'
proc ::tdmr_trunk::strip_row {fraction} {
    variable block
    variable dbu
    set bottom [[$block getCoreArea] yMin]
    set top    [tcl::mathfunc::min {*}[lmap inst [partitions] {[$inst getBBox] yMin}]]
    set target [expr {$bottom + $fraction * ($top - $bottom)}]
    set best   ""
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$best eq "" || abs($y - $target) < abs($best - $target)} {
            set best $y
        }
    }
    return [expr {$best / double($dbu)}]
}

proc ::tdmr_trunk::partitions {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "trk"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 8} {
        error "tdmr_trunk: expected 8 trk instances, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {
        expr {[::tdmr_trunk::centre_x $a] < [::tdmr_trunk::centre_x $b] ? -1 : 1}
    }}} $found]
}
