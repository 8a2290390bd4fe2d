# ---------------------------------------------------------------------------
# spares.tcl : spare-cell clusters for metal-only changes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# The grid steps are equal in x and y, and their count is even, so that the
# notch corner falls on a grid line and no cluster centre lands on the notch
# edge. Its pitch is the largest whose cell centres lie within the reach,
# less the room that snapping to rows and taps may take.
proc spare_grid {core_low core_high dbu} {
    global spare_reach spare_snap_allowance
    set side  [expr {$core_high - $core_low}]
    set limit [expr {sqrt(2.0) * ($spare_reach - $spare_snap_allowance) * $dbu}]
    set count [expr {int(ceil($side / $limit))}]
    if {$count % 2} { incr count }
    return [list $count [expr {$side / $count}]]
}

proc spare_inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

# A centre inside a keep-out moves to the nearest of its edges that stays in
# the core and out of the notch.
proc spare_leave_keepouts {x y keepouts core notch} {
    lassign $core cx1 cy1 cx2 cy2
    foreach box $keepouts {
        if {![spare_inside $x $y $box]} continue
        lassign $box x1 y1 x2 y2
        set best {}
        foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
            lassign $candidate nx ny
            if {$nx <= $cx1 || $nx >= $cx2 || $ny <= $cy1 || $ny >= $cy2} continue
            if {[spare_inside $nx $ny $notch]} continue
            set distance [expr {hypot($nx - $x, $ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
        if {$best eq ""} { return {} }
        lassign $best _ x y
    }
    return [list $x $y]
}

# ---------------------------------------------------------------------------
# Rows and obstacles
# ---------------------------------------------------------------------------
# Pairs of abutting row segments, each with the stretch that both cover
proc spare_row_pairs {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    }
    set pairs {}
    foreach lower $rows {
        foreach upper $rows {
            if {[lindex $upper 0] != [lindex $lower 1]} continue
            set low  [expr {max([lindex $lower 2], [lindex $upper 2])}]
            set high [expr {min([lindex $lower 3], [lindex $upper 3])}]
            if {$high <= $low} continue
            lappend pairs [list $low $high $lower $upper]
        }
    }
    return $pairs
}

proc spare_obstacles {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && [$master getType] ne "BLOCK"
            && ![string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_free {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
    }
    return 1
}

# A cluster takes two abutting rows, one list of masters each, left to right,
# on the row pair nearest its centre. It slides along the rows one site at a
# time, and on to the next nearest pair, until both rows are free, so no tap,
# macro or other spare lies under it.
proc spare_find_place {cx cy width pairs boxes site_width max_shift} {
    set ranked {}
    foreach pair $pairs {
        lassign $pair low high lower upper
        set dx [expr {$cx < $low ? $low - $cx : ($cx > $high ? $cx - $high : 0)}]
        set dy [expr {abs([lindex $lower 1] - $cy)}]
        lappend ranked [list [expr {hypot($dx, $dy)}] $pair]
    }
    set tried 0
    foreach entry [lsort -real -index 0 $ranked] {
        if {[incr tried] > 12} break
        lassign [lindex $entry 1] low high lower upper
        set start [expr {$low + int(floor(($cx - $width / 2.0 - $low) / $site_width)) * $site_width}]
        for {set step 0} {$step <= $max_shift} {incr step} {
            foreach sign {1 -1} {
                set x [expr {$start + $sign * $step * $site_width}]
                if {$x < $low || $x + $width > $high} continue
                if {![spare_free $x [lindex $lower 0] [expr {$x + $width}] [lindex $upper 1] $boxes]} continue
                return [list $x $lower $upper]
            }
        }
    }
    return {}
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
# Inputs go to the cluster's tie cells, one for each row, and outputs stay
# open. A spare flip-flop's clock input is tied as well, so it is off the
# clock tree; it was placed after the chains were stitched, so it is off the
# scan chains too.
proc spare_insert {plan_file} {
    global spare_row_flops spare_row_gates spare_halo
    set spare_rows [list $spare_row_flops $spare_row_gates]
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDefUnits]

    set core  [$block getCoreArea]
    set die   [$block getDieArea]
    set half  [expr {[$die dx] / 2}]
    set notch [list $half $half [$die xMax] [$die yMax]]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

    set halo [expr {round($spare_halo * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }

    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set widths {}
    foreach masters $spare_rows {
        set width 0
        foreach name $masters {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            incr width [$master getWidth]
        }
        lappend widths $width
    }

    lassign [spare_grid [$core xMin] [$core xMax] $dbu] count pitch
    puts [format "spares: grid %d x %d, pitch %.3f um" $count $count [expr {$pitch / double($dbu)}]]

    set pairs [spare_row_pairs $block]
    set boxes [spare_obstacles $block]
    set width [tcl::mathfunc::max {*}$widths]
    set plan  [open $plan_file w]
    puts $plan "cluster\tinstance\tmaster\tx\ty\torient"
    # A centre moved out of a keep-out is dropped where it lands within half
    # a pitch of a centre that did not move, which then serves its area.
    set fixed_centres {}
    set moved_centres {}
    for {set row 0} {$row < $count} {incr row} {
        for {set column 0} {$column < $count} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * $pitch}]
            set y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
            if {[spare_inside $x $y $notch]} continue
            set centre [spare_leave_keepouts $x $y $keepouts $core_box $notch]
            if {$centre eq ""} { error "spares: grid point ($x, $y) has no place outside the keep-outs" }
            if {$centre eq [list $x $y]} { lappend fixed_centres $centre } else { lappend moved_centres $centre }
        }
    }
    set centres $fixed_centres
    set dropped 0
    foreach centre $moved_centres {
        lassign $centre x y
        set near 0
        foreach other $fixed_centres {
            if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < $pitch / 2.0} { set near 1; break }
        }
        if {$near} { incr dropped } else { lappend centres $centre }
    }
    puts "spares: [llength $moved_centres] grid points moved out of keep-outs, $dropped of them dropped"

    set cluster 0
    foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
        lassign $centre x y
        set place [spare_find_place $x $y $width $pairs $boxes $site_width 200]
        if {$place eq ""} { error [format "spares: no free rows near (%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]] }
        lassign $place left lower upper
        set tag [format "c%03d" $cluster]

        foreach masters $spare_rows row_record [list $lower $upper] level {0 1} {
            set tie_master [$db findMaster [lindex $masters end]]
            set tie  [odb::dbInst_create $block $tie_master spare_${tag}_tie_$level]
            set net  [odb::dbNet_create $block spare_${tag}_tielo_$level]
            [$tie findITerm L] connect $net
            set orient [expr {[lindex $row_record 4] eq "R0" ? "R0" : "MX"}]
            set cell_x $left
            array unset used
            foreach name $masters {
                set master [$db findMaster $name]
                if {$name eq [lindex $masters end]} {
                    set inst $tie
                } else {
                    regexp {^([A-Z]+[0-9]*)} $name -> kind
                    set kind [dict get {INV inv NAND2 nand2 NOR2 nor2 AOI22 aoi22 OAI22 oai22 XOR2 xor2 XNOR2 xnor2 BUF buf SDFH flop} $kind]
                    set index [expr {[info exists used($kind)] ? $used($kind) : 0}]
                    set used($kind) [expr {$index + 1}]
                    set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$index]
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net }
                    }
                }
                $inst setOrient $orient
                $inst setLocation $cell_x [lindex $row_record 0]
                $inst setPlacementStatus FIRM
                if {![string match SDFH* $name]} { $inst setDoNotTouch 1 }
                puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $tag [$inst getName] $name \
                    [expr {$cell_x / double($dbu)}] [expr {[lindex $row_record 0] / double($dbu)}] $orient]
                incr cell_x [$master getWidth]
            }
            $net setDoNotTouch 1
            lappend boxes [list $left [lindex $row_record 0] [expr {$left + [lindex $widths $level]}] [lindex $row_record 1]]
        }
        incr cluster
    }
    close $plan
    global_connect
    puts "spares: $cluster clusters placed, plan in $plan_file"
}
