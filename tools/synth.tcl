# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script, RTL to ASAP7 RVT and LVT cells
# ---------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the variables of tools/tools.mk.

set out      $env(SYNTH_OUT)
set top      $env(SYNTH_TOP)
set lib_dir  $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macros come last.
foreach flavour {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Flops are DFFHQN of RVT only, which the layout swaps for SDFH. DFFHQx4 has
# no scan twin, and the smallest drives crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
              DFFHQN*_ASAP7_75t_L}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$env(SYNTH_FILES)

# Registers keep their names and polarity, and none is merged or dropped,
# so the signoff RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

# SYNTH_UNITS asks for a second build that keeps every module, only to count
# the cells of each unit; the flat netlist of the main build has no module
# names on its gates.
if {[info exists env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The balanced goal aims every path at what the worst one reaches (FLOW-042),
# which left the lanes and the basis generator 100 ps short after layout.
# The speed goal at high effort builds for the least period instead.
if {[info exists env(SYNTH_UNITS)]} {
    synthesize
    stat > $out/units.rpt
} else {
    synthesize -goal speed -effort high -stages $out/stages
    write_netlist $out/$top.v
    report_results > $out/results.rpt
    report_estimate > $out/estimate.rpt
    write_cell_counts -netlist $out/$top.v -top $top -macro_lib $lib_dir/fakeram_256x64.lib \
        -macro_lib $lib_dir/fakeram_256x128.lib $out/cells.rpt
}
