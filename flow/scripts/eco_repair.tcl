# ----------------------------------------------------------------------
# eco_repair.tcl          One ECO pass on a routed database
# ----------------------------------------------------------------------
# The sign-off SDC allows one mode a session, because its input delays
# hang on reference pins that OpenSTA can't replace. Each pass therefore
# times one mode, and make runs the passes.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] grt_fallback.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
suppress_message STA 1010
suppress_message STA 1111
suppress_message STA 1212

set mode          $::env(ECO_MODE)
set input         $::env(ECO_INPUT)
set output        $::env(ECO_OUTPUT)
set setup_margin  $::env(ECO_SETUP_MARGIN)
set hold_margin   $::env(ECO_HOLD_MARGIN)
set corners       $::env(ECO_CORNERS)

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------
# Worst slack and failing endpoints of each corner, and the pins over
# the slew target or a capacitance limit at any loaded corner, to the log
# and the stage summary. Sets eco_timing_clean and eco_electrical_clean;
# true when nothing fails.
proc eco_report {} {
    global mode corners eco_timing_clean eco_electrical_clean
    set clean 1
    set summary [open $::env(ECO_SUMMARY) a]
    foreach corner $corners {
        set line [format "%-6s %-6s %-5s" $mode $::env(ECO_PASS) $corner]
        foreach side {max min} {
            set worst [lindex [sta::find_timing_paths -path_delay $side -scenes $corner \
                -sort_by_slack -group_path_count 1] 0]
            set slack [sta::time_sta_ui [$worst slack]]
            set failing [llength [eco_ends $side $corner 0]]
            append line [format "  %s %8.1f ps %4d" [expr {$side eq "max" ? "setup" : "hold"}] $slack $failing]
            if {$failing} {
                set clean 0
            }
        }
        puts "eco: $line"
        puts $summary $line
    }
    set eco_timing_clean $clean
    set slew_over [sta::max_slew_violation_count]
    set cap_over  [sta::max_capacitance_violation_count]
    set eco_electrical_clean [expr {!$slew_over && !$cap_over}]
    set line [format "%-6s %-6s all    slew over %.0f ps %4d  capacitance over limit %4d" \
        $mode $::env(ECO_PASS) $::env(ECO_SLEW_TARGET) $slew_over $cap_over]
    puts "eco: $line"
    puts $summary $line
    close $summary
    if {!$eco_electrical_clean} {
        report_check_types -max_slew -max_capacitance -violators
    }
    return [expr {$eco_timing_clean && $eco_electrical_clean}]
}

proc eco_ends {side corner below} {
    sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$below - 1e-3}]
}

proc eco_pin_slack {pin side} {
    get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]
}

# Every net's pins as one sorted string
proc eco_connections {block} {
    set found [dict create]
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc eco_touch {touched_name inst {signal_only 0}} {
    upvar $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$signal_only && [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set touched [$net getName] 1
    }
}

proc eco_status {word} {
    global output
    set file [open $output.status w]
    puts $file $word
    close $file
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# Each ICG arc to GCLK carries 'when (ENA) + (!ENA * SE)'. With SE held at
# 1 in shift, OpenSTA then passes no clock edge and every gated register
# goes untimed, so the sequential views are read from copies without it.
set lib_dir $::env(OBJECTS_DIR)/eco_lib
file mkdir $lib_dir
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set file [open $lib rb]
            if {[file extension $lib] eq ".gz"} {
                zlib push gunzip $file
            }
            set text [read $file]
            close $file
            set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
            if {!$count && [string match *clock_gate_out_pin* $text]} {
                error "eco: no ICG condition found in $lib"
            }
            set lib $lib_dir/[file rootname [file tail [string map {.gz ""} $lib]]].lib
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Slew that routing adds. The flow repairs slew before routing with
# SLEW_MARGIN, on estimated wires, and extracted wires can take a pin past
# the library's limit after that (REL16: 5 pins up to 0.3205 ns against
# 0.32 ns at FF). The ECO times the extracted routes, so it holds every
# pin under ECO_SLEW_TARGET, below the library's limit by the margin that
# rerouting the repaired nets may take up; STA keeps the lower of this
# design limit and each pin's own. The sign-off SDC is not changed.
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]

# A clean pass writes no database, and make keeps its input.
if {[eco_report] || !$::env(ECO_REPAIR)} {
    eco_status [expr {$::env(ECO_REPAIR) ? "clean" : "checked"}]
    exit
}

# ----------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------
remove_fillers
set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
set connections [eco_connections $block]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# The kept guides follow the access points of the flow's global route, and
# detailed routing chose others, so a pin can lie outside its net's guides.
# Setup repair then stops with RSZ-0074 when it rebuffers that net (run
# RA1). When every wire is to be rerouted anyway, the wires go now and the
# nets are routed afresh before a setup repair. The SPEF is read again
# afterwards, because destroying the wires drops its parasitics.
set setup_failing 0
foreach corner $corners {
    incr setup_failing [llength [eco_ends max $corner 0]]
}
if {$::env(ECO_REROUTE) eq "all" && $setup_failing} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_fresh_$mode.rpt
    estimate_parasitics -global_routing
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    puts "eco: global routes rebuilt for $setup_failing failing setup endpoints"
    report_worst_slack -max
}

# Hold ends that failed a pass before under extracted parasitics
set stubborn [dict create]
if {$::env(ECO_PASS) > 1} {
    foreach corner $corners {
        foreach end [eco_ends min $corner 0] {
            dict set stubborn [get_full_name [$end pin]] [$end pin]
        }
    }
}

global_route -start_incremental
if {!$eco_electrical_clean} {
    eco_repair_slew
}
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Endpoints that repair_timing leaves (RSZ-0064) get delay cells of their
# own on the pin, one at a time; a cell that costs the pin its setup
# margin is taken out again. Repair judges its own changes on estimated
# wires, and in T9's ECO it passed an end by 5 ps that still failed by
# 0.2 ps after routing, so an end that failed a pass before gets at least
# one cell whatever the estimate says.
# One library cell of the corners' copies, as insert_buffer takes one
set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
set delay_count 0
set left $stubborn
foreach corner $corners {
    foreach end [eco_ends min $corner $hold_margin] {
        dict set left [get_full_name [$end pin]] [$end pin]
    }
}
dict for {pin_name pin} $left {
    set iterm [sta::sta_to_db_pin $pin]
    set added 0
    set forced [dict exists $stubborn $pin_name]
    while {$added < $::env(ECO_DELAY_LIMIT) &&
           ([eco_pin_slack $pin min] < $hold_margin || ($forced && !$added))} {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set name eco_delay_$delay_count
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        incr delay_count
        if {[eco_pin_slack $pin max] < $setup_margin} {
            set new_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy [$block findInst $name]
            odb::dbNet_destroy $new_net
            break
        }
        incr added
    }
    puts "eco: $added delay cells ahead of $pin_name, hold\
        [format %.1f [eco_pin_slack $pin min]] ps, setup [format %.1f [eco_pin_slack $pin max]] ps"
}

# ----------------------------------------------------------------------
# Legalize new and resized cells only
# ----------------------------------------------------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

# A pass that changes nothing would only reroute and fail again. Pins
# that the slew repair leaves over the target or a capacitance limit, with
# timing clean, end the stage as they are: sign-off judges them against
# the library's limits, and the summary lists them.
if {![llength $changed] && [eco_connections $block] eq $connections} {
    if {$eco_timing_clean} {
        puts "eco: the slew repair changed nothing; pins over the target stay"
        eco_status clean
    } else {
        eco_status unrepaired
    }
    exit
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Wires of touched nets
# ----------------------------------------------------------------------
# A net is rerouted when its pins changed or one of its cells moved. The
# signal nets of standard cells beside a changed cell go too, since their
# access points can vanish next to it and stop detailed_route (DRT-1231).
set touched [dict create]
dict for {name pins} [eco_connections $block] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
        dict set touched $name 1
    }
}

set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_UM)]
set areas {}
foreach inst $changed {
    eco_touch touched $inst
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        eco_touch touched $inst
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            eco_touch touched $inst 1
            break
        }
    }
}

# The router recomputes pin access in a new session. On R6 the points
# differed from those the old wires land on across the whole block, which
# left 356 spacing markers after two iterations and DRT-1231 on an
# untouched flop in the third. With ECO_REROUTE = all every signal and
# clock wire goes and the router works from the kept or rebuilt guides.
if {$::env(ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, wires of $destroyed destroyed"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$mode.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$mode.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# An untouched net can still lose its access point (DRT-1231). The error
# names the pin only in the log, so the pins are read back from there. The
# stopped router has already written part of its wires, and in T10's ECO a
# second run on them kept 281 spacing markers for 64 iterations, so every
# touched wire goes again with those of the named pins.
if {[catch {detailed_route {*}$route_args} message]} {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins]} {
        error $message
    }
    foreach {all inst_name pin_name} $pins {
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        dict set touched [$net getName] 1
        puts "eco: wire of [$net getName] destroyed after DRT-1231"
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$mode.log

# Router violations left
set report [open $::env(REPORTS_DIR)/eco_route_drc_$mode.rpt]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers} {
    puts "eco: $markers routing violations left"
    eco_status unrouted
    exit
}

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $output
eco_status repaired
