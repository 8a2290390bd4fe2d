# ---------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist, SPEF and timing
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(FLOW_DIR)/final
file mkdir $stage_dir

# The SPEF comes from the open extractor, run on the recovery stage's DEF,
# whose wires this stage keeps. It is read before the constraints, whose
# port budgets follow the tree's mean arrival.
read_db $::env(FLOW_DIR)/recover/pimc.odb
foreach corner $corners {
    read_spef -corner $corner $stage_dir/pimc.spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
check_placement -verbose
layout_routing_check $stage_dir/drc.rpt

write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $stage_dir/pimc.v
write_sdc     $stage_dir/pimc.sdc

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
report_design_area
report_corner_slack final
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
layout_failing_paths $stage_dir/failing.tsv
