# ----------------------------------------------------------------------
# eco_slew.tcl            Slew repair on extracted routes, for the ECO pass
# ----------------------------------------------------------------------
# repair_design times nets on estimated parasitics, and a routed session
# with read SPEF has none, so it falls back to wire-load models (EST-0027)
# and sees almost nothing: on SL5's base partition it found 1 of the 19
# pins that the extracted routes take over the slew target, and changed
# no cell. Here the driver of each net with a pin over the target is
# swapped for a stronger cell of its own function and Vt, the weakest that
# brings every pin of the net under the target on the extracted wires.
# Where no such cell exists, or the driver is sequential, the pins over
# the target are split off behind a buffer of their own (ECO_SLEW_BUFFER)
# at their centroid: on SL5's base partition all 19 pins hung on one net
# of 0.3 ns slew whose BUFx10 driver no stronger buffer cleared. A split
# net has no extracted wires in the session, so the next pass, on a new
# extraction, judges it.

# Pins over the max slew limit at any loaded corner, from OpenSTA's report
proc eco_slew_pins {} {
    set file [file join $::env(OBJECTS_DIR) eco_slew_report.txt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all name]} {
            lappend pins $name
        }
    }
    close $channel
    return [lsort -unique $pins]
}

proc eco_net_over {net} {
    set file [file join $::env(OBJECTS_DIR) eco_slew_net.txt]
    report_check_types -max_slew -violators -net $net > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp {VIOLATED} $text]
}

proc eco_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Splits the given load pins of a net off behind a new buffer
proc eco_split_loads {net_name loads} {
    global eco_split_count
    set x 0
    set y 0
    foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $loads]
    set name eco_slew_$eco_split_count
    incr eco_split_count
    insert_buffer -buffer_cell [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0] -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name $name -net_name ${name}_net
    puts "eco: slew on $net_name: $count pins split off behind $name ($::env(ECO_SLEW_BUFFER))"
}

# Upsizes drivers or splits nets; returns the number of cells changed or added
proc eco_repair_slew {} {
    global eco_split_count
    if {![info exists eco_split_count]} {
        set eco_split_count 0
    }
    set swapped 0
    set drivers [dict create]
    set over [dict create]
    foreach name [eco_slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend over [get_full_name $net] $pin
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
        }
    }
    dict for {inst_name net_name} $drivers {
        set inst [get_cells $inst_name]
        set cell [get_lib_cells -of_objects $inst]
        set cell_name [get_name $cell]
        set master [[[ord::get_db_block] findInst $inst_name] getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            if {[dict exists $over $net_name]} {
                eco_split_loads $net_name [dict get $over $net_name]
                incr swapped
            }
            continue
        }
        regexp {(_ASAP7_75t_[A-Z]+)$} $cell_name all vt
        set area [get_property $cell area]
        set candidates {}
        # Equivalence classes are kept for one library at a time
        sta::make_equiv_cells [$cell liberty_library]
        foreach equivalent [sta::find_equiv_cells $cell] {
            set name [get_name $equivalent]
            if {$name eq $cell_name || [eco_dont_use $name] || ![string match "*$vt" $name]} {
                continue
            }
            set equivalent_area [get_property $equivalent area]
            if {$equivalent_area > $area} {
                lappend candidates [list $equivalent_area $name]
            }
        }
        set done 0
        foreach candidate [lsort -real -index 0 $candidates] {
            set name [lindex $candidate 1]
            replace_cell $inst_name $name
            if {![eco_net_over [get_nets $net_name]]} {
                puts "eco: slew on $net_name: $inst_name $cell_name -> $name"
                incr swapped
                set done 1
                break
            }
        }
        if {!$done} {
            replace_cell $inst_name $cell_name
            if {[dict exists $over $net_name]} {
                eco_split_loads $net_name [dict get $over $net_name]
                incr swapped
            }
        }
    }
    return $swapped
}
