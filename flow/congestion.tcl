# ---------------------------------------------------------------------------
# congestion.tcl : estimated routing congestion map of a DEF
# ---------------------------------------------------------------------------
# Run in openroad without its window. Its global-route heat map stays empty
# in that mode, so the map is the wire-density estimate (RUDY) of the
# placement; the overflow itself is judged in the layout tool's global route.

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

set block      [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDefUnits]) / 1200.0}]

# The supply wires would hide the map.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $resolution -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $::env(PICTURE_OUT)/congestion.png
