# ---------------------------------------------------------------------------
# leakage.tcl : leakage of every cell of the final layout
# ---------------------------------------------------------------------------

source flow/setup.tcl

set database   $::env(LAYOUT_DIR)/pimc.odb
set parasitics $::env(LAYOUT_DIR)/pimc.spef

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner $corners {
    read_spef -corner $corner $parasitics
}

# ---------------------------------------------------------------------------
# Libraries of each corner
# ---------------------------------------------------------------------------
# The cell libraries carry the corner in their file names. The SRAMs have a
# typical view only, which serves every corner.
set table [open $::env(LEAKAGE_TABLE) w]
puts $table "# read\tdatabase\t$database"
puts $table "# read\tparasitics\t$parasitics"
foreach corner $corners {
    set tag [string toupper $corner]
    set files {}
    foreach lib [get_libs *] {
        set file [get_property $lib filename]
        if {[string match *_${tag}_* [file tail $file]] || [string match fakeram* [file tail $file]]} {
            lappend files $file
        }
    }
    foreach file [lsort -unique $files] {
        puts $table "# library\t$corner\t$file"
    }
}

# ---------------------------------------------------------------------------
# Leakage of each instance
# ---------------------------------------------------------------------------
# One corner at a time, since the power of a corner is cached until another
# corner is asked for. Fill, tap and decap cells have no Liberty model.
set cells {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} { lappend cells $inst }
}

foreach corner $corners {
    set scene [sta::find_scene $corner]
    set leakage($corner) [lmap inst $cells {lindex [sta::instance_power $inst $scene] 2}]
}

puts $table [join [concat instance cell [lmap corner $corners {string cat leakage_w_ $corner}]] \t]
for {set index 0} {$index < [llength $cells]} {incr index} {
    set inst [lindex $cells $index]
    set row [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
    foreach corner $corners { lappend row [lindex $leakage($corner) $index] }
    puts $table [join $row \t]
}
close $table
puts "leakage: [llength $cells] instances at corners $corners"
