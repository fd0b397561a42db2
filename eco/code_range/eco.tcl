# code-range ECO on the released routed database: a -64 detector beside each
# of the 32 code registers, merged into bit 0 of its next value
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/cells.tcl

foreach name {CR_RESULTS_DIR CR_REPORTS_DIR CR_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "code range: $name is not set"
    }
}
set out $::env(CR_RESULTS_DIR)
set reports $::env(CR_REPORTS_DIR)
file mkdir $out $reports

load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
foreach {corner file} $::cr_spef {
    read_spef -corner $corner $::env(RESULTS_DIR)/$file
}
set lines {}

# registers by name, with escaped or plain brackets
proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "code range: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# the net that a register drives, in the polarity the detector expects
proc register_output {inst} {
    set pin [expr {$::cr_inverted ? "QN" : "Q"}]
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "code range: [$inst getName] has no $pin"
    }
    return [$term getNet]
}

proc data_term {inst} {
    set term [$inst findITerm D]
    if {$term eq "NULL"} {
        error "code range: [$inst getName] has no D pin"
    }
    return $term
}

# the mapped detector modules, {module {ports {...} cells {{name master {pin net}} ...}}}
proc read_cells {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set modules {}
    foreach body [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
        if {![regexp {module (\w+)\(} $body -> name]} {
            error "code range: no module in $file"
        }
        if {[regexp {\massign\M} $body]} {
            error "code range: $name has an assignment, which the ECO cannot place"
        }
        set cells {}
        foreach {all master cell pins} [regexp -all -inline {\n *(\w+) (\S+) \(([^;]*)\);} $body] {
            if {$master in {input output wire}} continue
            set connections {}
            foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
                lappend connections $pin [string trim $net]
            }
            lappend cells [list $cell $master $connections]
        }
        dict set modules $name $cells
    }
    return $modules
}
set modules [read_cells $::env(CR_CELLS)]

set added {}
set rewired {}
set start_loads {}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "code range: net $name exists"
    }
    return $net
}

proc new_cell {master name x y} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "code range: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    if {$inst eq "NULL"} {
        error "code range: cell $name exists"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "code range: [[$inst getMaster] getName] has no pin $pin"
    }
    # start cells and nets are held against the tools, not against this edit
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    if {[lindex $held 0] && [$term isInputSignal]} {
        dict lappend ::start_loads [$net getName] $term
    }
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
    dict set ::rewired [$net getName] $net
}

proc disconnect {term} {
    set net [$term getNet]
    set inst [$term getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $term disconnect
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}

# one copy of a mapped module; ports maps each port bit to a net
proc place_module {module prefix ports x y} {
    set nets $ports
    foreach cell [dict get $::modules $module] {
        lassign $cell name master connections
        set inst [new_cell $master $prefix[string trim $name _] $x $y]
        foreach {pin net} $connections {
            if {![dict exists $nets $net]} {
                dict set nets $net [new_net $prefix[string map {[ _ ] {}} [string trim $net _]]]
            }
            connect $inst $pin [dict get $nets $net]
        }
    }
}

proc location {inst} {
    return [$inst getLocation]
}

# bit-0 setup slack of each code register at the slow corner, read before
# any edit, which decides how the detector joins bit 0
set bit0_slack {}
foreach cell [get_cells u_update/code_*] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[regexp {^u_update/code_[iq]\[([0-9]+)\]} $name -> index] && $index % 7 == 0} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {$pin eq ""} continue
        set path [find_timing_paths -to $pin -path_delay max -corner slow]
        if {$path eq ""} {
            error "code range: no path to $name/D"
        }
        dict set bit0_slack $name [get_property $path slack]
    }
}
if {[dict size $bit0_slack] != 32} {
    error "code range: [dict size $bit0_slack] bit-0 registers found, not 32"
}

# start cells and nets stay as they are
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 1
}

# taps on the shared start nets, one load each
proc tap {net name near} {
    lassign [location $near] x y
    set inst [new_cell $::cr_tap_buffer eco_clamp_tap_$name $x $y]
    connect $inst $::cr_tap_pins(in) $net
    set tapped [new_net eco_clamp_$name]
    connect $inst $::cr_tap_pins(out) $tapped
    return $tapped
}

set reset_net [$block findNet compute_reset]
if {$reset_net eq "NULL"} {
    error "code range: no net compute_reset"
}
set reset_driver [[$reset_net getFirstOutput] getInst]
set reset [tap $reset_net reset $reset_driver]
set steps {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [find_register "u_config/update_step\\\[$bit\\\]\\\$.*"]
    lappend steps [tap [register_output $flop] step_$bit $flop]
}

# one lane module for each component: 2l for I, 2l + 1 for Q
set components 0
foreach inst [$block getInsts] {
    if {[regexp {^u_update/move_down_q\[[0-9]+\]} [string map {\\ {}} [$inst getName]]]
        && [[$inst getMaster] isSequential]} {
        incr components
    }
}
set lanes [expr {$components / 2}]
for {set component 0} {$component < 2 * $lanes} {incr component} {
    set down [find_register "u_update/move_down_q\\\[$component\\\]\\\$.*"]
    set up [find_register "u_update/move_up_q\\\[$component\\\]\\\$.*"]
    set ports [list down_q [register_output $down] up_q [register_output $up] reset $reset \
        enable [new_net eco_clamp_enable_$component]]
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend ports "step_q\[$bit\]" [lindex $steps $bit] \
            "step_down\[$bit\]" [new_net eco_clamp_step_down_${component}_$bit]
    }
    dict set lane_ports $component $ports
    lassign [location $down] x y
    place_module code_clamp_lane eco_clamp_lane_${component}_ $ports $x $y
}

# one detector for each code register, and its merge into bit 0
set replaced {}
set merged 0
foreach bus {i q} {
    for {set tap 0} {$tap < 16} {incr tap} {
        set component [expr {2 * ($tap % $lanes) + ($bus eq "q")}]
        set bits {}
        for {set bit 0} {$bit < 7} {incr bit} {
            lappend bits [find_register "u_update/code_$bus\\\[[expr {7 * $tap + $bit}]\\\]\\\$.*"]
        }
        set flop [lindex $bits 0]
        set lane [dict get $lane_ports $component]
        set detect [new_net eco_clamp_minus_64_${bus}_$tap]
        set ports [list enable [dict get $lane enable] minus_64 $detect]
        for {set bit 0} {$bit < 7} {incr bit} {
            lappend ports "code_q\[$bit\]" [register_output [lindex $bits $bit]]
        }
        for {set bit 0} {$bit < 3} {incr bit} {
            lappend ports "step_down\[$bit\]" [dict get $lane "step_down\[$bit\]"]
        }
        lassign [location $flop] x y
        place_module code_clamp eco_clamp_${bus}_${tap}_ $ports $x $y

        set term [data_term $flop]
        set next [$term getNet]
        set driver [[$next getFirstOutput] getInst]
        set slack [dict get $bit0_slack [string map {\\ {}} [$flop getName]]]
        set master [[$driver getMaster] getName]
        set kind [regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$|_[0-9]+$} $master {}]

        # the next value's last gate is rebuilt with the detector as one more
        # input where a gate in series would not fit the path
        if {$slack < $::cr_replace_below && [dict exists $::cr_replace $kind] && [$next getITermCount] == 2} {
            lassign [dict get $::cr_replace $kind] new_master pins detector_pin polarity output_pin
            if {$polarity eq "low"} {
                set inverter [new_cell $::cr_inverter eco_clamp_invert_${bus}_$tap $x $y]
                connect $inverter $::cr_inverter_pins(in) $detect
                set detect [new_net eco_clamp_minus_64_n_${bus}_$tap]
                connect $inverter $::cr_inverter_pins(out) $detect
            }
            set gate [new_cell $new_master eco_clamp_merge_${bus}_$tap {*}[location $driver]]
            foreach {old new} $pins {
                set net [[$driver findITerm $old] getNet]
                foreach pin $new {
                    connect $gate $pin $net
                }
                dict set rewired [$net getName] $net
            }
            connect $gate $detector_pin $detect
            lappend replaced [list [$driver getName] $master [$flop getName] $slack]
            foreach term [$driver getITerms] {
                if {[$term getNet] ne "NULL"} {
                    disconnect $term
                }
            }
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
            connect $gate $output_pin $next
        } else {
            set gate [new_cell [lindex $::cr_merge 0] eco_clamp_merge_${bus}_$tap $x $y]
            disconnect $term
            connect $gate [lindex $::cr_merge 1] $next
            connect $gate [lindex $::cr_merge 2] $detect
            set merged_net [new_net eco_clamp_next_${bus}_$tap]
            connect $gate [lindex $::cr_merge 3] $merged_net
            connect $flop D $merged_net
            incr merged
        }
    }
}
lappend lines [format "%d cells added, %d gates in series with bit 0, %d bit-0 gates rebuilt" \
    [llength $added] $merged [llength $replaced]]
foreach entry $replaced {
    lappend lines [format "rebuilt %s (%s) before %s, slack %.3f" {*}$entry]
}

# repair_design cannot split a held start net, and a buffer for the new
# loads would load it as much as they do. Where they take one over the fanout
# limit, they move to the output of a start buffer on it (the port buffer of a
# code register) that has room
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}
set moved_loads 0
if {$::cr_max_fanout > 0} {
    dict for {name terms} $start_loads {
        set net [$block findNet $name]
        set count [sinks $net]
        if {$count <= $::cr_max_fanout} continue
        set copy ""
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![regexp $::cr_buffer_pattern [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                    && [sinks [$output getNet]] + [llength $terms] <= $::cr_max_fanout} {
                    set copy [$output getNet]
                }
            }
        }
        if {$copy eq ""} {
            error "code range: $name has $count loads and no start buffer with room for its new ones"
        }
        foreach term $terms {
            set inst [$term getInst]
            disconnect $term
            connect $inst [[$term getMTerm] getName] $copy
            incr moved_loads
        }
        lappend lines [format "%s: %d loads, %d new ones moved to %s" $name $count [llength $terms] [$copy getName]]
    }
}

# new nets sized and buffered; start cells and nets are untouched, and
# timing is judged after extraction
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement

# new cells, buffers from the repair among them
set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![is_physical_cell $inst]} {
        lappend new_cells $inst
    }
}
foreach inst $new_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rewired [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $rewired {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
lappend lines [format "%d new cells after repair, %d nets routed again (%d had wires)" \
    [llength $new_cells] [dict size $rewired] $destroyed]
global_route -end_incremental

# the route stage's router settings
set ::all_args [list -output_drc $reports/5_route_drc.rpt -output_maze $out/maze.log -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend ::all_args $option $::env($variable)
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route {*}$::all_args
if {$::cr_antennas} {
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

# start cells back to their released status
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set file [open $reports/code_range.txt w]
puts $file [join $lines \n]
close $file
set file [open $reports/code_range_cells.txt w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $file
puts [join $lines \n]

orfs_write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
