# ----------------------------------------------------------------------
# tdmr_floorplan.tcl      Partition row, then pins placed against it
# ----------------------------------------------------------------------
source $::env(SCRIPTS)/tdmr_macros.tcl
source $::env(SCRIPTS)/place_pins.tcl
