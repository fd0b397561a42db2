read_db $::env(DATABASE)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
source scripts/cell_kind.tcl
set block [ord::get_db_block]
set scan_data_pin $::env(SCAN_DATA_PIN)

# scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversions on the way
proc reached {net inversions} {
    global scan_data_pin
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port [$port getName] $inversions]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq $scan_data_pin} {
            lappend found [list flop $inst $inversions]
            continue
        }
        set kind [pass_kind [$inst getMaster]]
        if {$kind eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[reached [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    return $found
}

# one line a chain: its number, then its flop count, inversions and flops,
# or the reason that it could not be traced
set chains [open $::env(CHAINS) w]
set in_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts $chains "$chain error: port scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$port getNet]
    set cells {}
    set inversions 0
    set fault ""
    set seen {}
    while 1 {
        set found [reached $net 0]
        if {[llength $found] != 1} {
            set fault "after [llength $cells] flops the chain reaches [llength $found] scan inputs or scan_out ports"
            break
        }
        lassign [lindex $found 0] kind object step
        incr inversions $step
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set fault "after [llength $cells] flops the chain ends at $object"
            }
            break
        }
        if {[dict exists $seen $object]} {
            set fault "the chain reaches [$object getName] a second time"
            break
        }
        dict set seen $object 1
        dict set in_chains $object 1
        lappend cells [$object getName]

        set outputs {}
        foreach pin [$object getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend outputs $pin
            }
        }
        if {[llength $outputs] != 1} {
            set fault "[$object getName] has [llength $outputs] connected outputs"
            break
        }
        set output [lindex $outputs 0]
        if {[regexp {^Q_?N$} [[$output getMTerm] getName]]} {
            incr inversions
        }
        set net [$output getNet]
    }
    if {$fault ne ""} {
        puts $chains "$chain error: $fault"
    } else {
        puts $chains "$chain [llength $cells] $inversions $cells"
    }
}
close $chains

# flops and latches that no chain reaches, clock gates aside
set outside [open $::env(OUTSIDE) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match $::env(GATE_PATTERN) [$master getName]]} continue
    if {![dict exists $in_chains $inst]} {
        puts $outside "[string map {\\ {}} [$inst getName]] [$master getName]"
    }
}
close $outside
