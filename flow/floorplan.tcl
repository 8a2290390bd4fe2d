# ---------------------------------------------------------------------------
# floorplan.tcl : L outline, macros, pins, taps, grid and scan flops
# ---------------------------------------------------------------------------

source flow/setup.tcl

set stage_dir $::env(FLOW_DIR)/floorplan
file mkdir $stage_dir

read_verilog $::env(FLOW_DIR)/synth/pimc.v
link_design $design_top
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The die is the bounding box of the L. The notch, its northeast quarter,
# belongs to the neighbour block and gets no rows, cells, wires or pins.
source $::env(FLOW_DIR)/floorplan/outline.tcl

set side   $box_side
set half   [expr {$side / 2.0}]
set margin $core_margin

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $side $side] \
    -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: box %.2f um, notch corner (%.2f, %.2f)" $side $half $half]

# ---------------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------------
# Rows beside the notch, and the row under it, end one row height short of
# the notch edge, so no rail touches the notch.
set notch_gap  0.54
set row_end    [expr {round(($half - $notch_gap) * $dbu)}]
set notch_low  [expr {round($half * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_low || [$box xMax] <= $row_end} continue
    set site   [$row getSite]
    set origin [$row getOrigin]
    set count  [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
    set name   [$row getName]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $step
}

set notch_box [list $half $half $side $side]
create_blockage -region $notch_box

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $notch_box {expr {round($value * $dbu)}}]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Each macro is found by its master and the wrapper that holds it. Signal
# pins are on the left edge in R0 and on the right edge in MY.
proc find_macro {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

# The signal pins sit on the M4 track grid only when the macro's y is a
# multiple of the track pitch, so y moves to the nearest such value towards
# the middle of the die; the router finds no access to a pin off its track.
proc place_at {inst x y orient} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDefUnits]
    set pitch  0.048
    set middle [expr {[[[ord::get_db_block] getDieArea] dy] / 2.0 / $dbu}]
    set steps  [expr {$y / $pitch}]
    set y      [expr {($y < $middle ? ceil($steps - 1e-6) : floor($steps + 1e-6)) * $pitch}]
    puts [format "floorplan: %-44s %-16s %-2s at (%7.2f, %7.2f)" [string map {\\ {}} [$inst getName]] \
        [$master getName] $orient $x $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set half [expr {[[[ord::get_db_block] getDieArea] dx] / 2.0 / $dbu}]
    if {$x + [$master getWidth] / double($dbu) > $half && $y + [$master getHeight] / double($dbu) > $half} {
        error "floorplan: [$inst getName] reaches into the notch"
    }
}

set delay_0    [find_macro $block fakeram_256x64  u_delay.u_dl0.*]
set delay_1    [find_macro $block fakeram_256x64  u_delay.u_dl1.*]
set spectrum_0 [find_macro $block fakeram_256x128 {gen_branch\[0\].u_spectrum.*}]
set spectrum_1 [find_macro $block fakeram_256x128 {gen_branch\[1\].u_spectrum.*}]
set monitor_0  [find_macro $block fakeram_256x64  {gen_branch\[0\].u_monitor.*}]
set monitor_1  [find_macro $block fakeram_256x64  {gen_branch\[1\].u_monitor.*}]

set narrow_width [expr {[[$delay_0 getMaster] getWidth] / double($dbu)}]
set short_height [expr {[[$delay_0 getMaster] getHeight] / double($dbu)}]
set tall_height  [expr {[[$spectrum_0 getMaster] getHeight] / double($dbu)}]

# Delay line: DL1 and DL0 face each other across a channel that opens
# towards the basis generator at the notch corner.
set delay_top   [expr {$half - $delay_corner_gap}]
set delay_right [expr {$half - $delay_corner_gap}]
place_at $delay_0 [expr {$delay_right - $narrow_width}] [expr {$delay_top - $short_height}] R0
place_at $delay_1 [expr {$delay_right - 2 * $narrow_width - $delay_channel}] [expr {$delay_top - $short_height}] MY

# RX0: SP0 on the west edge of the northwest quadrant and CK0 on the north
# edge, facing each other across a channel that holds the spectrum and
# monitor logic.
set monitor_0_x [expr {$margin + $narrow_width + $branch_macro_gap}]
place_at $spectrum_0 $margin [expr {$side - $margin - $tall_height}] MY
place_at $monitor_0 $monitor_0_x [expr {$side - $margin - $short_height}] R0

# RX1: SP1 on the east edge of the southeast quadrant and CK1 on the south
# edge, in the same way.
set monitor_1_x [expr {$side - $margin - 2 * $narrow_width - $branch_macro_gap}]
place_at $spectrum_1 [expr {$side - $margin - $narrow_width}] $margin R0
place_at $monitor_1 $monitor_1_x $margin MY

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Ports are found by name and spread evenly along a stretch of one edge, in
# the order of their bits. Each pin sits on an M4 or M5 track (both 0.048 um
# apart from 0.012 um), and pins on the die's edges lie wholly inside it;
# the router leaves off-track or overhanging pins with violations.
proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return [lsort -dictionary $names]
}

proc place_edge_pins {names layer edge position stretches} {
    set track_offset 0.012
    set track_pitch  0.048
    set count [llength $names]
    if {!$count} { error "floorplan: no ports for the $edge edge" }
    set length 0.0
    foreach {from to} $stretches { set length [expr {$length + $to - $from}] }
    set step [expr {$length / $count}]
    set placed 0
    foreach {from to} $stretches {
        for {set along [expr {$from + $step / 2.0}]} {$along < $to && $placed < $count} {set along [expr {$along + $step}]} {
            set name  [lindex $names $placed]
            set track [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
            if {$edge in {west east notch_vertical}} {
                set location [list $position $track]
            } else {
                set location [list $track $position]
            }
            if {[string match notch_* $edge]} {
                place_pin -pin_name $name -layer $layer -location $location
            } else {
                place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            }
            incr placed
        }
    }
    if {$placed != $count} { error "floorplan: $placed of $count pins fit on the $edge edge" }
    puts [format "floorplan: %3d pins on the %s edge, %s, %.3f um apart, over %s" $count $edge $layer $step $stretches]
}

proc spread {count} {
    global pin_pitch
    return [expr {$count * $pin_pitch}]
}

# Receive: west edge of the southwest quadrant.
set receive [ports_matching $block {s_rx_*}]
set middle  [expr {$half / 2.0}]
place_edge_pins $receive M4 west 0 [list [expr {$middle - [spread [llength $receive]] / 2}] \
    [expr {$middle + [spread [llength $receive]] / 2}]]

# FFT return and residual: south edge of the southwest quadrant.
set fft      [ports_matching $block {s_fft_*}]
set residual [ports_matching $block {m_res_*}]
set start    [expr {$half * 0.2}]
place_edge_pins $fft M5 south 0 [list $start [expr {$start + [spread [llength $fft]]}]]
set start    [expr {$start + [spread [llength $fft]] + 2}]
place_edge_pins $residual M5 south 0 [list $start [expr {$start + [spread [llength $residual]]}]]

# Transmit: the notch edges next to the corner, TX0 on the vertical edge and
# TX1 on the horizontal one, handshake nearest the corner.
set transmit_0 [ports_matching $block {s_tx_tvalid s_tx_tready}]
set transmit_1 {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend transmit_0 "s_tx_tdata\[$bit\]"
    lappend transmit_1 "s_tx_tdata\[[expr {$bit + 32}]\]"
}
set start [expr {$half + $notch_pin_offset}]
place_edge_pins $transmit_0 M4 notch_vertical [expr {$half - 0.2}] [list $start [expr {$start + [spread [llength $transmit_0]]}]]
place_edge_pins $transmit_1 M5 notch_horizontal [expr {$half - 0.2}] [list $start [expr {$start + [spread [llength $transmit_1]]}]]

# North edge of the northwest quadrant, on both sides of CK0: register port,
# then clocks and resets, then scan.
set north_stretches [list [expr {$margin + $narrow_width + 2}] [expr {$monitor_0_x - 2}] \
                          [expr {$monitor_0_x + $narrow_width + 2}] [expr {$half - $notch_pin_offset}]]
set north      [concat [ports_matching $block {reg_req reg_we reg_addr* reg_wdata*}] \
                       [ports_matching $block {reg_clk reg_rst_n clk rst_n}] \
                       [ports_matching $block {reg_ack reg_rdata*}] \
                       [ports_matching $block {scan_*}]]
place_edge_pins $north M5 north $side $north_stretches

set unplaced [llength [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? 1 : [continue]}}]]
if {$unplaced} { error "floorplan: $unplaced ports have no place" }

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# ---------------------------------------------------------------------------
# Power grid and scan flops
# ---------------------------------------------------------------------------
source flow/pdn.tcl
source flow/scan.tcl
scan_swap_flops

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_design_area
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $stage_dir/pimc.v
