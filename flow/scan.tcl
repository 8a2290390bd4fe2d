# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
proc scan_plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc scan_is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The driver of a net, through buffers and inverters: an instance terminal,
# a port name, or nothing.
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive. The new flop keeps the
# register's name and nets; its scan enable joins scan_en, and its scan input
# waits for the stitching.
proc scan_swap_flops {} {
    set block   [ord::get_db_block]
    set db      [ord::get_db]
    set enable  [$block findNet scan_en]
    if {$enable eq "NULL"} { error "scan: no net scan_en" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_R$} $master -> drive]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_R]

        set name  [$inst getName]
        set nets  [dict create]
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        $inst rename ${name}_plain

        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Flops of each clock domain are ordered in rows of bands across the die,
# serpentine, and the order is cut into equal chains. A synchronizer's first
# stage is always followed by its second, so it never ends a chain and feeds
# no other flop.
proc scan_stitch_chains {core_chains register_chain band} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # Clock domain of each flop, and the synchronizer stages
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![scan_is_flop $inst]} continue
        set source [scan_source [[$inst findITerm CLK] getNet]]
        if {[lindex $source 0] ne "port"} { error "scan: no clock port found for [scan_plain_name $inst]" }
        dict set domain $inst [lindex $source 1]
    }

    set follower [dict create]
    set leaders  [dict create]
    dict for {inst clock} $domain {
        set source [scan_source [[$inst findITerm D] getNet]]
        set foreign 0
        if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n reg_rst_n}} { set foreign 1 }
        if {[lindex $source 0] eq "inst" && [dict exists $domain [lindex $source 1]]
            && [dict get $domain [lindex $source 1]] ne $clock} { set foreign 1 }
        if {!$foreign} continue
        set next {}
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set reader [$iterm getInst]
            if {$reader ne $inst && [dict exists $domain $reader]} { lappend next $reader }
        }
        if {[llength $next] == 0} {
            foreach reader [dict keys $domain] {
                set back [scan_source [[$reader findITerm D] getNet]]
                if {[lindex $back 0] eq "inst" && [lindex $back 1] eq $inst} { lappend next $reader }
            }
        }
        if {[llength $next] != 1} { error "scan: first stage [scan_plain_name $inst] feeds [llength $next] flops" }
        dict set follower $inst [lindex $next 0]
        dict set leaders [lindex $next 0] $inst
    }
    puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second"

    # Order by location, in bands of the given height
    set ordered [dict create]
    foreach clock {clk reg_clk} {
        set keyed {}
        dict for {inst name} $domain {
            if {$name ne $clock || [dict exists $leaders $inst]} continue
            lassign [$inst getLocation] x y
            set row [expr {int($y / ($band * $dbu))}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set order {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            set inst [lindex $item 2]
            lappend order $inst
            while {[dict exists $follower $inst]} {
                set inst [dict get $follower $inst]
                lappend order $inst
            }
        }
        dict set ordered $clock $order
    }

    # Cut into chains of nearly equal length
    set chains {}
    set core  [dict get $ordered clk]
    set size  [expr {([llength $core] + $core_chains - 1) / $core_chains}]
    set piece {}
    foreach inst $core {
        lappend piece $inst
        if {[llength $piece] >= $size && ![dict exists $follower $inst]} {
            lappend chains [expr {[llength $chains] / 2}] $piece
            set piece {}
        }
    }
    if {[llength $piece]} { lappend chains [expr {[llength $chains] / 2}] $piece }
    if {[llength $chains] != 2 * $core_chains} { error "scan: [expr {[llength $chains] / 2}] core chains, not $core_chains" }
    lappend chains $register_chain [dict get $ordered reg_clk]

    set stitched 0
    foreach {index piece} $chains {
        if {![llength $piece]} { error "scan: chain $index is empty" }
        scan_connect_chain $block $index $piece
        incr stitched [llength $piece]
    }
    if {$stitched != [dict size $domain]} {
        error "scan: [expr {[dict size $domain] - $stitched}] flops are on no chain"
    }
}

proc scan_connect_chain {block index flops} {
    set input  [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: no port for chain $index" }

    set previous [$input getNet]
    foreach flop $flops {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The output keeps its port buffer; only the buffer's input moves from the
    # tie cell to the last flop.
    set buffer {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer ne ""} {
        set tie [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
    } else {
        set tie [$output getNet]
        $output disconnect
        $output connect $previous
    }
    puts [format "scan: chain %d, %5d flops, %s to %s" $index [llength $flops] \
        [scan_plain_name [lindex $flops 0]] [scan_plain_name [lindex $flops end]]]
}
