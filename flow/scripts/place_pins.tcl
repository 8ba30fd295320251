# ----------------------------------------------------------------------
# place_pins.tcl          Pin placement from the pin-order file
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Vertical M5 reaches the south and north edges, horizontal M4 the others
set edge_layer   {south M5 north M5 west M4 east M4}
set pin_width    0.024
set pin_length   0.288

proc expand_pins {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $word -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}

# Nearest track of the layer across the edge, in um
proc on_track {layer_name coordinate} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set dbu   [$block getDefUnits]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set index  [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# ----------------------------------------------------------------------
# Read the pin order
# ----------------------------------------------------------------------
set order_file [open $::env(PIN_ORDER_FILE)]
set placed [dict create]

while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words edge anchor start pitch
    set names [expand_pins [lrange $words 4 end]]
    if {![dict exists $edge_layer $edge]} {
        error "place_pins: unknown edge $edge in: $line"
    }
    set layer [dict get $edge_layer $edge]
    set along_x [expr {$edge in {south north}}]

    if {$anchor eq "origin"} {
        set base [expr {$along_x ? $die_x0 : $die_y0}]
    } elseif {$anchor eq "centre"} {
        set base [expr {$along_x ? ($die_x0 + $die_x1) / 2 : ($die_y0 + $die_y1) / 2}]
    } else {
        set inst [$block findInst $anchor]
        if {$inst eq "NULL"} {
            error "place_pins: no instance $anchor for: $line"
        }
        set box  [$inst getBBox]
        set base [expr {($along_x ? [$box xMin] : [$box yMin]) / double($dbu)}]
    }

    set position [expr {$base + $start}]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "place_pins: $name is not a port of [$block getName]"
        }
        if {[dict exists $placed $name]} {
            error "place_pins: $name is listed twice"
        }
        set snapped [on_track $layer $position]
        switch $edge {
            south { set location [list $snapped $die_y0]; set size [list $pin_width $pin_length] }
            north { set location [list $snapped $die_y1]; set size [list $pin_width $pin_length] }
            west  { set location [list $die_x0 $snapped]; set size [list $pin_length $pin_width] }
            east  { set location [list $die_x1 $snapped]; set size [list $pin_length $pin_width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        dict set placed $name $edge
        set position [expr {$position + $pitch}]
    }
}
close $order_file

# ----------------------------------------------------------------------
# Every port must be in the file
# ----------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "place_pins: ports missing from $::env(PIN_ORDER_FILE): $missing"
}
puts "place_pins: [dict size $placed] pins placed from $::env(PIN_ORDER_FILE)"
