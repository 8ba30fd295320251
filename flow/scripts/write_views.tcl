# ----------------------------------------------------------------------
# write_views.tcl         Partition abstract and one Liberty corner
# ----------------------------------------------------------------------
# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top. VIEW_SDC leaves
# the driving cells out, since write_timing_model counts them into arcs.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set database $::env(DATABASE)

foreach lib [set ::env([string toupper $corner]_LIB_FILES)] {
    read_liberty $lib
}
read_db $database

set ::clock_tree_built [expr {[info exists ::env(VIEW_TREE_BUILT)] ? $::env(VIEW_TREE_BUILT) : 1}]
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "write_views: $corner view of $design from $database"
