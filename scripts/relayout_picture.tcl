# ----------------------------------------------------------------------
# relayout_picture.tcl    Offset control of the laid-out top
# ----------------------------------------------------------------------
# openroad -no_init -exit scripts/relayout_picture.tcl, with DATABASE and
# PICTURE set, and QT_QPA_PLATFORM=offscreen on a machine without display
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells of offset control, and the bounding box of the stream queue copy
set control [list]
set queue   [list]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "u_offset_control*" $name]} {
        continue
    }
    lappend control $name
    if {[regexp {start_delay|current_|waiting_|quiet_count|arrival_offset|load_delay} $name]} {
        lappend queue $inst
    }
}
puts "offset control cells: [llength $control], stream queue copy: [llength $queue]"
if {[llength $queue] == 0} {
    error "no cell of the stream queue copy found"
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $control {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {10 * $dbu}]

# At most 1,600 pixels across, since the unit can span the strip
set resolution [expr {max(0.12, ($x1 - $x0 + 2 * $margin) / double($dbu) / 1600.0)}]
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

    # Highlight group 0 holds offset control, group 1 the queue copy in it
    foreach name $control {
        select -name $name -type Inst -highlight 0
    }
    foreach inst $queue {
        select -name [$inst getName] -type Inst -highlight 1
    }
    save_image -area $area -resolution $resolution $::env(PICTURE)
    exit
} false
