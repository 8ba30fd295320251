# ----------------------------------------------------------------------
# check_place.tcl         Constraints and supplies on a placed database
# ----------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)

set faults {}

# ----------------------------------------------------------------------
# Every name in the SDC matches something
# ----------------------------------------------------------------------
namespace eval ::check_place {}
# The commands live in the sta namespace, and the global names follow them
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set original [namespace origin $command]
    set kept [namespace qualifiers $original]::unchecked_$command
    rename $original $kept
    proc $original {args} [string map [list COMMAND $kept] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        # Each pattern on its own, since one that matches hides one that does not
        foreach pattern $patterns {
            if {![llength [COMMAND {*}$options -quiet $pattern]]} {
                lappend ::check_place::unmatched "[namespace tail [lindex [info level 0] 0]] $pattern"
            }
        }
        return [COMMAND {*}$args]
    }]
    if {$original ne "::$command"} {
        catch {rename ::$command ""}
        interp alias {} ::$command {} $original
    }
}
set ::check_place::unmatched {}
read_sdc $::env(LEVEL_SDC)
foreach query $::check_place::unmatched {
    lappend faults "SDC query matches nothing: $query"
}

# ----------------------------------------------------------------------
# No unconstrained endpoint, unclocked register or loop
# ----------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# check_setup returns 1 when it finds nothing. Inputs without an input
# delay are left out: they are the asynchronous resets, bounded by
# set_max_delay.
if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks] != 1} {
    lappend faults "check_setup reports problems"
}

# ----------------------------------------------------------------------
# Supplies: every supply pin on a net, each net one grid with pins
# ----------------------------------------------------------------------
# New buffers join the supplies only at the final stage, as in the flow
global_connect
set block [ord::get_db_block]
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    lappend faults "$open_supply supply pins on no net"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend faults "check_power_grid $net_name: $message"
    }
}

# ----------------------------------------------------------------------
# Macros legally placed
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

report_worst_slack -max
report_worst_slack -min
report_tns

foreach fault $faults {
    puts "check_place: FAIL $fault"
}
if {[llength $faults]} {
    error "check_place: [llength $faults] faults in $::env(DATABASE)"
}
puts "check_place: PASS $::env(DATABASE)"
