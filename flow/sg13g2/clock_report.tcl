set ::scenes {slow fast}

# timing
set lines [list "timing in ns"]
foreach scene $::scenes {
    lappend lines [format "%-5s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
# the violation counts crash unless a check report has run first
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/clock_tree_checks.txt
lappend lines [format "slew, capacitance and fanout violations: %d %d %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]] ""

set ::arrival {}
foreach pin [concat [clock_sinks [get_nets clk]] [clock_sinks [get_nets pclk]]] {
    dict set ::arrival $pin [clock_arrival $pin]
}

# min, max, mean and skew of the insertion delay over the pins, in each corner
proc latency_line {name pins} {
    global arrival scenes
    set line [format "%-26s %6d" $name [llength $pins]]
    foreach scene $scenes {
        set times {}
        foreach pin $pins {
            lappend times [dict get $arrival $pin $scene]
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        append line [format "   %6.3f %6.3f %6.3f %6.3f" $low $high \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
    }
    return $line
}

lappend lines "insertion delay in ns, rising edge, midway between early and late" \
    [format "%-26s %6s   %-27s   %-27s" subtree flops "slow: min max mean skew" "fast: min max mean skew"]

# by clock, then by gated subtree
set root_gates {}
set under_root {}
set leaf_gates {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set name [string map {\\ {} /u_cell {}} [get_full_name $gate]]
    set sinks [clock_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    if {$name eq "u_history_gate" || [string match {gen_lane\[*\].u_lane_gate} $name]} {
        dict set root_gates $name $sinks
        foreach pin $sinks {
            dict set under_root $pin 1
        }
    } else {
        lappend leaf_gates $sinks
    }
}
foreach clock {clk pclk} {
    set sinks [clock_sinks [get_nets $clock]]
    lappend lines [latency_line $clock $sinks] [latency_line "  ungated" [clock_sinks [get_nets $clock] 0]]
    set leaf_pins {}
    foreach gated $leaf_gates {
        if {[lindex $gated 0] in $sinks && ![dict exists $under_root [lindex $gated 0]]} {
            lappend leaf_pins {*}$gated
        }
    }
    lappend lines [latency_line "  leaf gates" $leaf_pins]
    if {$clock eq "clk"} {
        dict for {name gated} $root_gates {
            lappend lines [latency_line "  $name" $gated]
        }
    }
}

# port registers against the mean
lappend lines "" "port registers, farthest from the mean of their clock"
foreach clock {clk pclk} {
    set sinks [clock_sinks [get_nets $clock]]
    set pin_of {}
    foreach pin $sinks {
        dict set pin_of [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
    }
    set port_pins {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in {clk pclk rst_n presetn scan_en}} continue
        set register [port_register [get_full_name $port]]
        if {[dict exists $pin_of $register]} {
            lappend port_pins [dict get $pin_of $register]
        }
    }
    set port_pins [lsort -unique $port_pins]
    foreach scene $::scenes {
        set sum 0.0
        foreach pin $sinks {
            set sum [expr {$sum + [dict get $::arrival $pin $scene]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        set worst {0.0 {}}
        foreach pin $port_pins {
            set offset [expr {[dict get $::arrival $pin $scene] - $mean}]
            if {abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset [get_full_name $pin]]
            }
        }
        lappend lines [format "%-5s %-5s %4d registers, mean %.3f ns, worst %+.3f ns at %s" \
            $clock $scene [llength $port_pins] $mean {*}$worst]
    }
}

# cells
set cells {}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical_cell $inst]} continue
    lappend cells $inst
    if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        incr buffers
    }
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lappend lines "" [format "cells %d (buffers %d), cell area %.1f um2, utilization %.1f%%" [llength $cells] $buffers \
    [cells_area $cells] [expr {100.0 * [cells_area $cells] * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

set file [open $::env(REPORTS_DIR)/clock_tree.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
