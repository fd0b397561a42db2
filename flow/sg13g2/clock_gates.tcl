source flow/lib/cells.tcl
source flow/lib/placement.tcl

# leaf clock gates at their registers
# placement leaves them beside their enable logic, mostly in the south band
# and up to 550 um from their registers, which made their subtrees 0.3 ns late
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getPlacementStatus] eq "FIRM"} continue
    set xs {}
    set ys {}
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            set box [[$pin getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_fixed $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}
