# ----------------------------------------------------------------------
# route_picture.tcl       Picture of a routed database
# ----------------------------------------------------------------------
# openroad -no_init -exit scripts/route_picture.tcl, with DATABASE,
# PICTURE and RESOLUTION (um a pixel) set, and QT_QPA_PLATFORM=offscreen
# on a machine without display
read_db $::env(DATABASE)

gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
    exit
} false
