proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "check_views: $name is not set" }
    return [string trim $::env($name)]
}

set design [setting DESIGN]
set step [setting CHECK_STEP]

proc read_cells {} {
    foreach file [setting CHECK_LIBERTY] {
        if {![file exists $file]} { error "check_views: missing Liberty $file" }
        read_liberty $file
    }
}

proc read_netlist {} {
    read_cells
    read_verilog [setting CHECK_NETLIST]
    link_design $::design
}

# LIBERTY MODEL
if {$step eq "liberty"} {
    read_liberty [setting CHECK_FILE]
    foreach library [get_libs *] {
        puts "check_views: library [get_name $library]"
    }
    foreach cell [get_lib_cells -quiet */*] {
        puts "check_views: cell [get_name $cell]"
    }
    set cell [lindex [get_lib_cells -quiet */$design] 0]
    if {$cell ne ""} {
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} continue
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} { puts "check_views: port [[$members next] name]" }
                $members finish
            } else {
                puts "check_views: port [$port name]"
            }
        }
        $ports finish
        foreach arcs [$cell timing_arc_sets] {
            set ends {}
            foreach port [list [$arcs from] [$arcs to]] {
                lappend ends [expr {$port eq "NULL" ? "none" : [$port name]}]
            }
            puts "check_views: arc [join $ends] [string map {" " _} [$arcs role]]"
        }
    }
}

# ABSTRACT
# The units of the abstract can differ from the kit's, so sizes are printed in microns of the database.
if {$step eq "lef"} {
    read_lef [setting CHECK_TECH_LEF]
    read_lef [setting CHECK_FILE]
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            puts [format "check_views: macro %s %s %.4f %.4f" [$master getName] [$master getType] \
                [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]]
            foreach term [$master getMTerms] {
                puts "check_views: pin [$master getName] [$term getName] [$term getSigType]"
            }
        }
    }
}

# DATABASE
if {$step eq "database"} {
    read_db [setting CHECK_FILE]
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    puts [format "check_views: die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / double($microns)}] \
        [expr {[$die yMin] / double($microns)}] [expr {[$die xMax] / double($microns)}] \
        [expr {[$die yMax] / double($microns)}]]
}

# PARASITICS
# A driver with loads but no parasitics would be timed with no wire at all. Drivers without loads (spare cells,
# clock load cells, open outputs and unused inputs) have no wire and are not counted.
if {$step eq "spef"} {
    read_netlist
    read_spef [setting CHECK_FILE]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
            puts "check_views: unannotated $count"
            continue
        }
        if {[regexp {^Found } $name]} {
            puts "check_views: summary $name"
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts "check_views: unparsed $name"
            continue
        }
        # A port's own pin is outside the block, so its net is found through its terminal.
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        set loads 0
        if {$net ne "NULL"} {
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} { $pins next; incr loads }
            $pins finish
            incr loads -1
        }
        puts "check_views: driver $name $loads"
    }
}

# CONSTRAINTS
# Every file that the mode sources is reported, so that interfaces.sdc is seen to be read from the views.
if {$step eq "sdc"} {
    read_netlist
    set ::clock_tree_built 1
    trace add execution source enter {apply {{command operation} { puts "check_views: source [lindex $command end]" }}}
    puts "check_views: reading"
    read_sdc [setting CHECK_FILE]
    puts "check_views: read"
    foreach clock [all_clocks] {
        puts "check_views: clock [get_name $clock]"
    }
}

puts "check_views: end"
