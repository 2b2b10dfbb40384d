# Writes design.def beside this script: a small floorplan of the compact derivative with faults planted for its
# floorplan check. Run from the repository root: openroad -no_init -exit tests/cases/compact_floorplan_bad/generate.tcl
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
# The ports and the eleven SRAMs, without logic.
set north [concat clk_core cfg_phase rst_core_n rst_cfg_n [bus s_axi_awaddr 11] [bus s_axi_awprot 2] \
    s_axi_awvalid s_axi_awready [bus s_axi_wdata 31] [bus s_axi_wstrb 3] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready [bus s_axi_araddr 11] [bus s_axi_arprot 2] s_axi_arvalid \
    s_axi_arready [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid s_axi_rready irq]
set upper_pins [concat clk_smp rst_smp_n [bus ref_i 15] [bus ref_q 15] ref_valid [bus obs_i 15]]
set lower_pins [concat [bus obs_q 15] obs_valid scan_en [bus scan_in 15] [bus scan_out 15]]
set outputs [concat s_axi_awready s_axi_wready [bus s_axi_bresp 1] s_axi_bvalid s_axi_arready \
    [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid irq [bus scan_out 15]]

set ports [concat $north $upper_pins $lower_pins]
set declarations {}
foreach port $ports {
    set name [regsub {\[.*} $port ""]
    if {[dict exists $declarations $name]} continue
    set width [llength [lsearch -all $ports "$name\\\[*"]]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    dict set declarations $name "[expr {$port in $outputs ? "output" : "input"}] $range$name;"
}

set file [file tempfile netlist compact_floorplan_bad.v]
puts $file "module norris_dpda ([join [dict keys $declarations] {, }]);"
dict for {name declaration} $declarations {
    puts $file "  $declaration"
}
foreach {name master} {bank0_lo fakeram7_256x256 bank0_hi fakeram7_256x256 bank1_lo fakeram7_256x256 \
                       bank1_hi fakeram7_256x256 gram_ram fakeram_256x128 \
                       ref_ram0 fakeregfile_128x64 ref_ram1 fakeregfile_128x64 obs_ram0 fakeregfile_128x64 \
                       obs_ram1 fakeregfile_128x64 ref_ram2 fakeregfile_128x64 ref_ram3 fakeregfile_128x64} {
    puts $file "  $master $name ();"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design norris_dpda
file delete $netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Fault: the die keeps revision A's height of 169.560 um, so the width holds but the aspect and area do not.
# The case holds no logic, so its utilization at floorplan (the SRAMs alone) also misses 60%.
set die_height 169.560
set core_height [expr {$die_height - 4.32}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 271.296 $die_height] \
    -core_area [list 2.16 2.16 269.136 [expr {$die_height - 2.16}]]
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
# The store row and the Gram store where the derivative's floorplan puts them.
place bank0_lo 45.036 0 MY
place bank0_hi 100.332 0 R0
place bank1_lo 133.582 0 MY
place bank1_hi 188.892 0 R0
place gram_ram 250.256 0 R0

# Fault: the top capture pair stands 14 um below the north core edge. The two gaps still leave more than
# 14 um of row after halos.
set top_y [expr {$core_height - 33.6 - 14.0}]
set middle_y 58.32
foreach {west east y} [list ref_ram0 ref_ram1 $top_y obs_ram0 obs_ram1 $middle_y ref_ram2 ref_ram3 0] {
    place $west 0 $y MY
    place $east 36.676 $y R0
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# Rows are kept in three bands only, to keep the case small: along the south edge, across the upper gap and
# along the north edge.
proc kept {box} {
    set y [expr {[$box yMin] / double($::dbu)}]
    return [expr {$y < 3 || ($y >= 100 && $y < 104) || $y > 166}]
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

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# PINS
set x 4.16
foreach name $north {
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.4} \
        -force_to_die_boundary
    set x [expr {$x + 1.008}]
}

# Fault: the west pins are spread at revision A's 0.432 um, centred in each gap.
proc place_west_pins {names y_low y_high} {
    set span [expr {0.432 * ([llength $names] - 1)}]
    set y [expr {2.16 + ($y_low + $y_high + $span) / 2.0}]
    foreach name $names {
        set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.4 0.024} -force_to_die_boundary
        set y [expr {$y - 0.432}]
    }
}
place_west_pins $upper_pins [expr {$middle_y + 33.6}] $top_y
place_west_pins $lower_pins 33.6 $middle_y

# Fault: scan_out[0] beside the bottom capture pair.
place_pin -pin_name {scan_out[0]} -layer M4 -location {0 19.980} -pin_size {0.4 0.024} -force_to_die_boundary

write_def $here/design.def
set file [open $here/design.def]
set text [read $file]
close $file
set file [open $here/design.def w]
puts -nonewline $file "# Generated by tests/cases/compact_floorplan_bad/generate.tcl, do not edit.\n$text"
close $file
