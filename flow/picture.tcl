# ---------------------------------------------------------------------------
# picture.tcl : pictures of a stage from its DEF
# ---------------------------------------------------------------------------
# Run in openroad without its window; the layout tool draws no picture, so
# its database reaches this session as DEF.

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
set die_width  [[$block getDieArea] dx]
set pixels     [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 1200}]
set resolution [expr {$die_width / double([$block getDefUnits]) / double($pixels)}]

# Power grid over the placement
save_image -resolution $resolution $::env(PICTURE_OUT)/grid.png

# Placement alone: the session drops the supply wires, which hide the cells.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $resolution $::env(PICTURE_OUT)/placement.png
