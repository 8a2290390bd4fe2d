# ---------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract and netlists of the final layout
# ---------------------------------------------------------------------------

source flow/setup.tcl

set views_dir $::env(VIEWS_DIR)

read_db $::env(LAYOUT_DIR)/pimc.odb

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The tool blocks every layer in use over the whole box. The notch belongs
# to the neighbour, so the blockages of the signal layers and below are cut
# down to the L. Above the signal layers only the supply straps are blocked,
# and the M9 straps are the supply pins, so the chip can route between them.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set half_x [expr {$width / 2.0}]
set half_y [expr {$height / 2.0}]

set top_signal 0
foreach layer [split "$signal_layers-$clock_layers" -] {
    set top_signal [expr {max($top_signal, [[$tech findLayer $layer] getRoutingLevel])}]
}

proc lef_rect {box dbu} {
    format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc covered {box boxes} {
    foreach other $boxes {
        if {[$other xMin] <= [$box xMin] && [$box xMax] <= [$other xMax]
            && [$other yMin] <= [$box yMin] && [$box yMax] <= [$other yMax]} { return 1 }
    }
    return 0
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict lappend pin_boxes [[$box getTechLayer] getName] $box }
    }
}

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $pin_boxes $layer] && [covered $box [dict get $pin_boxes $layer]]} continue
            dict lappend straps $layer [lef_rect $box $dbu]
        }
    }
}

write_abstract_lef -bloat_occupied_layers $views_dir/work/pimc_whole_box.lef
set file [open $views_dir/work/pimc_whole_box.lef]
set text [read $file]
close $file

if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} { error "views: no OBS section in the abstract" }
set obstructions {}
set layer ""
foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} { error "views: abstract line '$line'" }
    if {$x0 != 0 || $y0 != 0 || $x1 != $width || $y1 != $height} { error "views: $layer blockage '$line' is not the box" }
    lappend obstructions $layer
}

set obs "  OBS"
set kept {}
foreach layer $obstructions {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_signal} {
        set rects [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
        if {[llength $rects]} { append obs "\n    LAYER $layer ;\n[join $rects \n]" }
        puts "views: $layer blocked by [llength $rects] straps"
    } else {
        append obs [format "\n    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n     RECT  0 %.3f %.3f %.3f ;" \
            $layer $width $half_y $half_y $half_x $height]
        lappend kept $layer
    }
}
puts "views: blockages cut to the L on [join $kept {, }]"
append obs "\n  END"
set text [string replace $text [expr {[lindex $body 0] - 6}] [expr {[lindex $body 1] + 6}] $obs]

set file [open $views_dir/pimc.lef w]
puts -nonewline $file $text
close $file

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Cells with supply pins only (fill, taps, decap) have no function and no
# timing, and are left out of the simulation netlist.
set kinds {}
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $kinds $name]} {
        set function 0
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set function 1 }
        }
        dict set kinds $name $function
    }
    if {![dict get $kinds $name]} { dict incr physical $name }
}
dict for {name count} $physical { puts [format "views: %7d %s left out of the simulation netlist" $count $name] }

write_verilog -include_pwr_gnd $views_dir/pimc.v
write_verilog -remove_cells [dict keys $physical] $views_dir/pimc_sim.v
