source $::env(PLATFORM_DIR)/setRC.tcl

# estimates at the sign-off corners
# sign-off takes maximum RC at the slow corner and minimum at the fast one,
# 12% either side of the nominal extraction, and the lane select and dither
# paths, where X1 cells drive wires of 0.07 to 0.09 pF, read 0.27 ns worse
# extracted at the slow corner than at global route, so the platform's
# values are scaled for each corner; nothing is timed before the floorplan
# has rows, so the nominal values serve there
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $file] \n]
close $file
set corner_factors {slow 1.12 fast 0.88}
if {[llength [[ord::get_db_block] getRows]] == 0} {
    set corner_factors {}
    set_wire_rc -clock -layers {Metal3 Metal4 Metal5}
}
foreach {corner factor} $corner_factors {
    foreach line $platform_lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
        set scaled {}
        set next_scaled 0
        foreach word $arguments {
            if {$next_scaled} {
                set word [expr {$word * $factor}]
            }
            set next_scaled [expr {$word in {-resistance -capacitance}}]
            lappend scaled $word
        }
        $command {*}$scaled -corner $corner
    }

    # clock wires on Metal3 to Metal5
    # the platform's estimate of 2.5 ohm/um is that of Metal2, against about
    # 0.9 on the layers that fastroute.tcl gives the clock nets
    set_wire_rc -clock -layers {Metal3 Metal4 Metal5} -corner $corner
}
