# ---------------------------------------------------------------------------
# views_sdc.tcl : standalone SDC of one mode for hand-off
# ---------------------------------------------------------------------------

source flow/setup.tcl

set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set source    [dict get [dict create func $sdc_func shift $sdc_shift] $mode]

# Every sign-off corner is loaded, so that the helper picks the register
# nearest the mean arrival at all of them at once. The one SPEF serves each.
read_db $::env(LAYOUT_DIR)/pimc.odb
foreach corner $corners {
    read_spef -corner $corner $views_dir/pimc.spef
}
set ::clock_tree_built 1
read_sdc $source

# ---------------------------------------------------------------------------
# Clock references
# ---------------------------------------------------------------------------
set file [open $source]
set text [read $file]
close $file

set references {}
foreach clock [lsort -unique [regexp -all -inline {at_mean_arrival \S+\]} $text]] {
    set clock [string range $clock 16 end-1]
    lassign [at_mean_arrival $clock] - named option pin
    if {$named ne $clock || $option ne "-reference_pin"} {
        error "views_sdc: no reference pin for $clock (got '[at_mean_arrival $clock]')"
    }
    set name [get_full_name $pin]
    if {[llength [get_pins $name]] != 1} { error "views_sdc: $name does not name exactly one pin" }
    dict set references $clock $name
    puts "views_sdc: $mode $clock from $name"
}
if {![dict size $references]} { error "views_sdc: $source takes no clock reference from the helper" }

# ---------------------------------------------------------------------------
# Standalone text
# ---------------------------------------------------------------------------
# Only the helper's source line, its calls and the tree condition are
# replaced.
set names  [lmap corner $corners {string toupper $corner}]
set header "# Standalone copy for the final layout, written by flow/views_sdc.tcl\n"
append header "# from $source. Port budgets count from the register clock\n"
append header "# pin nearest the mean clock arrival at [join [lrange $names 0 end-1] {, }] and [lindex $names end], and the clocks\n"
append header "# are propagated."
if {[regsub -all {(?n)^source \S*/sdc\.tcl$} $text $header text] != 1} {
    error "views_sdc: $source does not source the helper once"
}
dict for {clock name} $references {
    set count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text \
        "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]" text]
    puts "views_sdc: $mode $clock, $count calls resolved"
}
if {[regsub -all {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock \[all_clocks\])\n\}} \
        $text {\1} text] != 1} {
    error "views_sdc: no single tree condition around set_propagated_clock in $source"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff /sdc.tcl} {
    if {[string first $word $text] >= 0} { error "views_sdc: '$word' is still in the standalone SDC" }
}

set file [open $views_dir/pimc_$mode.sdc w]
puts -nonewline $file $text
close $file
puts "views_sdc: $views_dir/pimc_$mode.sdc written"
