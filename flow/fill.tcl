source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# FILL
# Every row gets fill of its own threshold voltage, decaps first.
set masters {}
foreach vt [lsort -unique [concat $::env(ASAP7_USE_VT) $::env(CLOCK_VT)]] {
    foreach cell [setting FILL_CELLS] {
        lappend masters ${cell}_ASAP7_75t_[dict get $vt_tags $vt]
    }
}
filler_placement $masters
check_placement -verbose
global_connect

write_stage final
report_stage final extracted
