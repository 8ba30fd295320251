# ----------------------------------------------------------------------
# trk_macros.tcl          Sample buffer SRAM placement
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Room between the two pin edges for the buffer control and pin access
set pin_gap 20.736

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend names [$inst getName]
    }
}
if {[llength $names] != 2} {
    error "trk_macros: expected 2 fakeregfile_128x64 instances, found [llength $names]"
}
lassign [lsort -dictionary $names] west_name east_name

set master [[$block findInst $west_name] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set top_y    [expr {[$core yMax] / double($dbu)}]

# Flush with the north edge; the origin stays on the M4 grid so that the
# macro's pins, all on its left edge, land on tracks
set m4_pitch 0.048
set y [expr {floor(($top_y - $height) / $m4_pitch + 1e-6) * $m4_pitch}]

# West copy mirrored so that both pin edges face the centre line
place_macro -macro_name $west_name -orientation MY -exact \
    -location [list [expr {$centre_x - $pin_gap / 2 - $width}] $y]
place_macro -macro_name $east_name -orientation R0 -exact \
    -location [list [expr {$centre_x + $pin_gap / 2}] $y]

foreach name [list $west_name $east_name] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "trk_macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
