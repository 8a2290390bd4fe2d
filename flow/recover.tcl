# ---------------------------------------------------------------------------
# recover.tcl : leakage recovery on the routed design
# ---------------------------------------------------------------------------

source flow/setup.tcl
source flow/reports.tcl

set stage_dir $::env(FLOW_DIR)/recover
file mkdir $stage_dir

read_db $::env(FLOW_DIR)/eco/pimc.odb
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Parasitics, modes and corners
# ---------------------------------------------------------------------------
# The routed design keeps its wires, so one extraction holds for every
# pass: the open extractor's, which the sign-off's matches, or a sign-off
# run's SPEF where ECO_PARASITICS names one. It is read before the
# constraints, whose port budgets follow the tree's mean arrival.
proc read_parasitics {} {
    if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
        foreach {corner file} $::env(ECO_CORNERS) {
            read_spef -corner $corner $::env(ECO_PARASITICS)/$file
        }
    } else {
        read_spef $::env(FLOW_DIR)/recover/eco.spef
    }
}

# Both modes are timed at once: func and shift at SS for setup and at SS
# and FF for hold, as the sign-off times them.
set_mode func
read_parasitics
read_sdc $sdc_func
read_sdc -mode shift $sdc_shift
foreach corner $corners {
    set tag [string toupper $corner]
    set libs {}
    foreach lib [get_libs *] {
        set file [get_property $lib filename]
        if {[string match *_${tag}_* [file tail $file]]} { lappend libs $file }
    }
    define_scene shift_$corner -mode shift -liberty [concat $libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]
}
set scenes [concat $corners [lmap corner $corners {string cat shift_ $corner}]]
read_parasitics

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
proc scene_slack {} {
    set line {}
    foreach scene $::scenes {
        lappend line [format "%s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return [join $line ", "]
}

proc leakage_uw {corner} {
    set scene [sta::find_scene $corner]
    set total 0.0
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || ![string match *_ASAP7_75t_* [$cell name]]} continue
        set total [expr {$total + [lindex [sta::instance_power $inst $scene] 2]}]
    }
    return [expr {$total * 1e6}]
}

# Least setup slack at any pin of a cell, over every scene
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Next slower flavour of a cell, or "" for RVT and the barred cells
proc slower_master {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master - base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master - base]}  { return ${base}_ASAP7_75t_R }
    return ""
}

puts "recover: before, [scene_slack]"
puts [format "recover: before, standard-cell leakage %.1f uW at SS" [leakage_uw ss]]

# ---------------------------------------------------------------------------
# Threshold voltage swaps
# ---------------------------------------------------------------------------
# Each pass moves every SLVT or LVT cell whose slack is above the pass's
# margin one flavour slower, then times again. Where setup falls under the
# target, the cells that the pass moved on the failing paths go back. The
# margins fall from pass to pass, so later passes see what earlier ones
# spent. Cells and pins keep their shapes, so no wire changes.
# A layout that reaches this stage under the target keeps the slack that it
# has, since with the target alone every pass would end undone.
set setup_target [expr {min($recover_setup_target, [worst_slack -max])}]
puts [format "recover: setup target %.1f ps" $setup_target]
set passes 0
foreach margin $recover_margins {
    incr passes
    set moved [dict create]
    foreach inst [sta::network_leaf_instances] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set master [$cell name]
        set slower [slower_master $master]
        if {$slower eq "" || [cell_slack $inst] <= $margin} continue
        dict set moved [get_full_name $inst] [list $inst $master]
    }
    dict for {name entry} $moved {
        lassign $entry inst master
        replace_cell $inst [slower_master $master]
    }

    # A moved cell can slow a failing path from off it: as a side input,
    # whose slew the next stage takes on, or as a load of one of its nets.
    set restored 0
    for {set round 0} {[worst_slack -max] < $setup_target - 0.05} {incr round} {
        set back {}
        foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 5000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set owner [get_cells -quiet -of_objects $pin]
                set near $owner
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    lappend near {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
                if {$owner ne "" && [get_property $pin direction] eq "output"} {
                    foreach input [get_pins -quiet -of_objects $owner -filter "direction == input"] {
                        set side [get_nets -quiet -of_objects $input]
                        if {$side ne ""} {
                            lappend near {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $side -filter "direction == output"]]
                        }
                    }
                }
                foreach inst $near {
                    set name [get_full_name $inst]
                    if {[dict exists $moved $name]} {
                        lappend back $name [dict get $moved $name]
                        dict unset moved $name
                    }
                }
            }
        }
        if {$back eq ""} {
            puts "recover: pass $passes undone, since setup stays under the target with no moved cell near the failing paths"
            dict for {name entry} $moved {
                lassign $entry inst master
                replace_cell $inst $master
                incr restored
            }
            set moved [dict create]
            break
        }
        foreach {name entry} $back {
            lassign $entry inst master
            replace_cell $inst $master
            incr restored
        }
    }
    puts [format "recover: pass %d above %5.1f ps, %5d cells slower, %4d back in %d rounds, leakage %.1f uW at SS" \
        $passes $margin [expr {[dict size $moved]}] $restored $round [leakage_uw ss]]
    puts "recover: pass $passes, [scene_slack]"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach scene $scenes {
    if {[worst_slack -min -scene $scene] < $recover_hold_floor} {
        error "recover: hold at $scene under [format %.1f $recover_hold_floor] ps"
    }
}
report_check_types -max_slew -max_capacitance -violators > $stage_dir/electrical.rpt
if {[file size $stage_dir/electrical.rpt] > 0} {
    error "recover: slew or capacitance limits broken, see $stage_dir/electrical.rpt"
}

# Fill follows the implant of its neighbours, which some swaps changed.
remove_fillers
filler_placement $filler_cells
global_connect
check_placement -verbose
layout_routing_check $stage_dir/drc.rpt

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_db      $stage_dir/pimc.odb
write_def     $stage_dir/pimc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $stage_dir/pimc.v

puts "recover: after, [scene_slack]"
puts [format "recover: after, standard-cell leakage %.1f uW at SS" [leakage_uw ss]]
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
