read_db $::env(DATABASE)
source $::env(TARGETS)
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

# cell count by flavor, with fill, tap and decap cells left out
set counts {R 0 L 0 SL 0}
set left_out 0
set unknown {}
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_c* [$inst getName]]} {
        incr spares
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match -nocase *decap* $name]} {
        incr left_out
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown $name
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

report_item "cells by flavor" [expr {$total > 0 && [llength $unknown] == 0}] \
    [format "%d RVT, %d LVT, %d SLVT, %d spares among them; %d fill, tap and decap cells left out; %d of no flavor%s" \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] $spares $left_out [llength $unknown] \
        [expr {[llength $unknown] ? ", such as [lindex $unknown 0]" : ""}]]
if {$total == 0} {
    set total 1
}

set rvt [expr {100.0 * [dict get $counts R] / $total}]
report_item "RVT share" [expr {$rvt >= $rvt_share_min_pct}] [format "%.1f%% (at least %.1f%%)" $rvt $rvt_share_min_pct]

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
report_item "SLVT share" [expr {$slvt <= $slvt_share_max_pct}] [format "%.1f%% (at most %.1f%%)" $slvt $slvt_share_max_pct]

puts "check_vt_mix: $passed passed, $failed failed"
exit [expr {$failed > 0}]
