# ---------------------------------------------------------------------------
# views_timing.tcl : timing of one mode and corner from the views alone
# ---------------------------------------------------------------------------

set views_dir $::env(VIEWS_DIR)
set out_dir   $::env(VIEWS_TIMING_DIR)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag       [string toupper $corner]

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------
# No LEF and no database are read, so the design links from Liberty alone,
# as in the chip's timing.
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $views_dir/pimc_sim.v
link_design pimc

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
set sdc $views_dir/pimc_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
foreach {- name} [regexp -all -inline {get_pins \{([^\}]*)\}} $text] {
    if {[llength [get_pins $name]] != 1} { error "views_timing: $sdc names $name, which is not one pin here" }
}

read_sdc $sdc
read_spef $views_dir/pimc.spef

# ---------------------------------------------------------------------------
# Worst ends
# ---------------------------------------------------------------------------
set table [open $out_dir/timing_${mode}_$corner.tsv w]
puts $table "mode\tcorner\tcheck\tslack_ps\tendpoint"
foreach {check delay} {setup max hold min} {
    set path {}
    foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} { error "views_timing: $mode $corner has no $check path" }
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    puts $table [join [list $mode $corner $check [format %.1f $slack] $end] \t]
    puts [format "views_timing: %-5s %-2s %-5s worst slack %8.1f ps at %s" $mode $corner $check $slack $end]
}
close $table

report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
