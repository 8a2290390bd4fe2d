# ---------------------------------------------------------------------------
# views.tcl : timing model of one corner
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set views_dir $::env(VIEWS_DIR)
set corner    [lindex $corners 0]
if {[llength $corners] != 1} { error "views: one corner a session, not $corners" }

read_db $::env(LAYOUT_DIR)/pimc.odb
read_sdc $views_dir/work/pimc_model.sdc
read_spef $views_dir/pimc.spef

report_corner_slack views

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
write_timing_model -corner $corner -library_name pimc_$corner $views_dir/pimc_$corner.lib
