# ----------------------------------------------------------------------
# tdmr_post_cts.tcl       Clock trunks, port spine and leaves, then repair
# ----------------------------------------------------------------------
source $::env(SCRIPTS)/tdmr_trunk.tcl

# Mean of the Liberty's min and max insertion delay of a clock pin
proc ::tdmr_trunk::insertion {liberty pin} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "tdmr_post_cts: no pin $pin in $liberty"
    }
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first $type $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
                $text -> value]} {
            error "tdmr_post_cts: no $type on $pin in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean late arrival of the top's registers, or of those in only or
# outside a dict of instance names
proc ::tdmr_trunk::register_mean {clock {names {}} {only 0}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "trk" || [string match ICG* $cell]} continue
        set listed [dict exists $names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]
        if {$listed != $only && [dict size $names]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        error "tdmr_post_cts: no top register on $clock"
    }
    return [expr {$sum / $count}]
}

proc ::tdmr_trunk::pin_arrivals {clock kind} {
    return [lmap inst [lsort -dictionary [get_cells -filter "ref_name == trk" *]] {
        get_property [get_pins [get_full_name $inst]/$clock] $kind
    }]
}

proc ::tdmr_trunk::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One delay buffer ahead of input pins that share a net; returns its input
proc ::tdmr_trunk::delay_ahead {name iterms} {
    variable block
    variable dbu
    variable delay
    set net [[lindex $iterms 0] getNet]
    set box [[[lindex $iterms 0] getInst] getBBox]
    set delayed [buffer $name $delay [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] $net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $delayed
    }
    return [[$block findInst $name] findITerm A]
}

# ----------------------------------------------------------------------
# Partition trunks: clk from the south centre, ring_clk from the west edge
# ----------------------------------------------------------------------
# Rows are fractions of the strip's height: clk trunk near the partitions,
# the port register spine midway and ring_clk below it. The clk row, at
# 23.76 um, lies midway between two M6 supply pairs, because in run T9R the
# root's west half took the track beside a pair and came 2.6 ps slower.
set trunk_roots {}
foreach clock {clk ring_clk} fraction {0.915 0.30} {
    set row [::tdmr_trunk::strip_row $fraction]
    set sinks {}
    foreach inst [::tdmr_trunk::partitions] {
        set iterm [$inst findITerm $clock]
        lappend sinks [list [::tdmr_trunk::centre_x $iterm] $iterm]
    }
    set sinks [::tdmr_trunk::pin_drivers ${clock}_trunk $sinks]
    set port [$::tdmr_trunk::block findBTerm $clock]
    dict set trunk_roots $clock [::tdmr_trunk::build ${clock}_trunk $port $sinks $row]
}
puts "tdmr_post_cts: $::tdmr_trunk::count trunk buffers"

# ----------------------------------------------------------------------
# Port register spine: a tap under each partition, leaves of ten
# ----------------------------------------------------------------------
# The lanes' port registers are alike and sit above their own pins, so
# the taps and leaves load the spine alike.
set spine_start $::tdmr_trunk::count
set spine_taps [::tdmr_trunk::lane_taps clk_spine $::tdmr_port_registers 10]
set spine_root [::tdmr_trunk::build clk_spine [$::tdmr_trunk::block findBTerm clk] $spine_taps \
    [::tdmr_trunk::strip_row 0.585]]
set port_names [dict create]
foreach entry $::tdmr_port_registers {
    dict set port_names [[lindex $entry 0] getName] 1
}
puts "tdmr_post_cts: [expr {$::tdmr_trunk::count - $spine_start}] spine buffers for [dict size $port_names] port registers"

# ----------------------------------------------------------------------
# Leaf buffers beside far registers
# ----------------------------------------------------------------------
# A few of the builder's clusters keep a register at the end of a long
# leaf wire, with up to 155 ps of slew. Each register over 35 ps at the
# slow corner, with the others of its net over the limit within 20 um,
# gets a buffer of its own beside it. The limit is well under the 60 ps at
# TT, because leaves that read 42 ps here read 64 ps at global route.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

set far [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[get_property $pin slew_max_rise] <= 35.0} continue
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict lappend far [$iterm getNet] [list [expr {$x / double($::tdmr_trunk::dbu)}] \
        [expr {$y / double($::tdmr_trunk::dbu)}] $iterm]
}
set far_buffers 0
dict for {net sinks} $far {
    set groups {}
    set group {}
    foreach sink [lsort -real -index 0 $sinks] {
        if {[llength $group] && ([lindex $sink 0] - [lindex $group end 0] > 20.0 ||
                abs([lindex $sink 1] - [lindex $group end 1]) > 20.0)} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set leaf_net [::tdmr_trunk::buffer clk_far_leaf$far_buffers $::tdmr_trunk::leaf $x $y $net]
        foreach sink $group {
            [lindex $sink 2] disconnect
            [lindex $sink 2] connect $leaf_net
        }
        incr far_buffers
    }
}
puts "tdmr_post_cts: $far_buffers leaf buffers for [tcl::mathop::+ 0 {*}[lmap {net sinks} $far {llength $sinks}]] registers over 35 ps of slew"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Delay at the roots until the port registers and partitions meet the rest
# ----------------------------------------------------------------------
# The port registers are matched to the register tree first, with delay
# ahead of the spine or the tree. A side gets delay only while it is
# early, so the steps never turn back.
#
# The spine's spaced M6 and M7 wires extract at 0.10 to 0.12 fF/um against
# the 0.176 of this estimate. In runs T6 and T7 the spine then landed 25 to
# 39 ps ahead of the tree at SS, and the scan hops from port registers into
# the correlators missed hold by up to 23 ps. The spine is therefore set
# late by the measured difference.
set spine_late   25.0
set spine_input [$spine_root findITerm A]
set trunk_input [[dict get $trunk_roots clk] findITerm A]
set spine_delays 0
set tree_delays  0
while {$spine_delays + $tree_delays < 24} {
    set gap [expr {[::tdmr_trunk::register_mean clk $port_names 1] - [::tdmr_trunk::register_mean clk $port_names 0] - $spine_late}]
    if {($gap > 0 && $spine_delays) || ($gap < 0 && $tree_delays)} break
    if {$gap < -8.0} {
        set spine_input [::tdmr_trunk::delay_ahead clk_spine_delay$spine_delays [list $spine_input]]
        incr spine_delays
    } elseif {$gap > 8.0} {
        set tree_inputs {}
        foreach iterm [[$spine_input getNet] getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $spine_input && $iterm ne $trunk_input} {
                lappend tree_inputs $iterm
            }
        }
        ::tdmr_trunk::delay_ahead clk_regs_delay$tree_delays $tree_inputs
        incr tree_delays
    } else {
        break
    }
    estimate_parasitics -placement
}
puts [format "tdmr_post_cts: port registers %.1f ps, other registers %.1f ps, delay buffers %d on the spine and %d on the tree" \
    [::tdmr_trunk::register_mean clk $port_names 1] [::tdmr_trunk::register_mean clk $port_names 0] $spine_delays $tree_delays]

# The partitions' flops are the pin arrival plus the insertion delay of
# the slow view. Their trunk, or the spine and tree together, get delay.
foreach clock {clk ring_clk} {
    set insertion [::tdmr_trunk::insertion $::env(TRK_VIEWS)/trk_slow.lib $clock]
    set trunk_input [[dict get $trunk_roots $clock] findITerm A]
    set tree_inputs {}
    foreach iterm [[$trunk_input getNet] getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $trunk_input} {
            lappend tree_inputs $iterm
        }
    }
    set trunk_delays 0
    set tree_delays  0
    while {$trunk_delays + $tree_delays < 16} {
        set pins [::tdmr_trunk::mean [::tdmr_trunk::pin_arrivals $clock arrival_max_rise]]
        set gap [expr {$pins + $insertion - [::tdmr_trunk::register_mean $clock]}]
        if {($gap > 0 && $trunk_delays) || ($gap < 0 && $tree_delays)} break
        if {$gap < -10.0} {
            set trunk_input [::tdmr_trunk::delay_ahead ${clock}_trunk_delay$trunk_delays \
                [list $trunk_input]]
            incr trunk_delays
        } elseif {$gap > 10.0} {
            set tree_inputs [list [::tdmr_trunk::delay_ahead ${clock}_tree_delay$tree_delays \
                $tree_inputs]]
            incr tree_delays
        } else {
            break
        }
        estimate_parasitics -placement
    }
    set pins [::tdmr_trunk::mean [::tdmr_trunk::pin_arrivals $clock arrival_max_rise]]
    set gap [expr {$pins + $insertion - [::tdmr_trunk::register_mean $clock]}]
    if {abs($gap) > 15.0} {
        puts [format "tdmr_post_cts: warning: %s partitions still %.1f ps from the top's flops" $clock $gap]
    }
    set late  [::tdmr_trunk::pin_arrivals $clock arrival_max_rise]
    set early [::tdmr_trunk::pin_arrivals $clock arrival_min_rise]
    puts [format "tdmr_post_cts: %s pins slow %.1f to %.1f ps, fast %.1f to %.1f ps" \
        $clock [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    puts [format "tdmr_post_cts: %s top registers %.1f ps, insertion %.1f ps, delay buffers %d on the trunk and %d on the tree" \
        $clock [::tdmr_trunk::register_mean $clock] $insertion $trunk_delays $tree_delays]
}

# ----------------------------------------------------------------------
# Spacing around the trunks and the spine
# ----------------------------------------------------------------------
# A binary tree on one row runs each node's net back over its parent's, and
# in run T5 one such pair coupled 13 fF where its mirror image coupled 3 fF,
# which left the partition pins 37 ps apart at SS and the spine's lanes 38
# ps. Triple spacing on M6 and M7 keeps the trunks clear of each other and
# of their neighbours; the width stays, so the wire delay stays as timed.
create_ndr -name clock_trunk -spacing {M6:M7 *3} -width *1
set spaced 0
foreach net [$::tdmr_trunk::block getNets] {
    set name [$net getName]
    if {![regexp {^(clk|ring_clk)_(trunk|spine)_} $name] || [string match *_leaf* $name]} continue
    assign_ndr -ndr clock_trunk -net $name
    incr spaced
}
puts "tdmr_post_cts: $spaced trunk and spine nets at triple spacing"

source $::env(SCRIPTS)/post_cts.tcl
