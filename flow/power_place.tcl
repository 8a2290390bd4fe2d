# ---------------------------------------------------------------------------
# power_place.tcl : workload power of the placed layout at TT
# ---------------------------------------------------------------------------
# Run in openroad on the placement's DEF, with the activity of the workload
# simulated on the placed netlist.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ---------------------------------------------------------------------------
# Views at TT
# ---------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef

foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_def $::env(POWER_DEF)
read_sdc constraints/pimc.sdc

# ---------------------------------------------------------------------------
# Parasitics from placement
# ---------------------------------------------------------------------------
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set out $::env(POWER_OUT)
sta::redirect_file_begin $out/power_place.rpt
report_power -digits 5
sta::redirect_file_end

# Fill, tap and decap cells have no Liberty model.
set table [open $out/instances_place.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set origins {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        if {![info exists origins($origin)]} { set origins($origin) 0 }
        incr origins($origin)
    }
}
close $table
foreach origin [lsort [array names origins]] {
    puts "power_place: pins with activity from $origin: $origins($origin)"
}
