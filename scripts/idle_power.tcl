read_db $::env(DATABASE)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_sdc $::env(SDC)
source $::env(TARGETS)
source scripts/cell_kind.tcl
set block [ord::get_db_block]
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

# gated flops
proc clock_source {net} {
    global gate_pattern
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return open
        }
        set inst [$driver getInst]
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            return gate
        }
        if {[pass_kind [$inst getMaster]] eq ""} {
            return [[$inst getMaster] getName]
        }
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return open
}

set gate_pattern $::env(GATE_PATTERN)
set flops 0
set gated 0
set sources {}
# spare flops have their clock tied low and are counted apart
set spare_pattern [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : ""}]
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match $gate_pattern [$master getName]]} continue
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
        incr spares
        continue
    }
    incr flops
    set clock_pin NULL
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "CLOCK"} {
            set clock_pin $pin
        }
    }
    set source [expr {$clock_pin eq "NULL" ? "open" : [clock_source [$clock_pin getNet]]}]
    dict incr sources $source
    if {$source eq "gate"} {
        incr gated
    }
}
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
report_item "gated flops" [expr {$flops > 0 && $share >= $gated_share_min_pct}] \
    [format "%d of %d, %.1f%% (at least %.1f%%); clock sources %s; %d spare flops apart" $gated $flops $share \
        $gated_share_min_pct $sources $spares]

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    source $::env(SET_RC)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# power over each window
# a pin that the trace misses keeps a default activity, so at most 1% of the
# pins may be missed
array set no_keys {}
set scene [sta::parse_scene no_keys]
set power {}
foreach run {workload idle} {
    read_vcd -scope $::env(SCOPE) $::env([string toupper $run]_VCD)
    with_output_to_variable annotation {
        report_activity_annotation
    }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missed]} {
        report_item "$run power" 0 "activity annotation not read: $annotation"
        dict set power $run 0
        continue
    }
    set missed_pct [expr {100.0 * $missed / max(1, $annotated + $missed)}]
    set total [lindex [sta::design_power $scene] 3]
    dict set power $run $total
    report_item "$run power" [expr {$total > 0 && $missed_pct <= 1.0}] \
        [format "%.3f mW over %s, %d pins from the trace, %d (%.2f%%) without" [expr {$total * 1e3}] \
            $::env([string toupper $run]_WINDOW) $annotated $missed $missed_pct]
}

set workload [dict get $power workload]
set ratio [expr {$workload > 0 ? 100.0 * [dict get $power idle] / $workload : 100.0}]
report_item "idle ratio" [expr {$ratio <= $idle_ratio_max_pct}] \
    [format "%.1f%% of full load (at most %.1f%%), typical corner, parasitics %s" $ratio $idle_ratio_max_pct $parasitics]

puts "check_idle_power: $passed passed, $failed failed"
exit [expr {$failed > 0}]
