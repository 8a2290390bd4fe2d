# ---------------------------------------------------------------------------
# cell_slack.tcl : worst setup and hold slack through every cell, one mode
# ---------------------------------------------------------------------------
# One session for each mode and corner (SLACK_MODE, VIEW_CORNER), since a
# session with several corners mixes them. The layout and its parasitics
# are SLACK_DB and SLACK_SPEF; the table goes to SLACK_TABLE.
#
# A cell's slack is the least slack at any of its pins: every path through
# the cell passes one of them. A cell that no timed path passes has no
# slack in that mode, and its field reads "none".

source flow/setup.tcl

if {[llength $corners] != 1} {
    error "cell_slack: set VIEW_CORNER to one corner, not '$corners'"
}
set corner [lindex $corners 0]
set mode   $::env(SLACK_MODE)
switch $mode {
    func    { set sdc $sdc_func }
    shift   { set sdc $sdc_shift }
    default { error "cell_slack: no mode '$mode'" }
}

read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

puts "cell_slack: $mode at $corner, worst setup [format %.1f [worst_slack -max]] ps,\
    worst hold [format %.1f [worst_slack -min]] ps"

set table [open $::env(SLACK_TABLE) w]
puts $table "# read\tdatabase\t$::env(SLACK_DB)"
puts $table "# read\tparasitics\t$::env(SLACK_SPEF)"
puts $table "# read\tconstraints\t$sdc"
puts $table "# mode\t$mode"
puts $table "# corner\t$corner"
puts $table [join {instance cell setup_ps hold_ps} \t]

set count 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set setup 1e30
    set hold  1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $setup} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold} { set hold $slack }
    }
    set row [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
    foreach slack [list $setup $hold] {
        lappend row [expr {$slack >= 1e29 ? "none" : [format %.2f $slack]}]
    }
    puts $table [join $row \t]
    incr count
}
close $table
puts "cell_slack: $count instances, $mode at $corner"
