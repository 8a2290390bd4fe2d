# ---------------------------------------------------------------------------
# patch_report.tcl : timing of the patched layout
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(PATCH_DIR)

read_db $stage_dir/pimc.odb
foreach corner $corners {
    read_spef -corner $corner $stage_dir/pimc.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
report_design_area
report_corner_slack patch
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# ---------------------------------------------------------------------------
# Paths through the change
# ---------------------------------------------------------------------------
# Setup at SS and hold at FF of the worst path through each new net
set table [open $stage_dir/patch_paths.tsv w]
puts $table "net\tsetup_ss_ps\thold_ff_ps\tsetup_endpoint\thold_endpoint"
set block [ord::get_db_block]
foreach net [lsort [lmap net [$block getNets] { $net getName }]] {
    if {![string match eco_* $net]} continue
    set row [list $net]
    set ends {}
    foreach {delay corner} {max ss min ff} {
        set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
            lappend row none
            lappend ends none
        } else {
            lappend row [format %.1f [get_property $path slack]]
            lappend ends [get_full_name [get_property $path endpoint]]
        }
    }
    puts $table [join [concat $row $ends] \t]
}
close $table
puts "patch: paths through the change in $stage_dir/patch_paths.tsv"
