source flow/lib/cells.tcl

# parasitics of each corner
# the extraction rules hold one nominal corner, and sign-off takes maximum RC
# at the slow corner and minimum at the fast one, 12% either side
foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    # adjust_rc scales by the ratio to its last factor, which goes back to 1
    adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# timing under the flow's constraints, then with scan_en at 0 as in sign-off
set lines {}
foreach mode {flow func} {
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    foreach scene {slow fast} {
        lappend lines [format "%-4s %-4s setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f" $mode $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_checks.txt
lappend lines [format "slew, capacitance and fanout violations: %d %d %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# router markers and antennas
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
lappend lines "router violations $markers, nets breaking antenna rules [check_antennas]"

# area
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical_cell $inst]} {
        lappend cells $inst
    }
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lappend lines [format "cells %d, cell area %.1f um2, utilization %.1f%%" [llength $cells] [cells_area $cells] \
    [expr {100.0 * [cells_area $cells] * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

set file [open $::env(REPORTS_DIR)/final.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

gui::show "source flow/sg13g2/final_picture.tcl" false
