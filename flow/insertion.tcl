# ---------------------------------------------------------------------------
# insertion.tcl : clock insertion delay at the sinks, one corner
# ---------------------------------------------------------------------------

source flow/setup.tcl

# With both corners loaded the timer reports a mix of them, so the session
# takes the one corner that VIEW_CORNER names.
if {[llength $corners] != 1} {
    error "insertion: set VIEW_CORNER to one corner, not '$corners'"
}
set corner [lindex $corners 0]

read_db $::env(LAYOUT_DIR)/pimc.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(LAYOUT_DIR)/pimc.spef

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------
# 1 when the net is driven through buffers and inverters from a clock gate,
# 0 when from a port.
array set gated {}

proc behind_gate {net} {
    global gated
    set name [get_full_name $net]
    if {[info exists gated($name)]} {
        return $gated($name)
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        if {[llength [get_ports -quiet -of_objects $net]] == 0} {
            error "insertion: clock net $name has no driver"
        }
        set result 0
    } elseif {[llength $drivers] > 1} {
        error "insertion: clock net $name has [llength $drivers] drivers"
    } else {
        set cell [get_property [lindex $drivers 0] instance]
        if {[get_property $cell is_clock_gate]} {
            set result 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set result [behind_gate [get_property [lindex $input 0] net]]
        } else {
            error "insertion: clock net $name is driven by [get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    set gated($name) $result
    return $result
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# A sink's arrival is taken midway between its early and late rising
# arrivals, as the port budgets take it. Clock gates pass the clock on and
# are part of the tree, so only the flip-flops behind them count.
set groups {}
set sinks  0
foreach clock {clk reg_clk} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "insertion: $clock is not propagated"
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "insertion: [get_full_name $pin] is clocked by [llength $clocks] clocks"
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "insertion: [get_full_name $pin] has no rising arrival ($early, $late)"
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_memory]} {
            set kind sram
        } elseif {[behind_gate [get_property $pin net]]} {
            set kind gated
        } else {
            set kind ungated
        }
        set arrival [expr {($early + $late) / 2.0}]
        dict lappend groups $clock,$kind $arrival
        dict lappend groups $clock,all $arrival
    }
    if {![dict exists $groups $clock,all]} {
        error "insertion: $clock reaches no sink"
    }
    incr sinks [llength [dict get $groups $clock,all]]
}

# Spare flip-flops have their clock input tied, so they are no sinks. Those
# whose clock pin the patch table of a metal-only change (ECO_PATCH) moves
# are registers like any other.
set used_spares {}
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
    set patch [open $::env(ECO_PATCH)]
    if {[gets $patch] ne "instance\tcell\tpin\tnet\tpart"} {
        error "insertion: $::env(ECO_PATCH) is not a patch table"
    }
    while {[gets $patch line] >= 0} {
        lassign [split $line \t] instance cell pin
        if {$pin eq "CLK" && [string match spare_* $instance]} {
            lappend used_spares $instance
        }
    }
    close $patch
}

set registers 0
set spares    0
set used      0
foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_property $pin instance]]
    if {![string match spare_* $instance]} {
        incr registers
    } elseif {$instance in $used_spares} {
        if {[llength [get_property $pin clocks]] == 0} {
            error "insertion: $instance is used by the patch but has no clock"
        }
        incr registers
        incr used
    } else {
        if {[llength [get_property $pin clocks]] != 0} {
            error "insertion: unused spare $instance is clocked"
        }
        incr spares
    }
}
if {$used != [llength $used_spares]} {
    error "insertion: the patch uses [llength $used_spares] spare flip-flops, $used of them are registers"
}
if {$sinks != $registers} {
    error "insertion: $sinks sinks on the two clocks, but $registers register clock pins"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set labels {ungated "flip-flops, ungated" gated "flip-flops, gated" sram "SRAM clock pins" all "all sinks"}

set table [open $::env(LAYOUT_DIR)/insertion_$corner.rpt w]
puts $table "insertion: clock arrival at the sinks in ps, rising edge, midway between early and late"
puts $table "insertion: layout $::env(LAYOUT_DIR), func mode, propagated clocks, corner $corner"
puts $table [format "%-6s %-8s %-20s %6s %8s %8s %8s" corner clock sinks count min mean max]
foreach clock {clk reg_clk} {
    foreach {kind label} $labels {
        if {![dict exists $groups $clock,$kind]} continue
        set times [dict get $groups $clock,$kind]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $table [format "%-6s %-8s %-20s %6d %8.1f %8.1f %8.1f" $corner $clock $label [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}
puts $table "insertion: $spares spare flip-flops with the clock input tied are not sinks"
if {$used} {
    puts $table "insertion: $used spare flip-flops that the patch uses are counted as sinks"
}
close $table
puts "insertion: $corner written"
