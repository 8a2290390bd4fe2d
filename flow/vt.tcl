# ---------------------------------------------------------------------------
# vt.tcl : SLVT taken back where the slack allows
# ---------------------------------------------------------------------------

# Each pass moves the SLVT cells whose worst output slack is above the
# margin to LVT, then times again, so later passes see what earlier ones
# spent. The margins fall from pass to pass, so no path loses more than one
# margin's worth at a time.
proc vt_recover {margins} {
    foreach margin $margins {
        set moved 0
        foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
            set worst 1e30
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} { set worst $slack }
            }
            if {$worst <= $margin} continue
            set master [get_property $cell ref_name]
            replace_cell $cell [string range $master 0 end-2]L
            incr moved
        }
        puts [format "vt: %5d cells from SLVT to LVT above %5.1f ps of slack, worst slack %.1f ps" \
            $moved $margin [worst_slack -max]]
    }
}
