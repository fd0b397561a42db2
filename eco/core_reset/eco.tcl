# compute-reset ECO on release 1.2's routed database: the APB domain's view of
# rst_n from a synchroniser of its own whose second stage has no clear, and
# copies of the two requests that clear with rst_n
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/cells.tcl

foreach name {RS_RESULTS_DIR RS_REPORTS_DIR RS_SYNTH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "core reset: $name is not set"
    }
}
set out $::env(RS_RESULTS_DIR)
set reports $::env(RS_REPORTS_DIR)
file mkdir $out $reports

# RS_TRY names another database on which the edits are made and reported,
# with no placement, routing or output
set trying [expr {[info exists ::env(RS_TRY)] && $::env(RS_TRY) ne ""}]
if {$trying} {
    read_db $::env(RS_TRY)
} else {
    load_design 6_final.odb 6_1_fill.sdc
}
set block [ord::get_db_block]
set lines {}

# register names of the resynthesised RTL, by module instance
set handle [open $::env(RS_SYNTH)]
set netlist [read $handle]
close $handle
set modules {}
foreach body [split [string map {endmodule \x01} $netlist] \x01] {
    if {[regexp {module \\?\S+\$tap_adapt\.(\S+) \(} $body -> instance]} {
        dict set modules $instance $body
    }
}

proc synth_register {instance register} {
    if {![dict exists $::modules $instance]} {
        error "core reset: no module for $instance in $::env(RS_SYNTH)"
    }
    set names [regexp -all -inline "\\\\($register\\\$\\S+) +\\(" [dict get $::modules $instance]]
    if {[llength $names] != 2} {
        error "core reset: [expr {[llength $names] / 2}] registers $register in $instance"
    }
    return $instance/[lindex $names 1]
}

# the flop of a register, without the tie cells named after it
proc find_register {pattern} {
    set found {}
    foreach inst [find_cells [list $pattern]] {
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "core reset: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "core reset: [cell_name $inst]/$pin is not connected"
    }
    return [$term getNet]
}

proc driver {net} {
    set term [$net getFirstOutput]
    if {$term eq "NULL"} {
        error "core reset: [$net getName] has no driver"
    }
    return $term
}

proc loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend found $term
        }
    }
    return $found
}

# start cells and nets are held against the tools, not against this edit
set rewired {}
set added {}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "core reset: [[$inst getMaster] getName] has no pin $pin"
    }
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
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
    dict set ::rewired [$net getName] $net
}

proc move {term net} {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    disconnect $term
    connect $inst $pin $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "core reset: net $name exists"
    }
    return $net
}

proc new_cell {master name near} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "core reset: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    if {$inst eq "NULL"} {
        error "core reset: cell $name exists"
    }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc rename_cell {inst name} {
    set old [cell_name $inst]
    $inst setDoNotTouch 0
    if {![$inst rename $name]} {
        error "core reset: $old not renamed to $name"
    }
    $inst setDoNotTouch 1
    lappend ::lines "renamed $old to $name"
}

# one tie cell for each kind, beside its first load
set ties {}
proc tie {value near} {
    if {![dict exists $::ties $value]} {
        lassign [dict get $::rs_tie $value] master pin
        set inst [new_cell $master eco_core_reset_tie_$value $near]
        set net [new_net eco_core_reset_$value]
        connect $inst $pin $net
        dict set ::ties $value $net
    }
    return [dict get $::ties $value]
}

# start cells and nets stay as they are
if {!$trying} {
    remove_fillers
    global_route -start_incremental
}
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

set view_first_name [synth_register u_pclk_core_view first_stage]
set view_seen_name [synth_register u_pclk_core_view reset_seen]
set sync_first [find_register {u_pclk_core_reset/first_stage$*}]
set sync_last [find_register {u_pclk_core_reset/rst_n_out$*}]
set delayed [find_register {u_apb/core_reset_delayed$*}]
set sync_net [$block findNet core_reset_n_sync]
if {$sync_net eq "NULL"} {
    error "core reset: no net core_reset_n_sync"
}

# the view's first stage, a copy of the pclk synchroniser's first stage
set view_first [new_cell [[$sync_first getMaster] getName] $view_first_name $sync_first]
foreach term [$sync_first getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal]} continue
    connect $view_first [[$term getMTerm] getName] $net
}
set view_first_out [new_net u_pclk_core_view/first_stage_out]
connect $view_first $::rs_flop_output $view_first_out
lappend lines "view first stage $view_first_name beside [cell_name $sync_first]"

# the view's second stage is the register that delayed the old view. Its D
# took the synchroniser's output through an inverter, and now takes the first
# stage's inverse; the inverter's other loads and the synchroniser's loads in
# the decisions saw the old view's asynchronous term, which becomes constant
set delayed_d [[$delayed findITerm D] getNet]
set inverter [[driver $delayed_d] getInst]
set inverter_in [lindex [lsearch -all -inline -not [lmap term [$inverter getITerms] {
    expr {[$term isInputSignal] ? $term : ""}}] {}] 0]
if {$inverter_in eq "" || [$inverter_in getNet] ne $sync_net} {
    error "core reset: [cell_name $delayed]/D is not the inverse of core_reset_n_sync"
}
foreach term [loads $delayed_d] {
    if {[$term getInst] ne $delayed} {
        move $term [tie high $inverter]
        lappend lines "tied high: [cell_name [$term getInst]]/[[$term getMTerm] getName]"
    }
}
foreach term [loads $sync_net] {
    if {[$term getInst] ne $inverter} {
        move $term [tie low [$term getInst]]
        lappend lines "tied low: [cell_name [$term getInst]]/[[$term getMTerm] getName]"
    }
}
if {$::rs_flop_output eq "QN"} {
    move [$delayed findITerm D] $view_first_out
    foreach term [$inverter getITerms] {
        if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
            disconnect $term
        }
    }
    lappend lines "removed [cell_name $inverter] ([[$inverter getMaster] getName]), which drove only [cell_name $delayed]/D"
    set removed [list [cell_name $inverter]]
    set locked [lsearch -all -inline -not -exact $locked $inverter]
    set supplies [lsearch -all -inline -not [lmap term [$inverter getITerms] {$term getNet}] NULL]
    foreach net $supplies {
        $net setDoNotTouch 0
    }
    $inverter setDoNotTouch 0
    odb::dbInst_destroy $inverter
    foreach net $supplies {
        $net setDoNotTouch 1
    }
    if {[llength [$delayed_d getITerms]] == 0} {
        dict unset rewired [$delayed_d getName]
        $delayed_d setDoNotTouch 0
        odb::dbNet_destroy $delayed_d
    }
} else {
    move $inverter_in $view_first_out
    set removed {}
}
rename_cell $delayed $view_seen_name

# the requests: the old registers keep the state that the decisions read, and
# a copy with the synchroniser's clear drives each request's crossing
foreach kind {commit read} {
    set pending_name [synth_register u_apb ${kind}_pending]
    set request_name [synth_register u_apb ${kind}_req]
    set old [find_register "u_apb/${kind}_req\$*"]
    set crossing [find_register "u_${kind}_handshake/u_req_sync/first_stage\$*"]
    set old_out [pin_net $old $::rs_flop_output]
    set crossing_d [[$crossing findITerm D] getNet]
    rename_cell $old $pending_name

    set request [new_cell [[$sync_last getMaster] getName] $request_name $old]
    connect $request D [pin_net $old D]
    connect $request CLK [pin_net $old CLK]
    connect $request $::rs_clear_pin $sync_net
    foreach {pin value} $::rs_flop_ties {
        connect $request $pin [tie $value $old]
    }
    set request_out [new_net u_apb/${kind}_req_out]
    connect $request $::rs_flop_output $request_out

    if {$crossing_d eq $old_out} {
        move [$crossing findITerm D] $request_out
        lappend lines "$request_name drives [cell_name $crossing]/D"
    } else {
        # a gate between the register and the synchroniser: taken over where it
        # drives only the synchroniser, else copied
        set gate [[driver $crossing_d] getInst]
        set gate_in {}
        foreach term [$gate getITerms] {
            if {[$term isInputSignal] && [$term getNet] eq $old_out} {
                lappend gate_in $term
            }
        }
        if {[llength $gate_in] != 1 || [llength [$gate getITerms]] > 4} {
            error "core reset: [cell_name $gate] between [cell_name $old] and [cell_name $crossing] is not an inverter or buffer"
        }
        if {[llength [loads $crossing_d]] == 1} {
            move [lindex $gate_in 0] $request_out
            lappend lines "$request_name drives [cell_name $crossing]/D through [cell_name $gate]"
        } else {
            set copy [new_cell [[$gate getMaster] getName] u_apb/eco_${kind}_req_gate $gate]
            connect $copy [[[lindex $gate_in 0] getMTerm] getName] $request_out
            set copy_out [new_net u_apb/eco_${kind}_req_gate_out]
            connect $copy [[[driver $crossing_d] getMTerm] getName] $copy_out
            move [$crossing findITerm D] $copy_out
            lappend lines "$request_name drives [cell_name $crossing]/D through a copy of [cell_name $gate]"
        }
    }
}
lappend lines [format "%d cells added, %d removed" [llength $added] [llength $removed]]
if {$trying} {
    puts [join $lines \n]
    return
}

# new nets sized and buffered; start cells and nets are untouched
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
if {$::rs_antennas} {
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

set file [open $reports/core_reset.txt w]
puts $file [join $lines \n]
close $file
set file [open $reports/core_reset_cells.txt w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $file
puts [join $lines \n]

orfs_write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out/6_1_fill.sdc
