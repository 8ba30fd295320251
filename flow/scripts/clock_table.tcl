# ----------------------------------------------------------------------
# clock_table.tcl         Offset control stages and their clocks
# ----------------------------------------------------------------------
suppress_message STA 1010
suppress_message STA 1111
suppress_message STA 1212

set corner $::env(TABLE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TABLE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TABLE_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------
proc registers {pattern {filter .}} {
    set found {}
    foreach cell [get_cells $pattern] {
        if {[regexp $filter [string map {\\ ""} [get_full_name $cell]]] &&
            [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc pins_named {cells names} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in $names} {
                lappend found $pin
            }
        }
    }
    return $found
}

# The copy of the offset minimum is configuration register 3
set groups [dict create]
dict set groups copy      [registers u_ring_master.u_registers.g_copy* {g_copy\[3\]}]
dict set groups new       [registers u_offset_control.g_pair*]
dict set groups quad      [registers u_offset_control.quad_min*]
dict set groups lowest    [registers u_offset_control.lowest*]
dict set groups limit     [concat [registers u_offset_control.base*] [registers u_offset_control.high_limit*] \
                               [registers u_offset_control.low_limit*]]
dict set groups load      [concat [registers u_offset_control.align_offset*] [registers u_offset_control.update_count*]]
dict set groups partition [registers u_offset_control.partition_offset*]

set output [open $::env(TABLE_OUTPUT) w]

# ----------------------------------------------------------------------
# Clock arrival of each group
# ----------------------------------------------------------------------
dict for {name cells} $groups {
    set late {}
    set early {}
    foreach pin [pins_named $cells CLK] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    puts $output [join [list clock $corner $name [llength $cells] \
        [format %.1f [tcl::mathfunc::min {*}$late]] [format %.1f [tcl::mathfunc::max {*}$late]] \
        [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$early]]] \t]
}

# ----------------------------------------------------------------------
# Worst path of each stage
# ----------------------------------------------------------------------
proc stage {label from to} {
    global corner output
    foreach side {max min} {
        set arguments [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $from]} {
            lappend arguments -from $from
        }
        if {[llength $to]} {
            lappend arguments -to $to
        }
        set ends [sta::find_timing_paths {*}$arguments]
        if {![llength $ends]} {
            error "clock_table: no path for $label"
        }
        set end [lindex $ends 0]
        puts $output [join [list stage $corner $label $side [format %.1f [sta::time_sta_ui [$end slack]]] \
            [get_full_name [$end pin]]] \t]
    }
}

set g $groups
set partition_pins [get_pins {u_trk*/align_offset* u_trk*/align_load}]
stage "copy to limit"           [pins_named [dict get $g copy] CLK]   [pins_named [dict get $g limit] D]
stage "lowest to limit"         [pins_named [dict get $g lowest] CLK] [pins_named [dict get $g limit] D]
stage "scan into limit"         {}                                    [pins_named [dict get $g limit] SI]
stage "quad to lowest"          [pins_named [dict get $g quad] CLK]   [pins_named [dict get $g lowest] D]
stage "limit to load"           [pins_named [dict get $g limit] CLK]  [pins_named [dict get $g load] D]
stage "new to load"             [pins_named [dict get $g new] CLK]    [pins_named [dict get $g load] D]
stage "scan into load"          {}                                    [pins_named [dict get $g load] SI]
stage "load to partition pins"  [pins_named [dict get $g load] CLK]   $partition_pins
stage "load to partition_offset" [pins_named [dict get $g load] CLK]  [pins_named [dict get $g partition] D]
stage "from copy"               [pins_named [dict get $g copy] CLK]   {}
stage "from lowest"             [pins_named [dict get $g lowest] CLK] {}
stage "from new"                [pins_named [dict get $g new] CLK]    {}
stage "from limit"              [pins_named [dict get $g limit] CLK]  {}
# ----------------------------------------------------------------------
# Clock pins that the clock plan moved
# ----------------------------------------------------------------------
if {[info exists ::env(TABLE_MOVES)] && $::env(TABLE_MOVES) ne ""} {
    set edits ""
    foreach file $::env(TABLE_MOVES) {
        set handle [open $file]
        append edits [read $handle]
        close $handle
    }
    set block [ord::get_db_block]
    set moved [dict create]
    foreach {match name} [regexp -all -inline {findInst \{([^\}]+)\}\] findITerm CLK} $edits] {
        dict set moved $name 1
    }
    foreach name [dict keys $moved] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "clock_table: no instance $name"
        }
        set pin [get_pins "$name/CLK"]
        puts $output [join [list move $corner [string map {\\ ""} $name] [string map {\\ ""} [[[$inst findITerm CLK] getNet] getName]] \
            [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]]] \t]
    }
}
close $output
puts "clock_table: $corner rows in $::env(TABLE_OUTPUT)"
