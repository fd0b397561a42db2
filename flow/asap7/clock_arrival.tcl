# the clock port and the clock gates, nearest first, above a register clock
# pin, through buffers and inverters
proc clock_source {pin} {
    set gates {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [string map {\\ {} /u_cell {}} [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [list [[lindex [$net getBTerms] 0] getName] $gates]
}

# rising clock arrival at a pin in ps for each scene, midway between the
# early and the late arrival, as the port budgets take it
proc clock_arrival {pin} {
    # the path iterator sees arrivals only once a search has run
    sta::worst_slack -max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
                dict lappend times $scene [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    set arrival {}
    dict for {scene values} $times {
        dict set arrival $scene [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
    return $arrival
}

# the registers that take an input port or drive an output port, through
# up to four levels of any combinational cell, as sign-off counts port
# registers; through buffers and inverters alone, the valid registers behind
# their synchronous-reset gates were missed and came out 170 ps early
proc port_registers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set registers {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                if {$forward ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend registers $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"
                        && [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $registers]
}

# those of the register clock pins given that belong to registers at the
# timed ports
proc port_register_pins {pins} {
    set pin_of {}
    foreach pin $pins {
        dict set pin_of [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
    }
    set found {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk pclk rst_n presetn scan_en}} continue
        foreach register [port_registers [get_full_name $port]] {
            if {[dict exists $pin_of $register]} {
                lappend found [dict get $pin_of $register]
            }
        }
    }
    return [lsort -unique $found]
}
