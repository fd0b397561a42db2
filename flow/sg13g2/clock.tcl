source flow/lib/cells.tcl
source flow/lib/placement.tcl

# rising clock arrival at a pin in ns for each corner, midway between the
# early and the late arrival
proc clock_arrival {pin} {
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} {
                dict lappend times $scene [expr {[$path arrival] * 1e9}]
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

# register clock pins below a clock net, through buffers and inverters, and
# through clock gates too unless gates is 0
proc clock_sinks {net {gates 1}} {
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ($gates && $master eq "sg13g2_slgcp_1")} {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            # an unconnected output gives the handle NULL
            if {$output ne "" && $output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output $gates]
            }
        } elseif {$master ne "sg13g2_slgcp_1"} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [dict get [clock_arrival $pin] slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach pin [$output getITerms] {
        if {[$pin getInst] ne $inst} {
            lappend loads $pin
        }
    }
    foreach pin [$inst getITerms] {
        $pin disconnect
    }
    foreach pin $loads {
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# constraints with the tree built
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# clock nets over the fanout limit
# where the sinks of a gate sit close together, the tree builder hangs up to
# 16 buffers on one driver, so their loads are split west to east behind new
# buffers of the driver's kind; a net with more than 64 loads then drives
# more than 8 new buffers, so the split repeats until no clock net is over
set block [ord::get_db_block]
set split 0
for {set pass 0} {$pass < 4} {incr pass} {
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend loads [list [lindex [[$pin getInst] getLocation] 0] [$pin getInst] [[$pin getMTerm] getName]]
            }
        }
        if {[llength $loads] > 8} {
            lappend over [list $net $loads]
        }
    }
    if {[llength $over] == 0} break
    foreach entry $over {
        lassign $entry net loads
        set master [[[$net getFirstOutput] getInst] getMaster]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set pins {}
            foreach load [lrange $loads $first [expr {$first + 7}]] {
                lappend pins [get_pins "[[lindex $load 1] getName]/[lindex $load 2]"]
            }
            # buffer and net names differ, or the netlist gets a cell and a
            # wire of one name
            insert_buffer -buffer_cell [$master getName] -load_pins $pins \
                -buffer_name clock_split_buffer_$split -net_name clock_split_net_$split
            incr split
        }
    }
}
puts "$split buffers split clock nets over 8 loads"

# delay buffers ahead of late subtrees
# the tree builder hung chains of up to eight delaybuf cells ahead of the
# configuration gates, whose registers then came out 0.2 to 0.3 ns after the
# clock's mean at the slow corner and launched late into the lane selects and
# the update thresholds. A delay buffer is taken out, the latest subtree
# first, while the mean of the registers below it stays at or after the
# clock's mean and none comes before the clock's earliest register. The
# configuration registers load only across the APB crossing, with over 4 ns
# to spare, and launch the block's longest paths (a 32-bit ripple sum into
# each update threshold), so below them only the earliest register bounds it.
proc configuration_only {sinks} {
    foreach pin $sinks {
        if {![string match u_config/* [get_full_name $pin]]} {
            return 0
        }
    }
    return 1
}

set arrivals {}
foreach pin [clock_sinks [get_nets clk]] {
    lappend arrivals [dict get [clock_arrival $pin] slow]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set removed 0
while {true} {
    set best {}
    foreach inst [$block getInsts] {
        if {![string match *delaybuf_* [$inst getName]]} continue
        set sinks [clock_sinks [get_nets -of_objects [get_pins [$inst getName]/X]]]
        if {[llength $sinks] == 0} continue
        set delay [expr {[dict get [clock_arrival [get_pins [$inst getName]/X]] slow] - \
            [dict get [clock_arrival [get_pins [$inst getName]/A]] slow]}]
        set times {}
        foreach pin $sinks {
            lappend times [dict get [clock_arrival $pin] slow]
        }
        set margin [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $delay - $mean}]
        if {[configuration_only $sinks]} {
            set margin [expr {$margin + $mean - $earliest}]
        }
        if {$margin >= 0 && [tcl::mathfunc::min {*}$times] - $delay >= $earliest &&
            ($best eq "" || $margin > [lindex $best 1])} {
            set best [list $inst $margin [llength $sinks] $delay]
        }
    }
    if {$best eq ""} break
    lassign $best inst margin count delay
    puts [format "removed %s: %d registers %.3f ns earlier, %.3f ns to spare" \
        [$inst getName] $count $delay $margin]
    remove_clock_buffer $inst
    incr removed
    estimate_parasitics -placement
}
puts "$removed delay buffers removed"

# update thresholds later
# the threshold sum, a 32-bit ripple adder from the configuration deadband,
# took 5.7 ns at the slow corner with global-route wires, more than the period
# less setup and uncertainty, while the compare that the threshold registers
# launch had 2 ns to spare; their leaf nets get a chain of buffers in front of
# those registers, a level at a time, until they come 0.5 ns later. The
# buffer next to the registers is an sg13g2_buf_4, since sg13g2_buf_1 there
# left 136 clock pins at 203 ps of slew against 150 ps at the typical corner;
# the levels before it drive one buffer each.
set thresholds [get_pins -hierarchical u_update/gen_component*threshold_q*/CLK]
set start [mean_arrival $thresholds]
set leaves {}
foreach pin $thresholds {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set fronts [dict values $leaves]
set delayed 0
for {set level 0} {$level < 6 && [mean_arrival $thresholds] < $start + 0.5} {incr level} {
    set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_1"}]
    set next {}
    foreach pins $fronts {
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name threshold_clock_buffer_$delayed -net_name threshold_clock_net_$delayed
        set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
        lappend next [get_pins [$buffer getName]/A]
        incr delayed
    }
    set fronts $next
    estimate_parasitics -placement
}
puts [format "%d buffers delay the update thresholds by %.3f ns" $delayed [expr {[mean_arrival $thresholds] - $start}]]

# input registers to the mean arrival
# the history gate's compact subtree comes out about 0.2 ns ahead of the mean
# at the slow corner, and the port budgets count from the mean, so the input
# registers behind it get one sg13g2_buf_2 at a time on their leaf nets
set mean [mean_arrival [clock_sinks [get_nets clk]]]
set added 0
for {set round 0} {$round < 3} {incr round} {
    set early {}
    foreach port [get_ports {s_ref_tdata* s_res_tdata*}] {
        set register [port_register [get_full_name $port]]
        if {$register eq ""} continue
        set pin [get_pins [$register getName]/CLK]
        if {[dict get [clock_arrival $pin] slow] < $mean - 0.06} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    dict for {net pins} $early {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
            -buffer_name input_clock_buffer_$added -net_name input_clock_net_$added
        incr added
    }
    estimate_parasitics -placement
}
puts "$added buffers delay the input registers"

# scan enable
# held at 0, scan_en gets no buffer tree because repair_design skips constant
# nets, and placement left one sg13g2_buf_1 driving 4,425 pins
unset_case_analysis [get_ports scan_en]
# scan_en changes only between shift and capture, at the 40 ns shift period
set_false_path -setup -from [get_ports scan_en]

# rebuffer chains
# repair_timing strings rebuffer cells one after another on side paths, and
# with a margin of 0.4 ns here it left 112 of them in chains, up to 28 in a
# row (3.4 ns) ahead of the update thresholds; chained ones are removed and
# setup is repaired without rebuffering
proc remove_rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set chained [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [string match *rebuffer* [[$load getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers with no names would strip every buffer, the clock tree too
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    puts "[llength $names] chained rebuffer cells removed"
}

# repair
# the placement estimate read the lane select paths 0.4 to 0.5 ns faster
# than the extracted layout at the slow corner (weak drivers of select wires
# 500 um long), and repair at global route cannot rebuffer, so setup is
# repaired here with that margin
remove_rebuffer_chains
set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap,clone,split
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup_margin 0.4
detailed_placement
check_placement
global_connect

source flow/sg13g2/clock_report.tcl
