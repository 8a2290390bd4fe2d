# ---------------------------------------------------------------------------
# reports.tcl : report procedures shared by the later stages
# ---------------------------------------------------------------------------

# Worst setup and hold ends at each corner, one line each
proc report_corner_slack {stage} {
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set path {}
            foreach candidate [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
            }
            if {$path eq ""} { puts "$stage: $corner $check no path"; continue }
            puts [format "%s: %-2s %-5s worst slack %8.1f ps at %s" $stage $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}
