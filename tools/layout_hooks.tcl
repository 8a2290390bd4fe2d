# ---------------------------------------------------------------------------
# layout_hooks.tcl : laypnr commands behind steps of the layout scripts
# ---------------------------------------------------------------------------
# The layout scripts keep to OpenROAD's commands; where laypnr has a command
# or an option of its own for a step, the step is a procedure here, sourced
# through LAYOUT_HOOKS.

# ---------------------------------------------------------------------------
# Repair settings
# ---------------------------------------------------------------------------
# Setup repair goes on with the ends that are within reach while a few miss
# the clock by far.
proc layout_repair_settings {} {
    set_opt_config -close_reachable 1
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Without -max_skew the tree builder spends skew on timing. Buffers only, so
# that a macro clock pin can join any leaf net of its clock.
proc layout_clock_tree {root buffers max_skew max_sink_slew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -no_inverters \
        -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------
proc layout_routed_repair {setup_margin hold_margin rules top_layer} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -top_routing_layer $top_layer]
}

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
proc layout_routing_check {report} {
    detailed_route -check_only -output_drc $report
    check_wiring
}

proc layout_failing_paths {file} {
    report_failing_paths -format tsv -file $file
}
