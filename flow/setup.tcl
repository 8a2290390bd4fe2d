# ---------------------------------------------------------------------------
# setup.tcl : libraries, corners and parasitics of the ASAP7 kit
# ---------------------------------------------------------------------------

source flow/settings.tcl
source $::env(LAYOUT_HOOKS)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef

# ---------------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------------
# SS (0.63 V, 100 C) for setup, FF (0.77 V, 25 C) for hold. The SRAMs have a
# typical view only, which serves both corners under the SDC's derate.
# A session that writes the views of one corner loads that corner alone.
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {ss ff}}]
define_corners {*}$corners

foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavour {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# ---------------------------------------------------------------------------
# Cells kept out of the flow
# ---------------------------------------------------------------------------
# The smallest drives crowd the pins, the negative-edge and asynchronous
# flops and latches have no place here, DFFHQx4 has no scan twin, and every
# flip-flop and clock gate stays RVT.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
                  DFFHQN*_ASAP7_75t_L SDFH*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL}

# SLVT is freed only for timing repair at placement and at the clock tree.
set slvt_cells {*_ASAP7_75t_SL}

set_dont_use [concat $barred_cells $slvt_cells]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
