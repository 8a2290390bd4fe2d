# ---------------------------------------------------------------------------
# extract.tcl : routed parasitics from the open extractor
# ---------------------------------------------------------------------------
# Run in openroad on a stage's DEF. The layout tool's own extraction read up
# to 10 ps better than the sign-off's on port paths, so the stages that
# spend slack to the last picosecond time with this one instead: the kit's
# rules, and the kit's via resistances set on the cut layers, where the
# extractor reads them.

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# Ohms per cut, as in the platform's setRC.tcl
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
