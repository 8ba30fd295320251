# ----------------------------------------------------------------------
# metal_clock.tcl         Earlier launch clocks on the patch's paths
# ----------------------------------------------------------------------
suppress_message STA 1010
suppress_message STA 1111
suppress_message STA 1212

set margin      $::env(METAL_CLOCK_MARGIN)
set hold_floor  $::env(METAL_CLOCK_HOLD_FLOOR)
set rounds      $::env(METAL_CLOCK_ROUNDS)
set work        [file dirname $::env(METAL_CLOCK_EDITS)]

# ----------------------------------------------------------------------
# Timing of the routed patch
# ----------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(METAL_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------
proc setup_ends {below} {
    sta::find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$below - 1e-3}]
}

# Worst slack of the paths into or out of a pin, at one corner
proc pin_slack {pin side corner direction} {
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner -$direction $pin \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e6
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# With both corners loaded, the latest arrival is the slow corner's and
# the earliest the fast corner's.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The nets above a register's clock pin inside its own gated branch, up
# to the one that the clock gate's output buffer drives, nearest first.
# The gate's own output net is left out: the gate is an x1 cell, and a few
# registers on it slowed the whole branch by more than they gained.
proc branch_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} {
            return {}
        }
        set input [[$driver getInst] findITerm A]
        set upper [$input getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver ne "" && [string match ICG* [[[$upper_driver getInst] getMaster] getName]]} {
            return [list $nets [$upper_driver getInst]]
        }
        lappend nets [list $upper $input]
        set net $upper
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Registers below a clock gate
proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set owner [$iterm getInst]
            set master [[$owner getMaster] getName]
            if {[string match BUF* $master] && [[$owner findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$owner findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks $owner
            }
        }
    }
    return $sinks
}

# The earliest net of the register tree within reach of a gate: one whose
# whole subtree, through buffers and the tree builder's dummy loads, ends
# on clock gates only. Trunk, spine and root nets, which reach registers,
# macros or the partitions' clock pins, never qualify.
proc gates_only {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set owner [$iterm getInst]
        set master [[$owner getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set output ""
        foreach candidate [$owner getITerms] {
            if {[$candidate isOutputSignal]} {
                set output $candidate
            }
        }
        if {$output ne "" && [$output getNet] eq "NULL"} {
            continue
        }
        if {$depth == 0 || $output eq "" || ![string match BUF* $master] ||
            ![gates_only [$output getNet] [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

proc tree_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    return [gates_only $net 2]
}

proc tree_nets_near {gate reach} {
    global block
    lassign [$gate getLocation] x y
    set found {}
    foreach net [$block getNets] {
        if {![tree_net $net]} {
            continue
        }
        set driver [net_driver $net]
        lassign [[$driver getInst] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            lappend found [list $net [late_arrival [sta_pin $driver]]]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Worst data slack into the registers below a gate, and worst hold out of
# them at both corners
proc gate_margins {gate} {
    set data 1e6
    set hold_slow 1e6
    set hold_fast 1e6
    foreach sink [gate_sinks $gate] {
        foreach iterm [$sink getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in {D SI} && [$iterm getNet] ne "NULL"} {
                set data [expr {min($data, [pin_slack [sta_pin $iterm] max slow to])}]
            } elseif {$pin_name eq "CLK"} {
                set hold_slow [expr {min($hold_slow, [pin_slack [sta_pin $iterm] min slow from])}]
                set hold_fast [expr {min($hold_fast, [pin_slack [sta_pin $iterm] min fast from])}]
            }
        }
    }
    return [list $data $hold_slow $hold_fast]
}

# Parasitics: the extraction for untouched nets and a placement estimate
# for the nets whose pins changed
proc reload_parasitics {touched} {
    global work
    estimate_parasitics -placement
    set names [dict create]
    foreach name [dict keys $touched] {
        dict set names [string map {\\ ""} $name] 1
    }
    set input [open $::env(METAL_SPEF)]
    set output [open $work/clock_plan.spef w]
    set dropped [dict create]
    set skip 0
    set in_map 0
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {[string match {\*D_NET *} $line]} {
            set in_map 0
            set skip [dict exists $dropped [lindex $line 1]]
        } elseif {$in_map && [llength $line] == 2 &&
                  [dict exists $names [string map {\\ ""} [lindex $line 1]]]} {
            dict set dropped [lindex $line 0] 1
        }
        if {!$skip} {
            puts $output $line
        }
        if {$skip && [string match {\*END*} $line]} {
            set skip 0
        }
    }
    close $input
    close $output
    foreach corner {slow fast} {
        read_spef -corner $corner $work/clock_plan.spef
    }
}

proc report_worst {tag} {
    foreach {side corner} {max slow min slow min fast} {
        set worst [lindex [sta::find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                               -group_path_count 1 -endpoint_path_count 1] 0]
        set slack [sta::time_sta_ui [$worst slack]]
        set worst_pin [get_full_name [$worst pin]]
        set below [expr {$side eq "max" ? 0 : $::env(METAL_HOLD_MARGIN)}]
        set count [llength [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max [expr {$below - 1e-3}]]]
        puts [format "metal_clock: %-6s %s %-4s %8.1f ps at %s, %d ends below %s ps" $tag \
                  [expr {$side eq "max" ? "setup" : "hold "}] $corner $slack $worst_pin $count $below]
    }
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------
# The launch registers of every setup path below the margin at the slow
# corner are collected first. Their clock gates move to the earliest net
# of the register tree within reach, in one step, where every register
# below the gate keeps the margin on its data inputs and its launched hold
# paths stay above the floor at both corners. Then, round by round, each
# launch register still short moves its own clock pin up its branch to the
# nearest net whose earlier arrival covers the miss, under the same two
# conditions. The hold rounds repair what the floor lets through.
proc launchers {margin} {
    global block
    set found [dict create]
    # A search frees the path ends of the one before, so the ends are kept
    # as pins.
    set end_pins [lmap end [setup_ends $margin] { $end pin }]
    foreach end_pin $end_pins {
        foreach path [sta::find_timing_paths -path_delay max -scenes slow -to $end_pin \
                          -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint \
                          -slack_max [expr {$margin - 1e-3}]] {
            # The path runs back through the launch clock to its source, so
            # the launch register is the first register seen from that end.
            set start ""
            foreach pin [lreverse [[$path path] pins]] {
                set owner [$pin instance]
                if {$owner ne "NULL" && [regexp {^(SDF|DFF)} [get_property $owner ref_name]]} {
                    set clock_sta $pin
                    set start $owner
                    break
                }
            }
            if {$start eq ""} {
                continue
            }
            set name [[sta::sta_to_db_inst $start] getName]
            set deficit [expr {$margin - [sta::time_sta_ui [$path slack]]}]
            if {![dict exists $found $name] || [lindex [dict get $found $name] 0] < $deficit} {
                dict set found $name [list $deficit $clock_sta $start]
            }
        }
    }
    return $found
}

proc move_pin {iterm net} {
    global touched moves
    set old [$iterm getNet]
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    dict set moves [[$iterm getInst] getName] [$net getName]
    $iterm disconnect
    $iterm connect $net
}

report_worst before
set buffer_ratio $::env(METAL_CLOCK_FAST_RATIO)

# A later pass only repairs what the route of the one before left failing:
# on a met database, moves for the margin alone cost more hold than they
# gain (run CP6).
set worst_setup [sta::time_sta_ui [[lindex [sta::find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                     -group_path_count 1 -endpoint_path_count 1] 0] slack]]
if {$::env(METAL_CLOCK_PASS) > 1 && $worst_setup >= 0} {
    set file [open $::env(METAL_CLOCK_EDITS) w]
    puts $file "set block \[ord::get_db_block\]\nset eco_touched {}"
    close $file
    puts [format "metal_clock: setup met (%.1f ps), nothing moved in pass %d" $worst_setup $::env(METAL_CLOCK_PASS)]
    exit
}
set reach      [expr {round($::env(METAL_CLOCK_REACH_UM) * [$block getDbUnitsPerMicron])}]
set moves      [dict create]
set touched    [dict create]

# Clock gates of the launch registers whose own branch cannot cover their
# miss. Each gate takes the latest net of the register tree within reach
# that covers the largest remainder of its registers, or the earliest one
# that the margins allow.
set needs [dict create]
set gates [dict create]
dict for {name entry} [launchers $margin] {
    lassign $entry deficit clock_sta start
    lassign [branch_nets [$block findInst $name]] levels gate
    if {$gate eq ""} {
        continue
    }
    set branch_gain 0
    if {[llength $levels]} {
        set branch_gain [expr {[late_arrival $clock_sta] - [late_arrival [sta_pin [lindex $levels end 1]]]}]
    }
    set remainder [expr {$deficit / 1.05 - $branch_gain}]
    if {$remainder > 0 && (![dict exists $needs [$gate getName]] || [dict get $needs [$gate getName]] < $remainder)} {
        dict set needs [$gate getName] $remainder
        dict set gates [$gate getName] $gate
    }
}
dict for {gate_name gate} $gates {
    set gate_clock [$gate findITerm CLK]
    set now [late_arrival [sta_pin $gate_clock]]
    set now_early [early_arrival [sta_pin $gate_clock]]
    lassign [gate_margins $gate] gate_data gate_hold_slow gate_hold_fast
    set choice ""
    foreach candidate [tree_nets_near $gate $reach] {
        lassign $candidate net arrival
        set gain [expr {$now - $arrival}]
        set gain_fast [expr {$now_early - [early_arrival [sta_pin [net_driver $net]]]}]
        if {$gain <= 0 || $net eq [$gate_clock getNet]} {
            continue
        }
        if {$gate_data - $gain < $margin ||
            $gate_hold_slow - 1.05 * $gain < $hold_floor ||
            $gate_hold_fast - 1.05 * $gain_fast < $hold_floor} {
            break
        }
        set choice [list $net $gain]
        if {$gain >= [dict get $needs $gate_name]} {
            break
        }
    }
    if {$choice eq ""} {
        puts [format "metal_clock: gate %s stays, %.1f ps needed (data %.1f, hold %.1f and %.1f ps)" \
                  $gate_name [dict get $needs $gate_name] $gate_data $gate_hold_slow $gate_hold_fast]
        continue
    }
    lassign $choice net gain
    puts [format "metal_clock: gate %s: clock from %s to %s, %.1f ps earlier for %.1f ps needed" \
              $gate_name [[$gate_clock getNet] getName] [$net getName] $gain [dict get $needs $gate_name]]
    move_pin $gate_clock $net
}
if {[dict size $moves]} {
    reload_parasitics $touched
    report_worst gates
}

# Registers up their own branch
for {set round 1} {$round <= $rounds} {incr round} {
    set applied 0
    dict for {name entry} [launchers $margin] {
        lassign $entry deficit clock_sta start
        set inst [$block findInst $name]
        set arrival [late_arrival $clock_sta]
        set arrival_early [early_arrival $clock_sta]
        set data_slack 1e6
        foreach pin [get_pins -of_objects $start] {
            if {[get_property $pin lib_pin_name] in {D SI}} {
                set data_slack [expr {min($data_slack, [pin_slack $pin max slow to])}]
            }
        }
        set hold_slow [pin_slack $clock_sta min slow from]
        set hold_fast [pin_slack $clock_sta min fast from]
        set choice ""
        foreach level [lindex [branch_nets $inst] 0] {
            lassign $level net tap
            set gain [expr {$arrival - [late_arrival [sta_pin $tap]]}]
            set gain_fast [expr {$arrival_early - [early_arrival [sta_pin $tap]]}]
            if {$data_slack - $gain < $margin ||
                $hold_slow - 1.05 * $gain < $hold_floor ||
                $hold_fast - 1.05 * $gain_fast < $hold_floor} {
                break
            }
            set choice [list $net $gain]
            if {1.05 * $gain >= $deficit} {
                break
            }
        }
        if {$choice eq ""} {
            puts [format "metal_clock: %s short by %.1f ps stays (data %.1f, hold %.1f and %.1f ps)" \
                      $name $deficit $data_slack $hold_slow $hold_fast]
            continue
        }
        lassign $choice net gain
        puts [format "metal_clock: round %d %s short by %.1f ps: clock from %s to %s, %.1f ps earlier" \
                  $round $name $deficit [[[$inst findITerm CLK] getNet] getName] [$net getName] $gain]
        move_pin [$inst findITerm CLK] $net
        incr applied
    }
    if {!$applied} {
        break
    }
    reload_parasitics $touched
    report_worst "round $round"
}

# ----------------------------------------------------------------------
# Capture registers later
# ----------------------------------------------------------------------
# An end still below the margin whose register launches with more slack
# than it captures moves its clock pin onto a new net behind the nearest
# free spare buffer, one buffer for the ends of each leaf net. The end
# must have room for METAL_CLOCK_LATER_MIN, about one spare buffer's
# delay, before its launch side falls below its capture side, and its hold
# inputs must stand that delay. The buffer's delay is known only once the
# ends are timed again, so an end whose worse side came out no better is
# taken back, and a buffer left without ends goes back to its tie. The fast corner's
# delay of a buffer is taken as METAL_CLOCK_FAST_RATIO of the slow one's.
set later_min  $::env(METAL_CLOCK_LATER_MIN)
set late_lines [dict create]

# New nets are numbered after those of an earlier pass
set late_count 0
foreach net [$block getNets] {
    if {[string match clock_late_* [$net getName]]} {
        incr late_count
    }
}
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_g*_bufx* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend free $inst
    }
}
proc end_sides {inst end_pin} {
    set captured [pin_slack [sta_pin [$inst findITerm $end_pin]] max slow to]
    set launched [pin_slack [sta_pin [$inst findITerm CLK]] max slow from]
    return [list $captured $launched]
}
set groups [dict create]
foreach end [expr {$::env(METAL_CLOCK_LATER) ? [setup_ends $margin] : {}}] {
    set pin [$end pin]
    set owner [$pin instance]
    if {$owner eq "NULL" || ![regexp {^(SDF|DFF)} [get_property $owner ref_name]]} {
        continue
    }
    set inst [sta::sta_to_db_inst $owner]
    set end_pin [get_property $pin lib_pin_name]
    dict set groups [[[$inst findITerm CLK] getNet] getName] [$inst getName] [list $inst $end_pin]
}

# Every condition is read before the first buffer goes in, so that no
# end is judged on a partly edited netlist.
set accepted_groups [dict create]
set before [dict create]
dict for {net_name members} $groups {
    set accepted {}
    dict for {name member} $members {
        lassign $member inst end_pin
        lassign [end_sides $inst $end_pin] captured launched
        set delay $later_min
        set hold_slow 1e6
        set hold_fast 1e6
        foreach input {D SI} {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set hold_slow [expr {min($hold_slow, [pin_slack [sta_pin $iterm] min slow to])}]
                set hold_fast [expr {min($hold_fast, [pin_slack [sta_pin $iterm] min fast to])}]
            }
        }
        if {($launched - $captured) / 2.0 < $later_min || $hold_slow - 1.05 * $delay < $hold_floor ||
            $hold_fast - 1.05 * $buffer_ratio * $delay < $hold_floor} {
            puts [format "metal_clock: %s stays (captures %.1f, launches %.1f, hold %.1f and %.1f ps)" \
                      $name $captured $launched $hold_slow $hold_fast]
            continue
        }
        lappend accepted [list $inst $end_pin]
        dict set before $name [expr {min($captured, $launched)}]
    }
    if {[llength $accepted]} {
        dict set accepted_groups $net_name $accepted
    }
}

dict for {net_name accepted} $accepted_groups {
    set x 0
    set y 0
    foreach member $accepted {
        lassign [[lindex $member 0] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set x [expr {$x / [llength $accepted]}]
    set y [expr {$y / [llength $accepted]}]
    set best ""
    foreach spare $free {
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    if {$best eq ""} {
        puts "metal_clock: no free spare buffer for the ends of $net_name"
        dict unset accepted_groups $net_name
        continue
    }
    lassign $best spare distance
    set free [lsearch -all -inline -not -exact $free $spare]
    set late_name clock_late_[incr late_count]
    set late_net [odb::dbNet_create $block $late_name]
    $late_net setSigType CLOCK
    set input [$spare findITerm A]
    set tie [$input getNet]
    dict set touched [$tie getName] 1
    $input disconnect
    $input connect [$block findNet $net_name]
    [$spare findITerm Y] connect $late_net
    dict set touched $net_name 1
    dict set touched $late_name 1
    set lines [list "set net \[odb::dbNet_create \$block $late_name\]" "\$net setSigType CLOCK" \
        "set iterm \[\[\$block findInst {[$spare getName]}\] findITerm A\]" \
        "lappend eco_touched \[\[\$iterm getNet\] getName\]" "\$iterm disconnect" \
        "\$iterm connect \[\$block findNet {$net_name}\]" \
        "\[\[\$block findInst {[$spare getName]}\] findITerm Y\] connect \$net" \
        "lappend eco_touched {$net_name} $late_name"]
    foreach member $accepted {
        set clock_iterm [[lindex $member 0] findITerm CLK]
        set name [[lindex $member 0] getName]
        lappend lines "set iterm \[\[\$block findInst {$name}\] findITerm CLK\]" \
            "\$iterm disconnect" "\$iterm connect \$net"
        $clock_iterm disconnect
        $clock_iterm connect $late_net
    }
    lappend lines ""
    dict set late_lines $net_name [list $lines $spare $tie $late_net]
    puts [format "metal_clock: %d ends of %s behind %s at %.1f um on %s" [llength $accepted] $net_name \
              [$spare getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $late_name]
}
if {[dict size $late_lines]} {
    reload_parasitics $touched
    set undone 0
    dict for {net_name group} $late_lines {
        lassign $group lines spare tie late_net
        set kept {}
        foreach member [dict get $accepted_groups $net_name] {
            lassign $member inst end_pin
            lassign [end_sides $inst $end_pin] captured launched
            set after [expr {min($captured, $launched)}]
            puts [format "metal_clock: %s behind %s captures %.1f and launches %.1f ps, worse side %.1f before" \
                      [$inst getName] [$spare getName] $captured $launched [dict get $before [$inst getName]]]
            if {$after <= [dict get $before [$inst getName]]} {
                set clock_iterm [$inst findITerm CLK]
                $clock_iterm disconnect
                $clock_iterm connect [$block findNet $net_name]
                incr undone
                puts "metal_clock: [$inst getName] taken back to $net_name"
            } else {
                lappend kept $member
            }
        }
        dict set accepted_groups $net_name $kept
        if {![llength $kept]} {
            [$spare findITerm Y] disconnect
            [$spare findITerm A] disconnect
            [$spare findITerm A] connect $tie
            odb::dbNet_destroy $late_net
            dict unset late_lines $net_name
            continue
        }
        # The buffer's lines, then the kept ends
        set lines [lrange $lines 0 7]
        foreach member $kept {
            set name [[lindex $member 0] getName]
            lappend lines "set iterm \[\[\$block findInst {$name}\] findITerm CLK\]" \
                "\$iterm disconnect" "\$iterm connect \$net"
        }
        lappend lines ""
        dict set late_lines $net_name [list $lines $spare $tie $late_net]
    }
    if {$undone} {
        reload_parasitics $touched
    }
    report_worst later
}
# ----------------------------------------------------------------------
# Hold by the capture clock
# ----------------------------------------------------------------------
# The earlier launch clocks leave hold misses on the data and scan inputs
# of their neighbours, and the free spare buffers near the offset control
# are few: a far one loads its driver with a long wire (run CP4, 29.6 fF
# and 219 ps on a new offset register). A register that captures a hold
# miss therefore moves its own clock pin up its branch, where its inputs
# keep the setup margin and its launched hold paths keep the hold margin.
# Registers that the steps above moved stay where they are.
set hold_margin $::env(METAL_HOLD_MARGIN)
set planned_names [dict create]
foreach name [dict keys $moves] {
    dict set planned_names $name 1
}
dict for {net_name group} $late_lines {
    foreach member [dict get $accepted_groups $net_name] {
        dict set planned_names [[lindex $member 0] getName] 1
    }
}
for {set round 1} {$round <= $rounds} {incr round} {
    set needs [dict create]
    foreach corner {slow fast} {
        set end_pins [lmap end [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                                    -endpoint_path_count 1 -slack_max [expr {$hold_margin - 1e-3}]] { $end pin }]
        foreach pin $end_pins {
            set owner [$pin instance]
            if {$owner eq "NULL" || ![regexp {^(SDF|DFF)} [get_property $owner ref_name]]} {
                continue
            }
            set name [[sta::sta_to_db_inst $owner] getName]
            set need [expr {$hold_margin - [pin_slack $pin min $corner to]}]
            set key [list $name $corner]
            if {![dict exists $needs $key] || [dict get $needs $key] < $need} {
                dict set needs $key $need
            }
        }
    }
    set targets [dict create]
    dict for {key need} $needs {
        lassign $key name corner
        if {[dict exists $planned_names $name]} {
            continue
        }
        dict set targets $name $corner $need
    }
    set applied 0
    dict for {name corners} $targets {
        set inst [$block findInst $name]
        set clock_sta [sta_pin [$inst findITerm CLK]]
        set arrival [late_arrival $clock_sta]
        set arrival_early [early_arrival $clock_sta]
        set need_slow [expr {[dict exists $corners slow] ? [dict get $corners slow] : 0}]
        set need_fast [expr {[dict exists $corners fast] ? [dict get $corners fast] : 0}]
        set data_slack 1e6
        foreach input {D SI} {
            set iterm [$inst findITerm $input]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set data_slack [expr {min($data_slack, [pin_slack [sta_pin $iterm] max slow to])}]
            }
        }
        set launched_slow [pin_slack $clock_sta min slow from]
        set launched_fast [pin_slack $clock_sta min fast from]
        set choice ""
        foreach level [lindex [branch_nets $inst] 0] {
            lassign $level net tap
            set gain [expr {$arrival - [late_arrival [sta_pin $tap]]}]
            set gain_fast [expr {$arrival_early - [early_arrival [sta_pin $tap]]}]
            if {$data_slack - $gain < $margin || $launched_slow - 1.05 * $gain < $hold_margin ||
                $launched_fast - 1.05 * $gain_fast < $hold_margin} {
                break
            }
            set choice [list $net $gain_fast]
            if {0.95 * $gain_fast >= $need_fast && 0.95 * $gain >= $need_slow} {
                break
            }
        }
        if {$choice eq ""} {
            puts [format "metal_clock: hold of %s short by %.1f and %.1f ps stays (data %.1f, launched hold %.1f and %.1f ps)" \
                      $name $need_slow $need_fast $data_slack $launched_slow $launched_fast]
            continue
        }
        lassign $choice net gain_fast
        puts [format "metal_clock: hold round %d %s short by %.1f and %.1f ps: clock from %s to %s, %.1f ps earlier at FF" \
                  $round $name $need_slow $need_fast [[[$inst findITerm CLK] getNet] getName] [$net getName] $gain_fast]
        move_pin [$inst findITerm CLK] $net
        incr applied
    }
    if {!$applied} {
        break
    }
    reload_parasitics $touched
    report_worst "hold $round"
}

# A register behind a new buffer is written by its buffer's lines alone
set spare_lines {}
dict for {net_name group} $late_lines {
    lappend spare_lines {*}[lindex $group 0]
    foreach member [dict get $accepted_groups $net_name] {
        dict unset moves [[lindex $member 0] getName]
    }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# The moves are written for metal_eco.tcl, which routes the clock nets
# that lost or gained a pin.
set lines [list "set block \[ord::get_db_block\]" "set eco_touched {}" "" {*}$spare_lines]
dict for {name net} $moves {
    lappend lines "set iterm \[\[\$block findInst {$name}\] findITerm CLK\]" \
        "lappend eco_touched \[\[\$iterm getNet\] getName\]" \
        "\$iterm disconnect" \
        "\$iterm connect \[\$block findNet {$net}\]" \
        "lappend eco_touched {$net}" ""
}
lappend lines "set eco_touched \[lsort -unique \$eco_touched\]"
set file [open $::env(METAL_CLOCK_EDITS) w]
puts $file [join $lines \n]
close $file
puts "metal_clock: [dict size $moves] clock pins moved, [dict size $touched] clock nets touched"
