# Run as: openroad -exit scripts/scan_netlist.tcl, with SCAN_DB and SCAN_DIR set
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
file mkdir $::env(SCAN_DIR)

# SHARED NAMES
# The clock tree scripts give some buffers the name of the net that they drive, which Verilog forbids in one
# module. Those instances are renamed in this session only, and the count is reported.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_cell
        incr renamed
    }
}
puts "Instances renamed for a net of the same name: $renamed"

write_verilog $::env(SCAN_DIR)/netlist.v

# PHYSICAL CELLS
# Taps, fillers and decaps have no Liberty function, so each gets an empty module.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0 && ![$master isBlock]} {
        dict set masters [$master getName] 1
    }
}
set stubs [open $::env(SCAN_DIR)/physical.v w]
foreach name [dict keys $masters] {
    puts $stubs "module $name;\nendmodule"
}
close $stubs
