foreach name {FINAL_DB GDS_DEF GDS_COUNTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "gds: $name is not set" }
}
if {![file exists $::env(FINAL_DB)]} { error "gds: missing database $::env(FINAL_DB)" }

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

write_def $::env(GDS_DEF)

# INSTANCES
set table [open $::env(GDS_COUNTS) w]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    puts $table "master $master $count"
}

# VIAS
# Signal vias come from the routed wires and supply vias from the special wires, each counted by via name.
set signal {}
set special {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            dict incr special [$via getName]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict incr signal [[$decoder getTechVia] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            dict incr signal [[$decoder getVia] getName]
        }
    }
}
dict for {via count} $signal {
    puts $table "signal $via $count"
}
dict for {via count} $special {
    puts $table "special $via $count"
}
close $table
