# ----------------------------------------------------------------------
# metal_hold.tcl          Hold buffers and setup reroutes of a round
# ----------------------------------------------------------------------
suppress_message STA 1010
suppress_message STA 1111
suppress_message STA 1212

set margin       $::env(METAL_HOLD_MARGIN)
set setup_needed $::env(METAL_HOLD_SETUP_MIN)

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
set dbu   [$block getDbUnitsPerMicron]

set ends {}
foreach corner {slow fast} {
    foreach path [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]] {
        lappend ends [list [$path pin] [sta::time_sta_ui [$path slack]] $corner]
    }
}

# ----------------------------------------------------------------------
# Free spare buffers
# ----------------------------------------------------------------------
# With METAL_HOLD_REACH_UM above 0 a miss takes only a spare within that
# distance, or is left. At the top, a spare 133 um away loaded its driver
# with a long wire, which took 219 ps on a new offset register, and spares
# over 200 um away broke the slew limit at their inputs (run CP4).
set reach 0
if {[info exists ::env(METAL_HOLD_REACH_UM)] && $::env(METAL_HOLD_REACH_UM) > 0} {
    set reach [expr {round($::env(METAL_HOLD_REACH_UM) * $dbu)}]
}
set free {}
foreach inst [$block getInsts] {
    if {[string match spare_g*_bufx* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend free $inst
    }
}

# Within a reach, a free AO22 with both A inputs joined, or an XOR2 on
# one input, serves as a buffer where no spare buffer is left, because
# their other inputs are tied low. The pins that take the signal follow
# each master.
set gates {}
if {$reach > 0} {
    foreach inst [$block getInsts] {
        if {[string match spare_g*_ao22_* [$inst getName]] || [string match spare_g*_xor2_* [$inst getName]]} {
            if {[[$inst findITerm Y] getNet] eq "NULL"} {
                lappend gates $inst
            }
        }
    }
}
# Spares under a marker of an earlier try's route are left out, with a
# halo of 0.5 um. The asym top's first hold round put an AO22 under an M2
# short between two of its neighbours, which neither 64 iterations nor a
# reroute of the marked nets cleared (run CP7), and the next rounds chose
# the same spare again.
set markers {}
if {[info exists ::env(METAL_HOLD_EXCLUDE)] && [file exists $::env(METAL_HOLD_EXCLUDE)]} {
    set handle [open $::env(METAL_HOLD_EXCLUDE)]
    set text [read $handle]
    close $handle
    set number {(-?[0-9.]+)}
    set pattern "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)"
    set halo 0.5
    foreach {all x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lappend markers [list [expr {round(($x0 - $halo) * $dbu)}] [expr {round(($y0 - $halo) * $dbu)}] \
            [expr {round(($x1 + $halo) * $dbu)}] [expr {round(($y1 + $halo) * $dbu)}]]
    }
    set violations [regexp -all {violation type:} $text]
    if {[llength $markers] != $violations} {
        error "metal_hold: [llength $markers] boxes read for $violations markers in $::env(METAL_HOLD_EXCLUDE)"
    }
}
# Spares listed in METAL_HOLD_AVOID are left out from the first try on.
set avoid {}
if {[info exists ::env(METAL_HOLD_AVOID)]} {
    foreach name $::env(METAL_HOLD_AVOID) {
        if {[$block findInst $name] eq "NULL"} {
            error "metal_hold: listed spare $name is not in the design"
        }
        dict set avoid $name 1
    }
}
proc under_marker {inst markers} {
    set box [$inst getBBox]
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            return 1
        }
    }
    return 0
}
foreach list_name {free gates} {
    set kept {}
    foreach inst [set $list_name] {
        if {[dict exists $avoid [$inst getName]]} {
            puts "metal_hold: [$inst getName] left out, listed"
        } elseif {[under_marker $inst $markers]} {
            puts "metal_hold: [$inst getName] left out, under a route marker"
        } else {
            lappend kept $inst
        }
    }
    set $list_name $kept
}

proc spare_inputs {spare} {
    set master [[$spare getMaster] getName]
    if {[string match AO22* $master]} {
        return {A1 A2}
    }
    return {A}
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# Each data input that misses hold by less than the margin gets the nearest
# free spare buffer in front of it, if its setup slack at the slow corner
# can pay for the buffer. The edits are written for metal_eco.tcl.
set lines [list "set block \[ord::get_db_block\]" "set eco_touched {}" ""]
set done [dict create]

# New nets are numbered after those of earlier rounds
set count 0
foreach net [$block getNets] {
    if {[string match eco_hold_* [$net getName]]} {
        incr count
    }
}
set first $count
foreach end [lsort -real -index 1 $ends] {
    lassign $end pin slack corner
    set pin_name [get_full_name $pin]
    if {[dict exists $done $pin_name]} {
        continue
    }
    dict set done $pin_name 1
    set setup [get_property $pin slack_max]
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isInputSignal]} {
        puts [format "metal_hold: %s %.1f ps at %s: not a cell's data input, left" $pin_name $slack $corner]
        continue
    }
    if {$setup < $setup_needed} {
        puts [format "metal_hold: %s %.1f ps at %s: setup %.1f ps, left" $pin_name $slack $corner $setup]
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach spare $free {
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$reach > 0 && $distance > $reach} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    if {$best eq "" && $reach > 0} {
        foreach spare $gates {
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $spare $distance]
            }
        }
        if {$best ne ""} {
            set gates [lsearch -all -inline -not -exact $gates [lindex $best 0]]
        }
    }
    if {$best eq "" && $reach > 0} {
        puts [format "metal_hold: %s %.1f ps at %s: no free spare within %s um, left" $pin_name $slack \
                  $corner $::env(METAL_HOLD_REACH_UM)]
        continue
    }
    if {$best eq ""} {
        error "metal_hold: no free spare buffer for $pin_name"
    }
    lassign $best spare distance
    set free [lsearch -all -inline -not -exact $free $spare]
    set net_name [[$iterm getNet] getName]
    set spare_name [$spare getName]
    set new_net eco_hold_[incr count]
    puts [format "metal_hold: %s %.1f ps at %s, setup %.1f ps: %s at %.1f um" $pin_name $slack $corner \
        $setup $spare_name [expr {$distance / double($dbu)}]]
    lappend lines "odb::dbNet_create \$block $new_net"
    foreach input [spare_inputs $spare] {
        lappend lines "set iterm \[\[\$block findInst {$spare_name}\] findITerm $input\]" \
            "lappend eco_touched \[\[\$iterm getNet\] getName\]" \
            "\$iterm disconnect" \
            "\$iterm connect \[\$block findNet {$net_name}\]"
    }
    lappend lines \
        "\[\[\$block findInst {$spare_name}\] findITerm Y\] connect \[\$block findNet $new_net\]" \
        "set iterm \[\[\$block findInst {[[$iterm getInst] getName]}\] findITerm {[[$iterm getMTerm] getName]}\]" \
        "\$iterm disconnect" \
        "\$iterm connect \[\$block findNet $new_net\]" \
        "lappend eco_touched {$net_name} $new_net" ""
}
# ----------------------------------------------------------------------
# Setup misses
# ----------------------------------------------------------------------
# A net beside the spares can come back from its fresh global route much
# longer than it was released (asym: 30 um to 85 um on the worst path of
# SP11). The signal nets of each failing end's worst path are routed again
# with the round's edits, so that the timing-driven global route, which
# now sees them as critical, can take them back.
set rerouted [dict create]
set setup_ends {}
if {$::env(METAL_SETUP_ENDS) > 0} {
    set setup_ends [sta::find_timing_paths -path_delay max -scenes slow -group_path_count $::env(METAL_SETUP_ENDS) \
                        -endpoint_path_count 1 -slack_max [expr {$::env(METAL_SETUP_MARGIN) - 1e-3}]]
}
foreach path $setup_ends {
    set count_before [dict size $rerouted]
    foreach pin [[$path path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] 1
        }
    }
    puts [format "metal_hold: setup %.1f ps at %s: %d nets of its path routed again" \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [expr {[dict size $rerouted] - $count_before}]]
}
# The incremental global route takes only nets whose pins changed, so each
# net's driver is connected again, or the top's held route leaves it
# without a wire.
foreach name [dict keys $rerouted] {
    lappend lines "set net \[\$block findNet {$name}\]" \
        "foreach iterm \[\$net getITerms\] { if {\[\$iterm isOutputSignal\]} { \$iterm disconnect; \$iterm connect \$net } }" \
        "lappend eco_touched {$name}"
}

lappend lines "set eco_touched \[lsort -unique \$eco_touched\]"

set file [open $::env(METAL_HOLD_EDITS) w]
puts $file [join $lines \n]
close $file
puts "metal_hold: [expr {$count - $first}] spare buffers placed, [llength $free] left free"
