source flow/lib/cells.tcl

# parasitics of the routed block for both corners
# extracted from a copy in another session (final_extract.tcl says why); the
# final report extracts again once the swaps are done, which change no wire
set spef $::env(OBJECTS_DIR)/vt_swap.spef
# hook scripts are sourced inside a procedure, so the procedures below reach
# the file through a global
set ::vt_spef $spef
set ::env(EXTRACT_DB) $::env(OBJECTS_DIR)/vt_swap.odb
set ::env(EXTRACT_SPEF) $spef
write_db $::env(EXTRACT_DB)
exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -exit -no_splash -threads 1 \
    flow/asap7/final_extract.tcl >& $::env(OBJECTS_DIR)/vt_swap_extract.log
file delete $::env(EXTRACT_DB)
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

# flavour of a master, R, L or SL, or none
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}

proc flavour_master {master vt} {
    return [[ord::get_db] findMaster [regsub {(R|L|SL)$} [$master getName] $vt]]
}

# worst setup slack over both corners through a cell, in ps
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# cells by flavour, fill, taps and decap cells aside
proc flavour_line {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set vt [flavour [$inst getMaster]]
        if {$vt ne "" && ![is_physical_cell $inst]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [format "RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%) of %d cells" \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $total]
}

proc timing_line {} {
    return [format "setup WNS %.1f ps at slow, %.1f ps at fast; hold WNS %.1f ps at slow, %.1f ps at fast; leakage %.3f mW at slow" \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast] \
        [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast] \
        [expr {1e3 * [lindex [sta::design_power [sta::find_scene slow]] 2]}]]
}

set lines [list "before: [flavour_line]" "before: [timing_line]"]

# setup repair by flavour, an ECO that changes no wire
# Routing left a few slow-corner paths short of setup. Each cell on a failing
# path goes one flavour faster (R to L, L to SL), worst path first, and the
# swap stays only if the path's slack grows and no hold slack through the
# cell falls below the guard. ASAP7's flavours share each footprint and pin
# shape, so the routed wires still fit.
proc faster {vt} {
    return [dict get {R L L SL SL {}} $vt]
}

proc cell_hold_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc is_clock_cell {cell} {
    foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set hold_guard 2.0
set faster_swaps {}
for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    if {[llength $ends] == 0} break
    # paths go stale at the first swap, so their cells and endpoints are
    # listed first
    set failing {}
    foreach end $ends {
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            # a port is no cell
            if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] != 1} continue
            lappend cells $inst
        }
        lappend failing [list [get_property $end endpoint] $cells]
    }
    set swapped_this_round 0
    foreach entry $failing {
        lassign $entry endpoint insts
        foreach inst $insts {
            set cell [sta::sta_to_db_inst $inst]
            set original [$cell getMaster]
            set vt [flavour $original]
            # flops, clock gates and the clock tree keep their flavour, as in
            # the recovery below
            if {$vt eq "" || [faster $vt] eq "" || [$original isSequential] || [is_clock_cell $cell]} continue
            if {[flavour_master $original [faster $vt]] eq "NULL"} continue
            set before [get_property $endpoint slack_max]
            $cell swapMaster [flavour_master $original [faster $vt]]
            if {[get_property $endpoint slack_max] > $before && [cell_hold_slack $inst] >= $hold_guard} {
                if {![dict exists $faster_swaps $cell]} {
                    dict set faster_swaps $cell $original
                }
                incr swapped_this_round
            } else {
                $cell swapMaster $original
            }
        }
    }
    puts [format "setup by flavour, round %d: %d endpoints failing, %d swaps, slow setup WNS %.1f ps" \
        $round [llength $failing] $swapped_this_round [sta::worst_slack -max -scene slow]]
    if {$swapped_this_round == 0} break
}
lappend lines [format "setup by flavour: %d cells made faster" [dict size $faster_swaps]] \
    "after setup repair: [flavour_line]" "after setup repair: [timing_line]"

# swaps to a higher threshold by slack
# The ECO stage's final report (VT_RECOVERY=done) keeps the flavours that the
# first final report recovered, since its repairs come after them.
set recover [expr {![info exists ::env(VT_RECOVERY)] || $::env(VT_RECOVERY) ne "done"}]
# Cells with the most setup slack go first, each to RVT if the worst path
# through it keeps the guard band, else to LVT. Flops, clock gates and the
# clock tree keep their flavour, so the tree's arrivals and the port budgets
# stay as closed.
set guard 15.0
set candidates {}
foreach inst [sta::network_leaf_instances] {
    if {!$recover} break
    set cell [sta::sta_to_db_inst $inst]
    set master [$cell getMaster]
    if {[flavour $master] ni {L SL} || [$master isSequential] || [is_physical_cell $cell]} continue
    set clock 0
    foreach pin [$cell getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} continue
    set slack [cell_slack $inst]
    if {$slack > $guard} {
        lappend candidates [list $slack $inst $cell]
    }
}

set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst cell
    set original [$cell getMaster]
    foreach vt [expr {[flavour $original] eq "SL" ? {R L} : {R}}] {
        $cell swapMaster [flavour_master $original $vt]
        if {[cell_slack $inst] >= $guard} {
            dict set swapped $cell $original
            break
        }
        $cell swapMaster $original
    }
}

# slower edges can break a slew or capacitance limit, so the driver of each
# pin over a limit that was swapped goes back, until no swap is to blame
proc limit_drivers {} {
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/vt_swap_checks.txt
    set file [open $::env(REPORTS_DIR)/vt_swap_checks.txt]
    set drivers {}
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [sta::sta_to_db_pin [get_pins $name]]
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    close $file
    return [lsort -unique $drivers]
}

# the parasitics are read again before each check: after thousands of swaps
# the session's own timing read 570 ps worse than a fresh extraction of the
# same database
proc read_parasitics {} {
    foreach scene {slow fast} {
        read_spef -corner $scene $::vt_spef
    }
}

set reverted 0
set changed 1
while {$changed} {
    set changed 0
    read_parasitics
    foreach cell [limit_drivers] {
        if {[dict exists $swapped $cell]} {
            $cell swapMaster [dict get $swapped $cell]
            dict unset swapped $cell
            incr reverted
            set changed 1
        }
    }
}
read_parasitics

# slew misses that no swap caused
# A weak driver on a long routed wire (an INVx1 into the update unit) can
# miss the slow corner's slew limit without any swap; each such driver goes
# one flavour faster, which keeps its footprint and sharpens its edge.
set sharpened 0
for {set round 0} {$round < 3} {incr round} {
    set drivers [limit_drivers]
    set changed 0
    foreach cell $drivers {
        set master [$cell getMaster]
        set vt [flavour $master]
        if {$vt eq "" || [faster $vt] eq "" || [is_clock_cell $cell]} continue
        set target [flavour_master $master [faster $vt]]
        if {$target eq "NULL"} continue
        $cell swapMaster $target
        dict unset swapped $cell
        incr sharpened
        set changed 1
    }
    if {!$changed} break
    read_parasitics
}

lappend lines [format "%d cells swapped, %d of them taken back for slew or capacitance" \
    [expr {[dict size $swapped] + $reverted}] $reverted] \
    [format "%d drivers one flavour faster for slew, %d drivers still over a limit" $sharpened \
        [llength [limit_drivers]]] \
    "after: [flavour_line]" "after: [timing_line]"
set file [open $::env(REPORTS_DIR)/vt_swap.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
