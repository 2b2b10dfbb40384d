read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# One box a line: kind, then lower left and upper right in database units.
set file [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    puts $file "[expr {[$master isBlock] ? "sram" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $file
