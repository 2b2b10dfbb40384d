# The compact derivative's floorplan: revision A's floorplan (flow/floorplan.tcl) with the west band and its
# pins arranged for the shorter core. Revision A's script stays as released, so its procedures are carried here.
set flow_dir [file join [file dirname [info script]] ..]
source [file join $flow_dir setup.tcl]

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in um up onto a grid in um.
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# OUTLINE
# The core holds the netlist's cells and the SRAMs at the starting utilization, in a die of the given aspect.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin [setting CORE_MARGIN]
set aspect [setting DIE_ASPECT]
if {[setting DIE_SIZE] ne ""} {
    lassign [setting DIE_SIZE] die_width die_height
} else {
    # The die height H solves (aspect * H - 2 * margin) * (H - 2 * margin) = core area.
    set core_target [expr {($cell_area + $sram_area) / ([setting CORE_UTILIZATION] / 100.0)}]
    set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
    set constant [expr {4.0 * $margin * $margin - $core_target}]
    set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
    set die_height [snap_up $die_height 0.54]
    set die_width [expr {round($aspect * $die_height / 0.108) * 0.108}]
}
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
utl::report [format "Die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
utl::report [format "Cells %.1f um2, SRAMs %.1f um2, utilization %.2f%%" $cell_area $sram_area \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# SRAMS
set roles [setting SRAM_ROLES]
proc find_sram {master role} {
    set pattern [dict get $::roles $role]
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1 "Expected one $master for $role ($pattern), found [llength $found]."
    }
    return [lindex $found 0]
}

# Place by the lower left corner of the outline, in core coordinates, whatever the orientation.
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[um [expr {$::core_x + $x}]] - [$box xMin]}] \
                      [expr {[um [expr {$::core_y + $y}]] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    utl::report [format "%-32s %-4s x %8.3f y %8.3f" [$inst getName] $orient $x $y]
}

set halo [setting MACRO_HALO]
set clear_row [setting MIN_CLEAR_ROW]
set bank_width 33.25
set gram_width 16.72
set capture_width 8.36
set capture_height 33.6

# The basis store row is flush with the south edge, two facing pairs whose backs abut. Each channel holds
# its bank's merge and the lanes' operand selectors.
set band [snap_up [setting WEST_BAND_WIDTH] 0.108]
set channel [setting STORE_CHANNEL]
set bank0_lo_x $band
set bank0_hi_x [snap_up [expr {$bank0_lo_x + $bank_width + $channel}] 0.108]
set bank1_lo_x [expr {$bank0_hi_x + $bank_width}]
set bank1_hi_x [snap_up [expr {$bank1_lo_x + $bank_width + $channel}] 0.108]
place_sram [find_sram fakeram7_256x256 bank0_lo] $bank0_lo_x 0 MY
place_sram [find_sram fakeram7_256x256 bank0_hi] $bank0_hi_x 0 R0
place_sram [find_sram fakeram7_256x256 bank1_lo] $bank1_lo_x 0 MY
place_sram [find_sram fakeram7_256x256 bank1_hi] $bank1_hi_x 0 R0

# The Gram store is flush with the east and south edges, pins west across the Gram adder's channel.
set gram_x [expr {$core_width - $gram_width}]
set gram_clear [expr {$gram_x - ($bank1_hi_x + $bank_width) - 2.0 * $halo}]
utl::report [format "Store channels %.3f and %.3f um, Gram channel %.3f um (%.3f clear)" \
    [expr {$bank0_hi_x - $bank0_lo_x - $bank_width}] [expr {$bank1_hi_x - $bank1_lo_x - $bank_width}] \
    [expr {$gram_x - $bank1_hi_x - $bank_width}] $gram_clear]
if {$gram_clear < $clear_row} {
    utl::error FLW 2 [format "The store row needs %.3f um more width for the Gram channel." \
        [expr {$clear_row - $gram_clear}]]
}
place_sram [find_sram fakeram_256x128 gram_ram] $gram_x 0 R0

# The capture register files stand in three facing pairs down the west band: the west one flush with the
# edge and pins east, the east one pins west with its back on the band's edge. The bottom pair is flush with the
# south edge and the top pair flush with the north edge, since the free height cannot give three clear rows of
# MIN_CLEAR_ROW; the middle pair splits the rest into two equal gaps on the 2.16 um grid, which take the stream
# and scan pins.
set free_height [expr {$core_height - 3.0 * $capture_height}]
set ref_low_y 0.0
set ref_high_y [expr {$core_height - $capture_height}]
set obs_y [expr {round(($capture_height + $free_height / 2.0) / 2.16) * 2.16}]
foreach {name gap} [list lower [expr {$obs_y - $capture_height}] upper [expr {$ref_high_y - $obs_y - $capture_height}]] {
    utl::report [format "West band %s gap %.3f um (%.3f after halos)" $name $gap [expr {$gap - 2.0 * $halo}]]
    if {$gap - 2.0 * $halo < $clear_row} {
        utl::error FLW 3 "The west band's $name gap leaves less than $clear_row um of row."
    }
}
set capture_east_x [expr {$band - $capture_width}]
foreach {west east y} [list ref_ram0 ref_ram1 $ref_high_y obs_ram0 obs_ram1 $obs_y ref_ram2 ref_ram3 $ref_low_y] {
    place_sram [find_sram fakeregfile_128x64 $west] 0 $y MY
    place_sram [find_sram fakeregfile_128x64 $east] $capture_east_x $y R0
}

# PINS
proc bus {name high} {
    set bits {}
    for {set bit $high} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread a group of pins from north to south down the west edge, centred between y_low and y_high.
proc place_west_pins {names y_low y_high} {
    set pitch [setting PIN_PITCH_WEST]
    set span [expr {$pitch * ([llength $names] - 1)}]
    if {$span > $y_high - $y_low - 2.0} {
        utl::error FLW 4 "[llength $names] pins do not fit between y $y_low and $y_high."
    }
    set y [expr {$::core_y + ($y_low + $y_high + $span) / 2.0}]
    foreach name $names {
        set track [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
        place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.4 0.024} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

# The upper gap takes the reference stream with clk_smp and the observed stream's I half, the lower gap the
# observed stream's Q half and valid, then the scan ports, so that the scan ports lie south of the streams.
set upper_pins [concat clk_smp rst_smp_n [bus ref_i 15] [bus ref_q 15] ref_valid [bus obs_i 15]]
set lower_pins [concat [bus obs_q 15] obs_valid scan_en [bus scan_in 15] [bus scan_out 15]]
place_west_pins $upper_pins [expr {$obs_y + $capture_height}] $ref_high_y
place_west_pins $lower_pins [expr {$ref_low_y + $capture_height}] $obs_y

set north_pins [concat clk_core cfg_phase rst_core_n rst_cfg_n \
    [bus s_axi_awaddr 11] [bus s_axi_awprot 2] s_axi_awvalid s_axi_awready \
    [bus s_axi_wdata 31] [bus s_axi_wstrb 3] s_axi_wvalid s_axi_wready \
    [bus s_axi_bresp 1] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 11] [bus s_axi_arprot 2] s_axi_arvalid s_axi_arready \
    [bus s_axi_rdata 31] [bus s_axi_rresp 1] s_axi_rvalid s_axi_rready irq]
set pitch [setting PIN_PITCH_NORTH]
if {$pitch * [llength $north_pins] > $core_width / 2.0} {
    utl::error FLW 5 "The north pins do not fit in the west half."
}
set x [expr {$core_x + 2.0}]
foreach name $north_pins {
    set track [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $track $die_height] -pin_size {0.024 0.4} \
        -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 6 "Ports without a place: $unplaced"
}

# KEEP-OUTS
# Hard blockages over every SRAM and its halo keep global placement out of the halos, which have no rows.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
            [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
    }
}

# TAPS
# Rows stop a halo short of every SRAM, and every row segment gets taps.
tapcell -distance [setting TAP_DISTANCE] \
    -tapcell_master TAPCELL_ASAP7_75t_$vt_primary -endcap_master TAPCELL_ASAP7_75t_$vt_primary \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source [file join $flow_dir power_grid.tcl]

# SCAN FLOPS
source [file join $flow_dir scan_swap.tcl]
global_connect

write_stage floorplan
