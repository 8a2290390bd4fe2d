# ---------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair, legalization
# ---------------------------------------------------------------------------

source flow/setup.tcl

set stage_dir $::env(FLOW_DIR)/place
file mkdir $stage_dir

read_db $::env(FLOW_DIR)/floorplan/pimc.odb
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers

# Settings of the repair, kept in the database for the later stages
layout_repair_settings

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------
# The chains follow this first placement, so the scan wires stay short.
global_placement -density $place_density -random_seed $place_seed

source flow/scan.tcl
scan_stitch_chains $scan_chains_core $scan_chain_register 10.0

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The clusters go in after the chains are stitched, so no spare joins one.
# They are placed FIRM, and every spare but the flip-flops is dont_touch, so
# no later placement, repair or recovery moves or changes them. The flops
# stay free of dont_touch because the tree builder stops on a dont_touch
# flop; nothing else reaches them, since their pins hold no timed path.
source flow/spares.tcl
spare_insert $stage_dir/spares.tsv

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# repair_design gives scan_en and every other wide net its buffer tree.
estimate_parasitics -placement
repair_design

# Setup repair in RVT and LVT first, then with SLVT for what still misses.
# The repair spreads SLVT over paths that met as well, so it is taken back
# where the slack allows and the last misses are repaired in RVT and LVT.
repair_timing -setup
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup

source flow/vt.tcl
vt_recover $vt_recover_margins
set_dont_use $slvt_cells
repair_timing -setup

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every endpoint has a constraint; the asynchronous resets alone have no
# input delay, as their set_max_delay bounds them.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
foreach path [find_timing_paths -from [get_ports {rst_n reg_rst_n}] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    puts "place: bounded by set_max_delay: [get_full_name [$path pin]]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
layout_failing_paths $stage_dir/failing.tsv

set enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $enable_loads pins directly"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $stage_dir/pimc.v
