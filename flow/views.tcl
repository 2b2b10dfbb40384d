proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "views: $name is not set" }
    return [string trim $::env($name)]
}

set database [setting VIEWS_DB]
set directory [setting VIEWS_DIR]
set design [setting DESIGN]
set platform [setting PLATFORM_DIR]
if {![file exists $database]} { error "views: missing database $database" }
file mkdir $directory

# Each session runs on one thread, so that the corners can run side by side.
set_thread_count 1
suppress_message STA 1212

# NETLIST AND ABSTRACT
if {[setting VIEWS_STEP] eq "netlist"} {
    read_db $database

    # Fill, decap and tap cells go into the netlist with supplies only, which is the one that LVS reads.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $directory/$design.v

    write_abstract_lef -bloat_occupied_layers $directory/$design.lef

    # The power grid leaves the block without supply terminals, and the writer then declares VDD and VSS as
    # wires. The supply netlist needs them as ports, so this session adds the terminals, after the abstract and
    # without saving the database.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
        set term [odb::dbBTerm_create $net [$net getName]]
        $term setSigType [$net getSigType]
        $term setIoType INOUT
    }
    write_verilog -include_pwr_gnd $directory/${design}_pg.v
    exit
}

# LIBERTY
# One corner a session. With several corners loaded, the fast model takes the slow clock-to-output.
set corner [setting VIEWS_CORNER]
foreach vt [lsort -unique [concat [setting ASAP7_USE_VT] [setting CLOCK_VT]]] {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        set path $platform/lib/NLDM/asap7sc7p5t_$file
        if {![file exists $path]} { error "views: missing Liberty $path" }
        read_liberty $path
    }
}
# The SRAM views are typical only, so every corner reads the same file for them.
foreach master [setting SRAM_MASTERS] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN AND CONSTRAINTS
read_db $database
set sdc [setting VIEWS_SDC]
if {![file exists $sdc]} { error "views: missing constraints $sdc" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Nothing is written from the database after extraction, which drops the router's patches. The kit's rules
# hold one model, so the three SPEF files carry the same RC.

# The cut layers take the flow's via resistances, as in the flow's own extraction. The kit's technology LEF has
# none, so a database that was written without the platform's RC settings would extract every via as a short.
foreach {layer ohms} [setting EXTRACT_CUT_RESISTANCE] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} { error "views: no cut layer $layer in the technology" }
    $cut setResistance $ohms
}

set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $directory/${design}_$corner.spef
read_spef $directory/${design}_$corner.spef

# A driver with loads but no parasitics would be modeled with no wire at all. Drivers without loads (spare
# cells, clock load cells, open outputs and unused inputs) have no wire and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views: unparsed parasitic annotation report"
}
set block [ord::get_db_block]
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set term [$block findBTerm $name]
    if {$term eq "NULL" && [set slash [string last / $name]] > 0} {
        # The report prints instance names plain, and the database keeps their brackets escaped.
        set instance [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $instance]] }
        if {$inst ne "NULL"} { set term [$inst findITerm [string range $name [expr {$slash + 1}] end]] }
    }
    if {$term eq "NULL"} { error "views: unparsed driver $name in the parasitic annotation report" }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
}
puts "views: $unannotated drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} { error "views: no parasitics for [lrange $missing 0 9]" }

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $directory/${design}_$corner.lib
