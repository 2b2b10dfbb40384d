# Writes design.def beside this script: a small floorplan with faults planted for the floorplan check.
# Run from the repository root: openroad -no_init -exit tests/cases/floorplan_bad/generate.tcl
set here [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeregfile_128x64 fakeram7_256x256 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}

proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# NETLIST
set north [concat clk_core cfg_phase rst_core_n rst_cfg_n [bus s_axi_awaddr 11] [bus s_axi_awprot 2] \
    s_axi_awvalid s_axi_awready [bus s_axi_wdata 31] [bus s_axi_wstrb 3] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready [bus s_axi_araddr 11] [bus s_axi_arprot 2] s_axi_arvalid \
    s_axi_arready [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid s_axi_rready irq]
set west [concat clk_smp rst_smp_n [bus ref_i 15] [bus ref_q 15] ref_valid [bus obs_i 15] [bus obs_q 15] \
    obs_valid scan_en [bus scan_in 15] [bus scan_out 15]]
set outputs [concat s_axi_awready s_axi_wready [bus s_axi_bresp 1] s_axi_bvalid s_axi_arready \
    [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid irq [bus scan_out 15]]

set declarations {}
foreach port [concat $north $west] {
    set name [regsub {\[.*} $port ""]
    if {[dict exists $declarations $name]} continue
    set width [llength [lsearch -all [concat $north $west] "$name\\\[*"]]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    dict set declarations $name "[expr {$port in $outputs ? "output" : "input"}] $range$name;"
}

# Sixteen chains of two flops on clk_core, with these faults: chain 0 has a third flop, chain 1 ends on a
# synchronizer's first stage, and chain 3 changes to clk_smp without a lockup latch.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set chains $chain [list "flop_${chain}_a clk_core" "flop_${chain}_b clk_core"]
}
dict lappend chains 0 "flop_0_c clk_core"
dict set chains 1 [list "flop_1_a clk_core" "u_reset_sync.stage1_reg clk_core"]
dict set chains 2 [list "u_reset_sync.stage2_reg clk_core" "flop_2_b clk_core"]
dict set chains 3 [list "flop_3_a clk_core" "flop_3_b clk_smp"]

set body {}
lappend body "  TIELOx1_ASAP7_75t_L tie (.L(zero));"
set stage1_q ""
dict for {chain flops} $chains {
    set previous "scan_in\[$chain\]"
    set position 0
    foreach flop $flops {
        lassign $flop name clock
        set data zero
        if {[string match *stage2* $name]} {
            set data stage1_q
        }
        set output "chain_${chain}_$position"
        if {[string match *stage1* $name]} {
            set output stage1_q
        }
        if {[string match *.* $name]} {
            set name "\\$name "
        }
        lappend body "  SDFHx1_ASAP7_75t_L $name (.CLK($clock), .D($data), .SE(scan_en), .SI($previous), .QN($output));"
        set previous $output
        incr position
    }
    lappend body "  BUFx2_ASAP7_75t_L out_$chain (.A($previous), .Y(scan_out\[$chain\]));"
}
foreach {name master} {bank0_lo fakeram7_256x256 bank0_hi fakeram7_256x256 bank1_lo fakeram7_256x256 \
                       bank1_hi fakeram7_256x256 gram_ram fakeram_256x128 \
                       ref_ram0 fakeregfile_128x64 ref_ram1 fakeregfile_128x64 obs_ram0 fakeregfile_128x64 \
                       obs_ram1 fakeregfile_128x64 ref_ram2 fakeregfile_128x64 ref_ram3 fakeregfile_128x64} {
    lappend body "  $master $name ();"
}
# A spare cluster without a flop, one input left open.
lappend body "  NAND2x1_ASAP7_75t_L spare_0_0_0 (.A(zero));"
# A spare gate taken into use with one input left open.
lappend body "  NAND2x1_ASAP7_75t_L spare_0_0_1 (.A(stage1_q), .Y(spare_used));"
lappend body "  BUFx2_ASAP7_75t_L patched_load (.A(spare_used));"
lappend body "  INVx1_ASAP7_75t_L intruder (.A(zero));"
lappend body "  BUFx2_ASAP7_75t_L high_wire (.A(zero), .Y(routed));"
lappend body "  BUFx2_ASAP7_75t_L high_load (.A(routed));"

set netlist [file join $::env(TMPDIR) floorplan_bad.v]
set file [open $netlist w]
puts $file "module norris_dpda ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations {
    puts $file "  $declaration"
}
puts $file "  wire zero, stage1_q, routed, spare_used;"
puts $file [join $body "\n"]
puts $file "endmodule"
close $file
read_verilog $netlist
link_design norris_dpda
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Fault: the die is 1.5:1.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 300 200} -core_area {2.16 2.16 297.84 197.84}
source $platform/openRoad/make_tracks.tcl

proc place {name x y orient} {
    set inst [$::block findInst $name]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round((2.16 + $x) * $::dbu) - [$box xMin]}] [expr {round((2.16 + $y) * $::dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# SRAMS
# Faults: bank1_lo is R180, the Gram store stands 5 um off the east edge, and the observation pair's
# channel is 10 um wide.
place bank0_lo 45 0 MY
place bank0_hi 100.3 0 R0
place bank1_lo 133.55 0 R180
place bank1_hi 188.8 0 R0
place gram_ram [expr {295.68 - 16.72 - 5}] 0 R0
place ref_ram0 0 120 MY
place ref_ram1 36.64 120 R0
place obs_ram0 0 60 MY
place obs_ram1 18.36 60 R0
place ref_ram2 0 0 MY
place ref_ram3 36.64 0 R0

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# Rows are kept in three bands only, to keep the case small: along the south edge, which crosses the Gram
# channel, higher up, and along the north edge, so that the rows still span the core.
proc kept {box} {
    set y [expr {[$box yMin] / double($::dbu)}]
    return [expr {$y < 3 || ($y >= 140 && $y < 146) || $y > 197}]
}
foreach inst [$block getInsts] {
    if {[string match TAP* [[$inst getMaster] getName]] && ![kept [$inst getBBox]]} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    if {![kept [$row getBBox]]} {
        odb::dbRow_destroy $row
    }
}

# Fault: the taps of one row segment are removed.
set row [lindex [$block getRows] 20]
set row_box [$row getBBox]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAP* [[$inst getMaster] getName]] && [$box yMin] == [$row_box yMin] &&
        [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        odb::dbInst_destroy $inst
    }
}

# CELLS
set x 60
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(150 * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + 2}]
    }
}
# Fault: a cell inside the halo of bank0_lo.
[$block findInst intruder] setLocation [expr {round(46.0 * $dbu)}] [expr {round((2.16 + 84.27) * $dbu)}]

# Fault: one supply pin left open.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
[[$block findInst intruder] findITerm VDD] disconnect

# Fault: a signal net on M8.
set wire [odb::dbWire_create [$block findNet routed]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [expr {round(60 * $dbu)}] [expr {round(150 * $dbu)}]
$encoder addPoint [expr {round(80 * $dbu)}] [expr {round(150 * $dbu)}]
$encoder end

# PINS
# Fault: irq on the east edge.
set position 4.0
foreach name $north {
    if {$name eq "irq"} {
        place_pin -pin_name irq -layer M4 -location {300 100} -pin_size {0.4 0.024} -force_to_die_boundary
        continue
    }
    place_pin -pin_name $name -layer M5 -location [list $position 200] -pin_size {0.024 0.4} -force_to_die_boundary
    set position [expr {$position + 1.008}]
}
set position 190.0
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.4 0.024} -force_to_die_boundary
    set position [expr {$position - 0.432}]
    if {$name eq "obs_valid"} {
        set position 58.0
    }
}

write_def $here/design.def
set file [open $here/design.def]
set text [read $file]
close $file
set file [open $here/design.def w]
puts -nonewline $file "# Generated by tests/cases/floorplan_bad/generate.tcl, do not edit.\n$text"
close $file
