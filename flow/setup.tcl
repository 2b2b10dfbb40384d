set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set vt_tags [dict create LVT L RVT R SLVT SL]
set vt_primary [dict get $vt_tags [lindex $::env(ASAP7_USE_VT) 0]]

suppress_message STA 1212
suppress_message STA 1111
suppress_message PPL 70

set_thread_count $::env(NUM_CORES)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $::env(SRAM_MASTERS) {
    read_lef $platform/lef/$master.lef
}

# The clock buffers and gates may come from a faster Vt than the rest of the design. Every stage from the
# clock tree on reads their views, and no repair takes a cell of them.
set clock_vts {}
foreach vt $::env(CLOCK_VT) {
    if {$vt ni $::env(ASAP7_USE_VT)} { lappend clock_vts $vt }
}

# LIBERTY
# The SRAM views are typical only, so both corners read the same file for them (OpenSTA warns STA-1140 on the
# second read and keeps one library for both corners). The constraints derate their arcs.
# A session can load the fast corner alone (FLOW_CORNERS). With both loaded, the divided clk_cfg takes the slow
# corner's latency up to its divider at the fast corner too, and hold repair then mends misses that sign-off,
# one corner a session, does not see.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF} {
    if {$corner ni $corners} continue
    foreach vt $::env(ASAP7_USE_VT) {
        foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                          INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach vt $clock_vts {
        foreach file [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach master $::env(SRAM_MASTERS) {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

proc setting {name} {
    return [string trim $::env($name)]
}

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Stages after the floorplan open the previous database.
proc open_stage {name} {
    read_db $::build/$name.odb
    foreach vt $::clock_vts {
        set tag [dict get $::vt_tags $vt]
        if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
            read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        }
    }
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
    foreach vt $::clock_vts {
        set_dont_use *_ASAP7_75t_[dict get $::vt_tags $vt]
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb.tmp
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc report_stage {name {parasitics placement}} {
    if {$parasitics eq "extracted"} {
        # Extraction drops the router's patches, so it comes after the stage's database is written.
        set_cut_resistance
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
        write_spef $::build/$name.spef
        read_extracted $::build/$name.spef
    } else {
        estimate_parasitics -$parasitics
    }
    set report [open $::build/reports/$name.rpt w]
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts $report [format "%-18s %d" cells $cells]
    puts $report [format "%-18s %.1f" cell_area_um2 $area]
    puts $report [format "%-18s %.1f" wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $report [format "%-18s %.1f" tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    close $report
    report_checks -path_delay max -group_path_count 3 -format end > $::build/reports/$name.paths.rpt
    report_checks -path_delay max >> $::build/reports/$name.paths.rpt
}

# The kit's via resistances (the platform's setRC.tcl, in ohms), which extraction reads from the database's cut
# layers. Sign-off extracts with the same values.
proc set_cut_resistance {} {
    foreach {layer ohms} [setting EXTRACT_CUT_RESISTANCE] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Extracted parasitics from a SPEF, for both corners. The kit has one set of extraction rules.
proc read_extracted {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    sta::set_path_divider /
}
