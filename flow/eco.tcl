# ---------------------------------------------------------------------------
# eco.tcl : scripted timing ECO round on the routed design
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(FLOW_DIR)/eco
file mkdir $stage_dir

read_db $::env(FLOW_DIR)/route/pimc.odb
set ::clock_tree_built 1
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The sign-off's own SPEF of each corner is used where a sign-off run left
# one (ECO_PARASITICS names its folder and ECO_CORNERS pairs our corners with
# its files); otherwise the routed design is extracted here.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach {corner file} $::env(ECO_CORNERS) {
        read_spef -corner $corner $::env(ECO_PARASITICS)/$file
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/route.spef
    foreach corner $corners {
        read_spef -corner $corner $stage_dir/route.spef
    }
}

puts "eco: before the round"
report_corner_slack eco
report_tns -digits 1

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved are routed anew.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $locked] cells held, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $stage_dir/drc_detailed.rpt -top_routing_layer M7 -verbose 1

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose
layout_routing_check $stage_dir/drc.rpt
check_antennas

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $stage_dir/pimc.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/pimc.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/pimc.spef
}
puts "eco: after the round"
report_corner_slack eco
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
