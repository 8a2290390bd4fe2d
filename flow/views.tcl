# ---------------------------------------------------------------------------
# views.tcl : abstract and timing views of one corner
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set views_dir $::env(VIEWS_DIR)
set corner    [lindex $corners 0]
if {[llength $corners] != 1} { error "views: one corner a session, not $corners" }

read_db $::env(FLOW_DIR)/final/pimc.odb
set ::clock_tree_built 1
read_sdc $views_dir/pimc_views.sdc
read_spef $::env(FLOW_DIR)/final/pimc.spef

report_corner_slack views

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -corner $corner -library_name pimc_$corner $views_dir/pimc_$corner.lib

# The abstract does not depend on the corner; the slow session writes it.
# It blocks every layer in use over the whole box, but the notch belongs to
# the neighbour, so each of those blockages is cut down to the L.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/pimc.lef

    set block [ord::get_db_block]
    set half  [expr {[[$block getDieArea] dx] / double([$block getDefUnits]) / 2.0}]
    set file  [open $views_dir/pimc.lef]
    set text  [read $file]
    close $file
    set cuts  [regsub -all {RECT\s+0 0 ([0-9.]+) \1 ;} $text \
        "RECT  0 0 \\1 $half ;\n     RECT  0 $half $half \\1 ;" text]
    if {!$cuts} { error "views: no blockage over the whole box in the abstract" }
    set file [open $views_dir/pimc.lef w]
    puts -nonewline $file $text
    close $file
    puts "views: $cuts blockages of the abstract cut to the L"
}
