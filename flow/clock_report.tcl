# ---------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one mode and corner
# ---------------------------------------------------------------------------

source flow/setup.tcl

set mode      $::env(CLOCK_MODE)
set corner    [lindex $corners 0]
set clock_dir $::env(CLOCK_DIR)

read_db $::env(LAYOUT_DIR)/pimc.odb
set ::clock_tree_built 1
read_sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]

# The timer stops a clock at a gate whose test enable is held at 1, so the
# shift session lifts the case analysis. Clock arrivals do not depend on it.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
read_spef $::env(LAYOUT_DIR)/pimc.spef

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# The net column lets the report hold a spare flip-flop that a metal-only
# change uses to the leaf that its patch table gives.
set table [open $clock_dir/clocks_${mode}_${corner}.tsv w]
puts $table "mode\tcorner\tclock\tpin\tearly_ps\tlate_ps\tslew_ps\tnet"
set count 0
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set net    [get_property $pin net]
    puts $table [join [list $mode $corner [join $clocks ,] [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
        [expr {$net eq "" ? "" : [get_full_name $net]}]] \t]
    incr count
}
close $table
puts "clock_report: $mode $corner, $count sinks"
report_clock_latency -digits 1
