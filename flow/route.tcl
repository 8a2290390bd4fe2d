# ---------------------------------------------------------------------------
# route.tcl : global and detailed routing, routed repair and fill
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(FLOW_DIR)/route
file mkdir $stage_dir

read_db $::env(FLOW_DIR)/cts/pimc.odb
set ::clock_tree_built 1
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The route must end without overflow; global_route stops the run otherwise.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/route.guide

estimate_parasitics -global_routing
puts "route: global route, before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, with the routes of the touched nets redone.
# SLVT stays barred: with it free, this repair moved some 7,000 cells to
# SLVT, over half of the block's hot leakage, for a miss that RVT and LVT
# close too.

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

estimate_parasitics -global_routing
puts "route: global route, after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db  $stage_dir/global.odb
write_def $stage_dir/global.def

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The technology LEF has no antenna rules, so check_antennas is the whole
# antenna step.
detailed_route -output_drc $stage_dir/drc_detailed.rpt -top_routing_layer M7 -verbose 1
check_antennas

write_db  $stage_dir/detailed.odb
write_def $stage_dir/detailed.def

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------
layout_routed_repair $setup_margin $hold_margin $platform/rcx_patterns.rules M7

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
layout_routing_check $stage_dir/drc.rpt
check_antennas

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $stage_dir/pimc.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/pimc.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/pimc.spef
}
report_design_area
report_corner_slack route
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
layout_failing_paths $stage_dir/failing.tsv
