# ---------------------------------------------------------------------------
# patch.tcl : metal-only change from spare cells
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(PATCH_DIR)
file mkdir $stage_dir

read_db $::env(PATCH_BASE)
set ::clock_tree_built 1
read_sdc $sdc_func

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The change keeps to the lower signal layers where the router can.
set patch_layers M2-M4

# ---------------------------------------------------------------------------
# Patch tables
# ---------------------------------------------------------------------------
# Each row puts one pin of a cell on a net. A spare cell that a table names
# must be unused when that table starts: every input on its row's tie net,
# every output open. Other cells may only have input pins moved onto nets
# that a used spare drives.
proc patch_fail {message} {
    puts "patch: $message"
    exit 1
}

proc spare_cell {name} {
    return [regexp {^spare_c[0-9]+_[a-z0-9]+_[0-9]+$} $name]
}

proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_tielo_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set used_spares {}
set moved_pins  {}
set touched     [dict create]
set lost        [dict create]
set new_nets    {}

global_route -start_incremental

foreach table $::env(PATCH_TABLES) {
    set rows {}
    set handle [open $table]
    gets $handle
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split $line \t] name cell pin net_name part
        lappend rows [list [string trimleft $name \\] $cell $pin $net_name]
    }
    close $handle

    # Checks before any edit
    set spares [dict create]
    set driven [dict create]
    foreach row $rows {
        lassign $row name cell pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { patch_fail "$table: no cell $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { patch_fail "$table: $name has no pin $pin" }
        if {[spare_cell $name]} {
            dict set spares $name $inst
            if {[$iterm isOutputSignal]} { dict set driven $net_name $name }
        } elseif {[$iterm isOutputSignal]} {
            patch_fail "$table: $name is not a spare cell, and its output $pin cannot be rewired"
        }
        if {[[$inst getMaster] getName] ne $cell} { patch_fail "$table: $name is [[$inst getMaster] getName], not $cell" }
    }
    dict for {name inst} $spares {
        if {[lsearch $used_spares $name] >= 0 || ![spare_unused $inst]} {
            patch_fail "$table: spare $name is already used"
        }
    }
    foreach row $rows {
        lassign $row name cell pin net_name
        if {![spare_cell $name] && ![dict exists $driven $net_name]} {
            patch_fail "$table: $name/$pin moves to $net_name, which no spare of the table drives"
        }
    }

    # Spares off their ties
    dict for {name inst} $spares {
        if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
            dict set lost [$net getName] 1
            $iterm disconnect
        }
        lappend used_spares $name
    }

    # Pins onto their nets
    foreach row $rows {
        lassign $row name cell pin net_name
        set inst  [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
            dict set lost [$old getName] 1
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend new_nets $net_name
        } elseif {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
        $iterm connect $net
        dict set touched $net_name 1
        if {![spare_cell $name]} { lappend moved_pins "$name/$pin" }
    }

    # No input of a used spare may be left open
    dict for {name inst} $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
            if {[$iterm getNet] eq "NULL"} {
                patch_fail "$table: input [[$iterm getMTerm] getName] of $name is left on no net"
            }
        }
    }
}

if {[info exists ::env(PATCH_CHECK_ONLY)] && $::env(PATCH_CHECK_ONLY)} {
    puts "patch: [llength $used_spares] spares used, [llength $moved_pins] other pins moved; tables checked, nothing routed"
    exit 0
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# A net that lost a pin is routed anew, since its old wire still reaches that
# pin. A net that only gained pins keeps its wire and gets a branch. New and
# rerouted nets keep to M2-M4. Every other net is held while the router
# works, because the router otherwise moves neighbours to make way.
set rerouted {}
dict for {name flag} $lost {
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
    dict set touched $name 1
}
set_net_routing -layers $patch_layers [concat $new_nets $rerouted]

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
puts "patch: [llength $used_spares] spares used, [llength $moved_pins] other pins moved"
puts "patch: [llength $new_nets] new nets, [llength $rerouted] nets routed anew, [dict size $touched] nets in all"
puts "patch: [llength $held] nets held"

global_route -end_incremental
detailed_route -output_drc $stage_dir/drc_detailed.rpt -top_routing_layer M7 -verbose 1

foreach net $held { $net setDoNotTouch 0 }

# The used spares keep dont_touch off, like the design's own cells.
set spare_file [open $stage_dir/used_spares.txt w]
puts $spare_file [join $used_spares \n]
close $spare_file
set net_file [open $stage_dir/touched_nets.txt w]
puts $net_file [join [lsort [dict keys $touched]] \n]
close $net_file

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------
check_placement -verbose
layout_routing_check $stage_dir/drc.rpt
check_antennas

write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $stage_dir/pimc.v
write_sdc     $stage_dir/pimc.sdc
