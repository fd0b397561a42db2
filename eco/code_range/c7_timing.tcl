# slack of the c7 paths into the tap-code registers, with the parasitics of
# a routed database, in one mode (C7_MODE) at the slow and fast corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(C7_DB)
set ::clock_tree_built 1
set mode $::env(C7_MODE)
read_sdc constraints/$::env(LEVEL)_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach {corner file} $::env(C7_SPEF) {
    read_spef -corner $corner $file
}

# worst slack to the pins, or none where no path is timed
proc worst {pins side corner} {
    set worst ""
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay $side -corner $corner]
        if {$path ne ""} {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

# registers by bus and bit; bit b of tap k is flop 7k + b
set data_pins {}
foreach cell [get_cells u_update/code_*] {
    if {[regexp {^u_update/code_([iq])\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> bus index]} {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        if {$pin ne ""} {
            dict lappend data_pins code_$bus [expr {$index % 7}] $pin
        }
    }
}

set lines [list "mode $mode, slack in ns: setup at slow, hold at fast"]
lappend lines [format "%-16s %9s %9s" "pins" "setup" "hold"]
foreach bus {code_i code_q} {
    for {set bit 0} {$bit < 7} {incr bit} {
        set pins [lmap {b pin} [dict get $data_pins $bus] {expr {$b == $bit ? $pin : [continue]}}]
        if {[llength $pins] != 16} {
            error "c7: [llength $pins] registers of $bus bit $bit found, not 16"
        }
        lappend lines [format "%-16s %9s %9s" "$bus bit $bit D" [worst $pins max slow] [worst $pins min fast]]
    }
}

# signals that a clamp could read a stage earlier: the code flops' outputs
# (their clock-to-output paths end at the next stage) and the move flags
foreach {label pattern} {"move flags D" "u_update/move_*_q*/D"} {
    set pins [get_pins -quiet $pattern]
    lappend lines [format "%-16s %9s %9s" $label [worst $pins max slow] [worst $pins min fast]]
}

# every endpoint of the mode
foreach {side corner label} {max slow "all setup" min fast "all hold"} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -corner $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne ""} {
        set worst [format %.3f $worst]
    }
    if {$worst eq ""} {
        set worst none
    }
    lappend lines [format "%-16s %9s" $label $worst]
}

# the worst path into bit 0 at the slow corner
set pins {}
foreach bus {code_i code_q} {
    lappend pins {*}[lmap {b pin} [dict get $data_pins $bus] {expr {$b == 0 ? $pin : [continue]}}]
}
# each register's bit 0, with the cell that drives it
lappend lines [format "%-34s %9s %9s  %s" "bit 0 D" "setup" "hold" "driver"]
foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend lines [format "%-34s %9s %9s  %s" [get_full_name [get_cells -of_objects $pin]] \
        [worst $pin max slow] [worst $pin min fast] [get_property [get_cells -of_objects $driver] ref_name]]
}

set file [open $::env(C7_OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
report_checks -to $pins -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $::env(C7_OUT)
report_checks -to $pins -path_delay min -corner fast -fields {fanout cap slew} -digits 3 >> $::env(C7_OUT)
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $::env(C7_OUT)
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 3 >> $::env(C7_OUT)
