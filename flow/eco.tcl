# extraction in this session would corrupt the wires that the router reads
# back (dropped minimum-area patches on ASAP7, DRT-1010 non-orthogonal wires
# at the IHP port pins), so the parasitics come from the final stage's SPEF
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/cells.tcl

foreach name {ECO_RESULTS_DIR ECO_REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set out $::env(ECO_RESULTS_DIR)
set reports $::env(ECO_REPORTS_DIR)
file mkdir $out $reports

load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# parasitics of the routed wires, from the final stage
foreach {corner file} $::eco_spef {
    read_spef -corner $corner $::env(RESULTS_DIR)/$file
}

proc timing_line {label} {
    set text [format "%-7s" $label]
    foreach {corner file} $::eco_spef {
        append text [format "  %s setup WNS %.3f TNS %.3f hold WNS %.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OBJECTS_DIR)/eco_checks.txt
    append text [format "  slew %d cap %d fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    return $text
}

set lines [list [timing_line before]]

# where each cell stood, to find what the repairs change or move
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_physical_cell $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [snapshot]

remove_fillers
global_route -start_incremental

# slew misses split
# repair_design times the routed nets by wire-load models here (EST-0027) and
# changed nothing on an ASAP7 net of 73 loads whose far pins missed the slow
# corner's slew limit behind a BUFx24 at SLVT, so the loads over the limit get
# a buffer of the driver's kind at their centroid
set split_nets 0
if {$::eco_split_slew} {
    report_check_types -max_slew -violators > $::env(OBJECTS_DIR)/eco_slew.txt
    set file [open $::env(OBJECTS_DIR)/eco_slew.txt]
    set over {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [get_property $pin direction] eq "input"} {
                dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
    }
    close $file
    dict for {net pins} $over {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        set xs 0
        set ys 0
        set loads [lmap pin $pins {sta::sta_to_db_pin $pin}]
        foreach load $loads {
            set location [[$load getInst] getLocation]
            incr xs [lindex $location 0]
            incr ys [lindex $location 1]
        }
        insert_buffer -buffer_cell [get_property $driver ref_name] -load_pins $pins \
            -buffer_name eco_slew_buffer_$split_nets -net_name eco_slew_net_$split_nets
        set buffer [[[lindex $loads 0] getNet] getFirstOutput]
        [$buffer getInst] setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
        incr split_nets
    }
}
repair_timing -setup -sequence sizeup,swap -setup_margin $::eco_setup_margin -verbose
repair_timing -hold -hold_margin $::eco_hold_margin -verbose
detailed_placement
check_placement

# nets of every cell that is new, resized or moved lose their wires
set after [snapshot]
set changed 0
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
lappend lines [format "%d nets split for slew, %d cells new, resized or moved, %d nets routed again" \
    $split_nets $changed [dict size $touched]]
global_route -end_incremental

# the route stage's router settings
set ::all_args [list -output_drc $reports/5_route_drc.rpt -output_maze $out/maze.log -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend ::all_args $option $::env($variable)
    }
}
# fill before routing, as in the route stage
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route {*}$::all_args
if {$::eco_antennas} {
    # the fill leaves no site for a diode, so it comes out for each repair
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$::all_args
    }
}
check_placement

lappend lines "timing after the ECO: the final report of the ECO's results"
set file [open $reports/eco.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

orfs_write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
if {[file normalize $::env(RESULTS_DIR)] ne [file normalize $out]} {
    file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_final.sdc
}
