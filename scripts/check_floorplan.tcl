set passed 0
set failed 0

proc report_item {name ok figure} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $figure"
    } else {
        incr failed
        puts "FAIL $name: $figure"
    }
}

# the body ends with a list of pass flag and figure, and an error in it is a
# failure of the item
proc check {name body} {
    if {[catch {uplevel #0 $body} result]} {
        set result [list 0 "not evaluated, $result"]
    }
    report_item $name {*}$result
}

proc finish {} {
    global passed failed
    puts "check_floorplan: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# targets beside the level's flow settings
set config_file $::env(DESIGN_CONFIG)
set targets_file [file join [file dirname $config_file] floorplan_targets.tcl]
set database $::env(RESULTS_DIR)/3_place.odb
foreach file [list $targets_file $database $::env(RESULTS_DIR)/3_place.sdc] {
    if {![file exists $file]} {
        report_item inputs 0 "$file not found"
        finish
    }
}
source $targets_file

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/lib/cells.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
check "die outline" {
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set ratio [expr {$width / $height}]
    list [expr {$ratio >= $aspect_min && $ratio <= $aspect_max}] \
        [format "%.3f x %.3f um (%.1f um2), width over height %.4f (target %.2f, %.2f to %.2f)" \
            $width $height [expr {$width * $height}] $ratio $aspect_ratio $aspect_min $aspect_max]
}

# utilization, counting every cell that takes sites (taps and ties too)
set placed {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER" || [string match BLOCK* $type]} {
        lappend placed $inst
    }
}
check "core utilization" {
    set utilization [expr {100.0 * [cells_area $placed] * $dbu * $dbu / [$core dx] / [$core dy]}]
    list [expr {$utilization <= $utilization_ceiling}] \
        [format "%.1f%% of the core (ceiling %s%%)" $utilization $utilization_ceiling]
}

set regions {}
foreach region [$block getRegions] {
    dict set regions [$region getName] [lindex [$region getBoundaries] 0]
}
check "regions" {
    set missing {}
    foreach name $region_names {
        if {![dict exists $regions $name]} {
            lappend missing $name
        }
    }
    list [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "missing [join $missing {, }]" : "[dict size $regions] found"}]
}
set centres {}
foreach inst $placed {
    set bounds [$inst getBBox]
    lappend centres [expr {([$bounds xMin] + [$bounds xMax]) / 2}] [expr {([$bounds yMin] + [$bounds yMax]) / 2}] \
        [expr {double([$bounds getDX]) * [$bounds getDY]}]
}
dict for {name box} $regions {
    check "region $name utilization" {
        set area 0
        foreach {x y cell_area} $centres {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set area [expr {$area + $cell_area}]
            }
        }
        set utilization [expr {100.0 * $area / [$box getDX] / [$box getDY]}]
        list [expr {$utilization <= $region_ceiling}] \
            [format "%.1f%% (ceiling %s%%)" $utilization $region_ceiling]
    }
}

# pin sides
proc port_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports $bterm
    }
}
set sided {}
foreach {edge patterns} [list west $west_ports east $east_ports south $south_ports] {
    check "$edge pins" {
        set ports {}
        set unmatched {}
        foreach pattern $patterns {
            set matched 0
            foreach bterm $signal_ports {
                if {[string match $pattern [$bterm getName]]} {
                    lappend ports $bterm
                    dict set sided [$bterm getName] $edge
                    incr matched
                }
            }
            if {!$matched} {
                lappend unmatched $pattern
            }
        }
        set off {}
        foreach bterm $ports {
            set found [port_edge $bterm]
            if {$found ne $edge} {
                lappend off "[$bterm getName] ($found)"
            }
        }
        if {[llength $unmatched]} {
            list 0 "no port matches [join $unmatched {, }]"
        } elseif {[llength $off]} {
            list 0 "[llength $off] of [llength $ports] off the $edge edge, such as [join [lrange $off 0 2] {, }]"
        } else {
            list 1 "[llength $ports] ports on the $edge edge"
        }
    }
}

check "pins without a side" {
    set loose {}
    foreach bterm $signal_ports {
        if {![dict exists $sided [$bterm getName]]} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        list 0 "[llength $loose] ports, such as [join [lrange $loose 0 2] {, }]"
    } else {
        list 1 "every signal port has a side"
    }
}

# the codes of taps l, l + lanes and so on leave beside lane row l, lane 0 at the north
check "tap pins by lane row" {
    set lanes 0
    foreach module [$block getModInsts] {
        if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane$} [$module getName] -> lane]} {
            set lanes [expr {max($lanes, $lane + 1)}]
        }
    }
    if {!$lanes} {
        error "no lane instances found"
    }
    set off {}
    set count 0
    for {set tap 0} {$tap < 16} {incr tap} {
        set lane [expr {$tap % $lanes}]
        if {![dict exists $regions lane_$lane]} {
            error "region lane_$lane not found"
        }
        set row [dict get $regions lane_$lane]
        for {set bit [expr {7 * $tap}]} {$bit < 7 * $tap + 7} {incr bit} {
            foreach bus {tap_i tap_q} {
                set bterm [$block findBTerm "$bus\[$bit\]"]
                if {$bterm eq "NULL"} {
                    error "port $bus\[$bit\] not found"
                }
                set box [$bterm getBBox]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                # pins spread over a lane's share of the core height move to
                # the nearest track, and the lane regions end on row edges, so
                # a pin may sit up to one track pitch beyond its region
                set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
                set pitch [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
                if {$y < [$row yMin] - $pitch || $y > [$row yMax] + $pitch} {
                    lappend off [format "%s (tap %d) at y %.2f um" [$bterm getName] $tap [expr {double($y) / $dbu}]]
                }
                incr count
            }
        }
    }
    if {[llength $off]} {
        list 0 "[llength $off] of $count outside their lane row, such as [join [lrange $off 0 2] {, }]"
    } else {
        list 1 "$count pins of 16 taps within the rows of their $lanes lanes"
    }
}

check "clock pins at the south middle" {
    set third [expr {([$die xMax] - [$die xMin]) / 3.0}]
    set figures {}
    set ok 1
    foreach port $middle_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "port $port not found"
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$x < [$die xMin] + $third || $x > [$die xMax] - $third || [port_edge $bterm] ne "south"} {
            set ok 0
        }
        lappend figures [format "%s at x %.2f um" $port [expr {$x / $dbu}]]
    }
    lappend figures [format "middle third %.2f to %.2f um" [expr {([$die xMin] + $third) / $dbu}] \
        [expr {([$die xMax] - $third) / $dbu}]]
    list $ok [join $figures {, }]
}

# routing layers
check "routing layer setting" {
    set file [open $config_file]
    set settings [read $file]
    close $file
    if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $settings -> setting]} {
        error "MAX_ROUTING_LAYER not set in $config_file"
    }
    list [expr {$setting eq $max_routing_layer}] \
        "MAX_ROUTING_LAYER $setting in $config_file (target $max_routing_layer)"
}

check "signal pin layers" {
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set above {}
    set highest 0
    foreach bterm $signal_ports {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                set highest [expr {max($highest, $level)}]
                if {$level > $top_level} {
                    lappend above "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength $above]} {
        list 0 "[llength $above] above $max_routing_layer, such as [join [lrange $above 0 2] {, }]"
    } else {
        list 1 "highest [[$tech findRoutingLayer $highest] getName], none above $max_routing_layer"
    }
}

check "power strap top layer" {
    set highest 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    if {!$highest} {
        error "no power straps found"
    }
    set layer [[$tech findRoutingLayer $highest] getName]
    list [expr {$layer eq $power_top_layer}] "$layer (target $power_top_layer)"
}

# read multiplexers beside the gradient bank
# cells below the band and in the edge strip pass too, and the margin allows
# for detailed placement, which runs without the band fences
check "read multiplexers in the east band" {
    if {![dict exists $regions east]} {
        error "region east not found"
    }
    set edge [expr {[[dict get $regions east] xMin] - $east_band_margin * $dbu}]
    set count 0
    set outside {}
    set deepest 0
    foreach inst [$block getInsts] {
        if {![string match u_gradient/* [cell_name $inst]]} continue
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set deepest [expr {max($deepest, [[dict get $regions east] xMin] - $x)}]
        if {$x < $edge} {
            lappend outside [cell_name $inst]
        }
    }
    if {!$count} {
        error "no u_gradient cells found"
    }
    set figure [format "%d u_gradient cells, the farthest %.2f um west of the east band (at most %s um)" \
        $count [expr {double($deepest) / $dbu}] $east_band_margin]
    if {[llength $outside]} {
        list 0 "[llength $outside] of $figure, such as [join [lrange $outside 0 2] {, }]"
    } else {
        list 1 $figure
    }
}

# scan
# buffer, inverter or neither, from the cell's Liberty function
set functions {}
proc cell_function {inst} {
    global functions
    set master [[$inst getMaster] getName]
    if {![dict exists $functions $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
            dict set functions $master buffer
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            dict set functions $master inverter
        } else {
            dict set functions $master ""
        }
    }
    return [dict get $functions $master]
}

proc is_clock_gate {inst} {
    global gate_cells
    return [string match $gate_cells [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc clock_input_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "CLOCK"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# port that a net comes from through buffers and clock gates, or nothing
proc root_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set net [clock_input_net $inst]
        } elseif {[cell_function $inst] eq "buffer"} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

check "clock-gate test pins" {
    set gates 0
    set loose {}
    foreach inst [$block getInsts] {
        if {![is_clock_gate $inst]} continue
        incr gates
        set pin [$inst findITerm $gate_test_pin]
        if {$pin eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $gate_test_pin"
        }
        set source [root_port [$pin getNet]]
        if {$source ne "scan_en"} {
            lappend loose "[cell_name $inst] ([expr {$source eq "" ? "not from a port" : "from $source"}])"
        }
    }
    if {!$gates} {
        error "no $gate_cells cells found"
    }
    if {[llength $loose]} {
        list 0 "[llength $loose] of $gates gates off scan_en, such as [join [lrange $loose 0 2] {, }]"
    } else {
        list 1 "$gates of $gates gates on scan_en"
    }
}

# flops outside the chains: the first stage of each sync_2ff and both flops
# of each reset_sync
set flops {}
set left_out {}
foreach module [$block getModInsts] {
    set kind [lindex [split [[$module getMaster] getName] \$] 0]
    if {$kind ni {sync_2ff reset_sync}} continue
    foreach inst [[$module getMaster] getInsts] {
        if {[[$inst getMaster] isSequential] && ($kind eq "reset_sync" || [string match *first_stage* [cell_name $inst]])} {
            dict set left_out $inst $kind
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
        lappend flops $inst
    }
}

# loads of a net and of the buffers and inverters that it drives, each as
# port or pin and its object
proc loads {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found port $port
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[cell_function $inst] ne ""} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads [$output getNet]]
                }
            }
        } else {
            lappend found pin $pin
        }
    }
    return $found
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    check "scan chain $chain" {
        set domain [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "port scan_in\[$chain\] not found or unconnected"
        }
        set net [$port getNet]
        set cells {}
        set faults {}
        while 1 {
            set next {}
            set end ""
            foreach {kind load} [loads $net] {
                if {$kind eq "port"} {
                    if {[string match scan_out* [$load getName]]} {
                        set end [$load getName]
                    }
                } elseif {[[$load getMTerm] getName] eq $scan_data_pin} {
                    lappend next [$load getInst]
                }
            }
            if {[llength $next] > 1} {
                error "splits after [llength $cells] flops into [llength $next] scan inputs"
            }
            if {![llength $next]} {
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $on_chain $flop]} {
                error "reaches [cell_name $flop] a second time"
            }
            dict set on_chain $flop $chain
            lappend cells $flop
            if {[dict exists $left_out $flop]} {
                lappend faults "holds the [dict get $left_out $flop] flop [cell_name $flop]"
            }
            set root [root_port [clock_input_net $flop]]
            if {$root ne $domain} {
                lappend faults "holds [cell_name $flop] clocked from [expr {$root eq "" ? "no port" : $root}]"
            }
            set output [$flop findITerm $scan_output_pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                error "stops at [cell_name $flop], whose $scan_output_pin is open"
            }
            set net [$output getNet]
        }
        if {$end ne "scan_out\[$chain\]"} {
            lappend faults [expr {$end eq "" ? "ends open" : "ends at $end"}]
        }
        dict set lengths $chain [llength $cells]
        if {[llength $faults]} {
            list 0 "[llength $cells] flops, [join [lrange $faults 0 2] {, }]"
        } else {
            list 1 "[llength $cells] $domain flops from scan_in\[$chain\] to scan_out\[$chain\]"
        }
    }
}

check "scan coverage" {
    set missing {}
    foreach flop $flops {
        if {![dict exists $on_chain $flop] && ![dict exists $left_out $flop]} {
            lappend missing [cell_name $flop]
        }
    }
    if {![dict size $left_out]} {
        error "no sync_2ff or reset_sync flops found"
    }
    set counted [expr {[llength $flops] - [dict size $left_out]}]
    if {[llength $missing]} {
        list 0 "[llength $missing] of $counted flops on no chain, such as [join [lrange $missing 0 2] {, }]"
    } else {
        list 1 "$counted flops on chains, [dict size $left_out] synchroniser and reset flops left out"
    }
}

check "scan chain balance" {
    set clk_lengths {}
    for {set chain 0} {$chain < $chains - 1} {incr chain} {
        if {![dict exists $lengths $chain]} {
            error "chain $chain not traced"
        }
        lappend clk_lengths [dict get $lengths $chain]
    }
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    list [expr {$spread <= $chain_balance}] \
        "chains 0 to [expr {$chains - 2}] hold [join $clk_lengths {, }] flops, spread $spread (at most $chain_balance)"
}

# macros
check "macros" {
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
        }
    }
    list [expr {$macros == 0}] "$macros blocks placed, the design has none"
}

finish
