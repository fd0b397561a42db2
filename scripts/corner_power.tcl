read_db $::env(DATABASE)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
# constraints with the built clock tree propagated, as sign-off times power
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]
set corner $::env(CORNER)

# every cell with a function has a model at this corner
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set object [[ord::get_db] findMaster $master]
    if {[$object getType] in {CORE_WELLTAP CORE_SPACER} || [string match -nocase *decap* $master]} continue
    if {[get_lib_cells -quiet */$master] eq ""} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    puts "FAIL $corner: no Liberty cell for [llength $missing] masters, such as [lindex $missing 0]"
    exit 1
}

# parasitics, with the wire capacitance scaled to the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor $::env(WIRE_FACTOR)
adjust_rc -res_factor 1 -cc_factor $factor -gndc_factor $factor
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# power over each window
# a pin that the trace misses keeps a default activity, so at most 1% of the
# pins may be missed
array set no_keys {}
set scene [sta::parse_scene no_keys]
foreach run {workload idle} {
    read_vcd -scope $::env(SCOPE) $::env([string toupper $run]_VCD)
    with_output_to_variable annotation {
        report_activity_annotation
    }
    if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missed]} {
        puts "FAIL $corner $run: activity annotation not read: $annotation"
        exit 1
    }
    set missed_pct [expr {100.0 * $missed / max(1, $annotated + $missed)}]
    if {$annotated == 0 || $missed_pct > 1.0} {
        puts [format "FAIL %s %s: %d pins from the trace, %d (%.2f%%) without" $corner $run $annotated $missed $missed_pct]
        exit 1
    }
    lassign [sta::design_power $scene] internal switching leakage total
    if {![string is double -strict $total] || ![string is double -strict $leakage] || $total <= 0 || $leakage < 0} {
        puts "FAIL $corner $run: power not read: [sta::design_power $scene]"
        exit 1
    }
    puts [format "FIGURE power_%s_%s_mw %.4f" $corner $run [expr {$total * 1e3}]]
    puts [format "FIGURE leakage_%s_%s_mw %.5f" $corner $run [expr {$leakage * 1e3}]]
    puts [format "FIGURE missed_pins_%s_%s_pct %.2f" $corner $run $missed_pct]
}
