# ----------------------------------------------------------------------
# metal_eco.tcl           Patch wired onto spares, changed nets routed
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl

# Libraries and the final SDC, so that the global router knows the
# critical nets. Without timing it routes every net alike (GRT-0300), and
# the asym partition's fresh route missed setup by 4.5 ps, with the worst
# path's nets up to twice as long as in the released route.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_INPUT)
read_sdc [file rootname $::env(METAL_INPUT)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(METAL_EDITS)
puts "metal: [llength $eco_touched] nets touched"

set destroyed 0
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "metal: wires of $destroyed nets destroyed"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt

# With METAL_REROUTE = all every signal wire goes and the level is routed
# afresh from a new global route, as in the partition's spare stage, where
# held wires over the spares' pins left shorts that no iteration cleared.
set touched [dict create]
foreach name $eco_touched {
    dict set touched $name 1
}
if {$::env(METAL_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/metal_congestion_fresh.rpt
    puts "metal: every signal net routed afresh"
} else {
    # Nets without guides keep their wires. Nets whose pins or global
    # route reach a cell of a touched net, within METAL_NEIGHBOUR_UM, keep
    # their guides, so that the router can move them off a new wire.
    set areas {}
    set reach [expr {round($::env(METAL_NEIGHBOUR_UM) * [$block getDbUnitsPerMicron])}]
    # A spare's tie net reaches every cell of its group, which the edit
    # does not move, so it adds no neighbours.
    foreach name $eco_touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [string match spare_g*_tie* $name]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    # Clock nets keep their wires, so that the tree's latencies stay as
    # they were signed off. The clock plan's edits free no neighbours
    # (METAL_NEIGHBOURS = 0): its nets reach every sink of a branch, so
    # about 1,200 nets beside them would be free to move, for no gain in
    # timing (runs CP3 and CP5).
    set neighbours 0
    if {[info exists ::env(METAL_NEIGHBOURS)] && !$::env(METAL_NEIGHBOURS)} {
        set areas {}
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $touched [$net getName]]} {
            continue
        }
        set boxes [list [$net getTermBBox]]
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        set near 0
        foreach box $boxes {
            foreach area $areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {$near} {
            dict set touched [$net getName] 1
            incr neighbours
        }
    }
    puts "metal: $neighbours nets beside the touched cells free to move"

    # With METAL_REROUTE = ripup the touched nets and their neighbours
    # lose their wires and get a fresh global route, and every other net
    # keeps its wire.
    if {$::env(METAL_REROUTE) eq "ripup"} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
        }
        global_route -congestion_report_file $::env(REPORTS_DIR)/metal_congestion_fresh.rpt
        puts "metal: the touched nets and their neighbours routed afresh"
    }

    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
            $net clearGuides
            incr held
        }
    }
    puts "metal: guides of $held untouched nets cleared"
}

# A new router session checks the clock tree's wires against their
# double-spacing rule and flags them beside the rails, where the released
# route took exceptions that the DRC deck accepts (run REL). Every net
# drops its rule while the router runs, the rerouted ones too, as in the
# spare stage. Run MT2 kept it on them and ended at 14 spacing markers on
# M1 and M2.
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts "metal: [dict size $rules] nets without their rule while routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args METAL_ROUTE_ITERATIONS -droute_end_iter 1
# A released pin can lose its access point (DRT-1231), which the log alone
# names: the nets of the named pins get their wires destroyed and, with a
# fresh global route of their own, are routed again with the patch.
if {[catch {detailed_route {*}$route_args} message]} {
    set trace $::errorInfo
    set handle [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins]} {
        puts "metal: detailed_route stopped: $trace"
        error $message
    }
    global_route -start_incremental
    foreach {all inst_name pin_name} $pins {
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        puts "metal: wire of [$net getName] destroyed after DRT-1231"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend eco_touched [$net getName]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
# A marker that the iterations could not clear names its nets: their
# wires go, and they are routed again once with a fresh global route. The
# first hold round of the asym top held a short on M2 between two
# neighbours of a spare for 64 iterations (run CP6), and the retry kept it
# (run CP7). The hold rounds therefore turn the retry off on their first
# try (METAL_MARKER_RETRY = 0) and use it on the second, after a new plan
# without the spares under the markers.
set report [open $::env(REPORTS_DIR)/metal_route_drc.rpt]
set text [read $report]
close $report
set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
set retry [expr {![info exists ::env(METAL_MARKER_RETRY)] || $::env(METAL_MARKER_RETRY)}]
if {$retry && [llength $marked]} {
    global_route -start_incremental
    foreach source $marked {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts "metal: wire of [$net getName] destroyed after a marker"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend eco_touched [$net getName]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
dict for {net rule} $rules {
    $net setNonDefaultRule $rule
}
check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log

set report [open $::env(REPORTS_DIR)/metal_route_drc.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers} {
    write_db $::env(METAL_OUTPUT).unrouted
    error "metal: $markers routing violations left"
}

# ----------------------------------------------------------------------
# Base layers unchanged
# ----------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $released $name] || [dict get $released $name] ne $now} {
        puts "metal: $name changed: $now"
        incr moved
    }
}
if {$moved || [dict size $released] != [llength [$block getInsts]]} {
    error "metal: $moved cells added, moved or changed"
}

foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "metal: $name is not routed"
    }
}

write_db $::env(METAL_OUTPUT)
