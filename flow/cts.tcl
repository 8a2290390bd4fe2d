# ---------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clocks, setup and hold repair
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(FLOW_DIR)/cts
file mkdir $stage_dir

read_db $::env(FLOW_DIR)/place/pimc.odb
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is M1-like; the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder puts the macros on a tree of their own, clocked well ahead
# of the flops around them. Their clock pins leave the net for the build and
# join the nearest register leaf of the same clock after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Most registers sit behind a gate, which adds its own stage and a leaf
# below it. BUFx16f and BUFx24 let the tree reach the gates in fewer levels,
# which keeps the mean insertion delay within 10 ps of release 2.0's.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                   BUFx24_ASAP7_75t_R}

layout_clock_tree BUFx12_ASAP7_75t_R $clock_buffers $cts_max_skew $cts_max_sink_slew

# The nets of the tree below a clock net, down to its register leaves, with
# the distance of each leaf's driver from a point.
proc clock_leaves {net x y} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master] && [$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^SDFH} $master]} {
                incr sinks
            }
        }
        if {!$sinks} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        lappend leaves [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
    }
    return [lsort -integer -index 0 $leaves]
}

# The SRAM clock pin (25 fF) at the end of a long wire slowed the edges of
# every register on its leaf to 89 ps at SS, so each SRAM gets a buffer of
# its own beside the leaf's driver. The buffer hangs on the net above that
# driver, so it takes the driver's place in the SRAM's clock path and the
# SRAM stays level with the registers of the leaf. With most registers
# behind gates the nearest free leaf can lie 50 um from an SRAM, where a
# BUFx8 gave the clock pin 70 ps of slew at SS, so the buffer is a BUFx16f.
set sram_clock_buffer BUFx16f_ASAP7_75t_R
set sram_index 0

foreach {inst net} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set leaves [clock_leaves $net $x $y]
    if {![llength $leaves]} { error "cts: no register leaf below [$net getName] for [$inst getName]" }
    lassign [lindex $leaves 0] distance leaf

    set driver {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$sram_index]
    set branch [odb::dbNet_create $block clknet_sram_$sram_index]
    $branch setSigType CLOCK
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    incr sram_index

    puts [format "cts: %-40s on %-32s %6.1f um from its driver" [string map {\\ {}} [$inst getName]] \
        [$leaf getName] [expr {$distance / double([$block getDefUnits])}]]
}
global_connect

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup at SS first in RVT and LVT, then with SLVT for what still misses and
# SLVT taken back where slack allows, as at placement. Hold is repaired at
# both corners with a margin, which also covers the SRAM input pins.
repair_design

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $slvt_cells
set_dont_use $barred_cells
repair_timing -setup -setup_margin $setup_margin

source flow/vt.tcl
vt_recover $vt_recover_margins
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_corner_slack cts
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
layout_failing_paths $stage_dir/failing.tsv

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $stage_dir/pimc.v
