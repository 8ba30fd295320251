# ----------------------------------------------------------------------
# tdmr_macros.tcl         Partition row placement
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Channel and origins on the 1.728 um grid; the strip below is 25.92 um
set channel  10.368
set origin_x 3.456
set origin_y 25.920

set tracks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trk"} {
        if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
            error "tdmr_macros: [$inst getName] carries no track number"
        }
        lappend tracks [list $index [$inst getName]]
    }
}
if {[llength $tracks] != 8} {
    error "tdmr_macros: expected 8 trk instances, found [llength $tracks]"
}

set width [expr {[[[$block findInst [lindex $tracks 0 1]] getMaster] getWidth] / double($dbu)}]
set pitch [expr {$width + $channel}]

# Track 0 at the west end, every copy as drawn
foreach entry [lsort -integer -index 0 $tracks] {
    lassign $entry index name
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [expr {$origin_x + $index * $pitch}] $origin_y]
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "tdmr_macros: 8 partitions, width %.3f um, pitch %.3f um" $width $pitch]
