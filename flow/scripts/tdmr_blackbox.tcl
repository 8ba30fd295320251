# ----------------------------------------------------------------------
# tdmr_blackbox.tcl       Partition instances without parameters
# ----------------------------------------------------------------------
# slang writes the partition's default FIR_TAPS onto every black-box
# instance. The hardened block has no parameters, and OpenROAD's netlist
# reader takes none on a macro instance.
setparam -unset FIR_TAPS t:trk
