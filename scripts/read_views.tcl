set check $::env(VIEW_CHECK)
set views $::env(VIEW_DIR)
set failed 0

proc result {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failed
    }
}

proc first_names {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text " and [expr {[llength $names] - 5}] more"
    }
    return $text
}

# kit
if {$check in {abstract power}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }

    # the netlist with power pins is linked against the LEF cells alone,
    # since the IHP Liberty has no supply pins and the reader would drop
    # their connections
    if {$check eq "abstract"} {
        foreach lib $::env(SLOW_LIBERTY) {
            read_liberty $lib
        }
    }
} else {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBERTY) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBERTY) {
        read_liberty -corner fast $lib
    }
}
puts "read_views: kit read"

# abstract and timing models
if {$check eq "abstract"} {
    read_lef $views/tap_adapt.lef
    set macro [[ord::get_db] findMaster tap_adapt]
    if {$macro eq "NULL"} {
        error "read_views: no macro tap_adapt in $views/tap_adapt.lef"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    result [expr {[$macro getType] eq "BLOCK"}] "LEF macro" [format "tap_adapt, class %s, %.3f x %.3f um" \
        [$macro getType] [expr {double([$macro getWidth]) / $dbu}] [expr {double([$macro getHeight]) / $dbu}]]

    read_verilog $views/tap_adapt.v
    link_design tap_adapt
    set ports {}
    set unloaded {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend unloaded [$bterm getName]
        }
    }

    # pins against the netlist's ports
    set supplies {}
    set missing {}
    set extra {}
    set direction {}
    set pins 0
    foreach port [dict keys $ports] {
        set mterm [$macro findMTerm $port]
        if {$mterm eq "NULL"} {
            lappend missing $port
        } elseif {[$mterm getIoType] ne [dict get $ports $port]} {
            lappend direction $port
        }
    }
    foreach mterm [$macro getMTerms] {
        incr pins
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [$mterm getSigType]
        } elseif {![dict exists $ports [$mterm getName]]} {
            lappend extra [$mterm getName]
        }
    }
    set kinds [lsort -unique [dict values $supplies]]
    set text "$pins pins, [dict size $ports] ports of the netlist and the supplies [join [dict keys $supplies] {, }]"
    if {[llength $missing] > 0} {
        set text "no pin for the ports [first_names $missing]"
    } elseif {[llength $extra] > 0} {
        set text "pins [first_names $extra] are not ports of the netlist"
    } elseif {[llength $direction] > 0} {
        set text "pins [first_names $direction] differ in direction from the netlist"
    } elseif {$kinds ne {GROUND POWER}} {
        set text "supply pins [dict keys $supplies], both POWER and GROUND are needed"
    }
    result [expr {[llength $missing] + [llength $extra] + [llength $direction] == 0 && $kinds eq {GROUND POWER}}] \
        "LEF pins" $text

    # pin layers against the floorplan targets
    source $::env(TARGETS)
    set tech [[ord::get_db] getTech]
    set top_signal_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set signal_layers {}
    set wrong {}
    foreach mterm [$macro getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        set name [$mterm getName]
        if {[dict exists $supplies $name]} {
            if {$power_top_layer ni $layers} {
                lappend wrong "$name on [join $layers { }]"
            }
            continue
        }
        if {[llength $layers] == 0} {
            lappend wrong "$name without shapes"
        }
        foreach layer $layers {
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level < 1 || $level > $top_signal_level} {
                lappend wrong "$name on $layer"
            }
            dict incr signal_layers $layer
        }
    }
    set counts {}
    dict for {layer count} $signal_layers {
        lappend counts "$layer ($count)"
    }
    if {[llength $wrong] == 0} {
        set text "signal pins on [join $counts {, }], up to $max_routing_layer; supply pins on $power_top_layer"
    } else {
        set text "[first_names $wrong]; signal pins belong up to $max_routing_layer, supply pins on $power_top_layer"
    }
    result [expr {[llength $wrong] == 0}] "LEF pin layers" $text

    # clocks and constants of the mode that the models were written in
    read_sdc $views/tap_adapt_func.sdc
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set constants {}
    foreach port [dict keys $ports] {
        if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} {
            lappend constants $port
        }
    }
    if {[llength $clocks] == 0} {
        error "read_views: no clock in $views/tap_adapt_func.sdc"
    }

    foreach corner {slow typ fast} {
        if {[catch {read_liberty $views/tap_adapt_$corner.lib} message]} {
            result 0 "Liberty $corner" "read_liberty failed with $message"
            continue
        }
        set cell [get_lib_cells -quiet tap_adapt_$corner/tap_adapt]
        if {$cell eq ""} {
            result 0 "Liberty $corner" "no cell tap_adapt in library tap_adapt_$corner"
            continue
        }

        # arcs by pin
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} continue
            set from [[$arc_set from] name]
            set to [[$arc_set to] name]
            dict lappend arcs $to [$arc_set role]
            if {$from in $clocks} {
                dict lappend arcs $from [$arc_set role]
            }
        }

        # every port a pin, and an arc at every port that is loaded and not constant
        set pin_names {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    lappend pin_names [[$members next] name]
                }
                $members finish
            } else {
                lappend pin_names [$port name]
            }
        }
        $iterator finish
        set expected [concat [dict keys $ports] [dict keys $supplies]]
        set missing {}
        foreach name $expected {
            if {$name ni $pin_names} {
                lappend missing $name
            }
        }
        set extra {}
        foreach name $pin_names {
            if {$name ni $expected} {
                lappend extra $name
            }
        }
        set without_arcs {}
        foreach port [dict keys $ports] {
            if {$port in $unloaded || $port in $constants || [dict exists $arcs $port]} continue
            lappend without_arcs $port
        }
        set clock_arcs {}
        set clocks_missing {}
        foreach clock $clocks {
            set roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
            set setup [llength [lsearch -all $roles setup]]
            set hold [llength [lsearch -all $roles hold]]
            set outputs [llength [lsearch -all $roles "Reg Clk to Q"]]
            if {$setup == 0 || $hold == 0 || $outputs == 0} {
                lappend clocks_missing $clock
            }
            lappend clock_arcs "$clock $setup setup, $hold hold, $outputs clock to output"
        }
        set text "[llength $pin_names] pins; arcs of [join $clock_arcs {; }];\
            [llength $unloaded] unloaded and [llength $constants] constant ports without arcs"
        if {[llength $missing] > 0} {
            set text "no pin for [first_names $missing]"
        } elseif {[llength $extra] > 0} {
            set text "pins [first_names $extra] are not ports of the netlist"
        } elseif {[llength $clocks_missing] > 0} {
            set text "clocks [join $clocks_missing {, }] lack setup, hold or clock-to-output arcs"
        } elseif {[llength $without_arcs] > 0} {
            set text "ports [first_names $without_arcs] have no arc"
        }
        set faults [expr {[llength $missing] + [llength $extra] + [llength $clocks_missing] + [llength $without_arcs]}]
        result [expr {$faults == 0}] "Liberty $corner" $text
    }
}

# netlist with power pins
if {$check eq "power"} {
    read_lef $views/tap_adapt.lef
    set macro [[ord::get_db] findMaster tap_adapt]
    if {$macro eq "NULL"} {
        error "read_views: no macro tap_adapt in $views/tap_adapt.lef"
    }
    read_verilog $views/tap_adapt_pg.v

    # no Liberty is read here, so every cell would be reported without one
    suppress_message ORD 2011
    link_design tap_adapt
    set block [ord::get_db_block]

    # ports against the abstract's pins
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    set pins {}
    set supplies {}
    foreach mterm [$macro getMTerms] {
        lappend pins [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getName] [$mterm getSigType]
        }
    }
    set missing {}
    foreach pin $pins {
        if {$pin ni $ports} {
            lappend missing $pin
        }
    }
    set extra {}
    foreach port $ports {
        if {$port ni $pins} {
            lappend extra $port
        }
    }
    set text "[llength $ports] ports, the pins of the abstract"
    if {[llength $missing] > 0} {
        set text "no port for the pins [first_names $missing]"
    } elseif {[llength $extra] > 0} {
        set text "ports [first_names $extra] are not pins of the abstract"
    }
    result [expr {[llength $missing] + [llength $extra] == 0}] "power netlist ports" $text

    # every supply pin of every cell on the port of its kind
    set unconnected {}
    set physical 0
    set instances 0
    foreach inst [$block getInsts] {
        incr instances
        set signals 0
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                incr signals
                continue
            }
            set net [$iterm getNet]
            set supply [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $kind} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$signals == 0} {
            incr physical
        }
    }
    set text "$instances cells, $physical of them without signal pins,\
        every supply pin on [join [dict keys $supplies] { or }]"
    if {[llength $unconnected] > 0} {
        set text "[llength $unconnected] supply pins not on a supply port of their kind: [first_names $unconnected]"
    }
    result [expr {$instances > 0 && [llength $unconnected] == 0}] "power netlist supplies" $text
}

# netlist, parasitics and constraints of one mode
if {$check in {func shift}} {
    read_verilog $views/tap_adapt.v
    link_design tap_adapt

    # loads without a driver
    set undriven {}
    foreach net [get_nets *] {
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            || [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] > 0
            || [get_ports -quiet [get_full_name $net] -filter "direction == input"] ne ""} continue
        lappend undriven [get_full_name $net]
    }
    set text "linked, [llength [get_cells *]] cells, [llength [get_ports *]] ports, every load driven"
    if {[llength $undriven] > 0} {
        set text "[llength $undriven] nets have loads and no driver: [first_names $undriven]"
    }
    result [expr {[llength $undriven] == 0}] "netlist $check" $text

    read_spef $views/tap_adapt.spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "read_views: report_parasitic_annotation gave no count"
    }

    # a driver without load has no net in the SPEF
    set names {}
    set partial_names {}
    set listing ""
    foreach line [split $report \n] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set listing names
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set listing partial_names
        } elseif {$listing ne "" && [string trim $line] ne ""} {
            lappend $listing [string trim $line]
        }
    }
    set loaded {}
    set unloaded_ports 0
    set unloaded_pins 0
    foreach name $names {
        set object [get_ports -quiet $name]
        set is_port [expr {$object ne ""}]
        if {!$is_port} {
            set object [get_pins -quiet $name]
        }
        if {$object eq ""} {
            lappend loaded $name
            continue
        }
        if {$is_port} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects $object]
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        } elseif {$is_port} {
            incr unloaded_ports
        } else {
            incr unloaded_pins
        }
    }
    set text "[llength [get_nets *]] nets; $unannotated drivers unannotated, each without load\
        ($unloaded_ports ports, $unloaded_pins cell outputs); $partial partially annotated"
    if {[llength $names] != $unannotated} {
        set text "$unannotated unannotated drivers counted, [llength $names] listed"
    } elseif {[llength $loaded] > 0} {
        set text "[llength $loaded] unannotated drivers with loads: [first_names $loaded]"
    } elseif {$partial > 0} {
        set text "$partial drivers partially annotated: [first_names $partial_names]"
    }
    result [expr {[llength $names] == $unannotated && [llength $loaded] == 0 && $partial == 0}] "SPEF $check" $text

    read_sdc $views/tap_adapt_$check.sdc
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    result [expr {[llength $clocks] > 0}] "SDC $check" "clocks [join $clocks {, }]"

    # the SDC is read in the library's time unit, the report is in ns
    set_cmd_units -time ns
    sta::redirect_string_begin
    report_checks -path_delay min_max -digits 3
    set report [sta::redirect_string_end]
    puts $report
    set worst {}
    foreach line [split $report \n] {
        regexp {^Path Type: (max|min)} $line -> type
        regexp {^Corner: (\S+)} $line -> corner
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {![dict exists $worst $type] || $slack < [lindex [dict get $worst $type] 0]} {
                dict set worst $type [list $slack $corner]
            }
        }
    }
    if {[dict exists $worst max] && [dict exists $worst min]} {
        lassign [dict get $worst max] setup setup_corner
        lassign [dict get $worst min] hold hold_corner
        result 1 "timing $check" "worst setup slack $setup ns ($setup_corner), worst hold slack $hold ns ($hold_corner)"
    } else {
        result 0 "timing $check" "report_checks gave no setup or no hold path"
    }
}

puts "read_views $check: done, $failed failed"
