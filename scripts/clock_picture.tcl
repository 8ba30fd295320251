# ----------------------------------------------------------------------
# clock_picture.tcl       Offset control after the clock plan
# ----------------------------------------------------------------------
# openroad -no_init -exit scripts/clock_picture.tcl, with DATABASE, EDITS
# (the stage's clock/pass*.tcl) and PICTURE set, and QT_QPA_PLATFORM=
# offscreen on a machine without display
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set edits ""
foreach file $::env(EDITS) {
    set handle [open $file]
    append edits [read $handle]
    close $handle
}

# Moved clock pins and the nets they left or joined
set insts [dict create]
foreach {match name} [regexp -all -inline {findInst \{([^\}]+)\}} $edits] {
    dict set insts $name [$block findInst $name]
}
set nets [dict create]
foreach {match name} [regexp -all -inline {findNet \{([^\}]+)\}} $edits] {
    dict set nets $name 1
}
foreach {match name} [regexp -all -inline {odb::dbNet_create \$block (\S+)\]} $edits] {
    dict set nets $name 1
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name inst} $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {max(0, $y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false

    # Highlight group 0 holds the moved cells, group 1 the changed clock nets
    foreach name [dict keys $insts] {
        select -name $name -type Inst -highlight 0
    }
    foreach name [dict keys $nets] {
        select -name $name -type Net -highlight 1
    }
    save_image -area $area -resolution 0.12 $::env(PICTURE)
    exit
} false
