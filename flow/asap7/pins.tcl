set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# streams on the west, the reference beside history segment 0 and the residual across the middle half
place_edge_pins west [concat s_ref_tvalid [bus_bits s_ref_tdata 0 15]] \
    [expr {$core_north - $segment_height}] $core_north M4
place_edge_pins west [concat s_res_tvalid [bus_bits s_res_tdata 0 31]] \
    [expr {$south_top + $upper_height / 4}] [expr {$core_north - $upper_height / 4}] M4

# tap codes on the east, the taps of lane l (l, l + lanes and so on) beside lane row l
for {set lane 0} {$lane < $lanes} {incr lane} {
    set ports {}
    for {set tap $lane} {$tap < 16} {incr tap $lanes} {
        lappend ports {*}[bus_bits tap_i [expr {7 * $tap}] [expr {7 * $tap + 6}]] \
            {*}[bus_bits tap_q [expr {7 * $tap}] [expr {7 * $tap + 6}]]
    }
    set top [expr {$core_north - $lane * $lane_height}]
    place_edge_pins east $ports [expr {$top - $lane_height}] $top M4
}

# apb west of the clocks, which enter at the south middle, then resets and scan
place_edge_pins south [concat psel penable pwrite [bus_bits paddr 0 11] [bus_bits pwdata 0 31] \
    [bus_bits prdata 0 31] pready pslverr presetn] [expr {$core_west + 4}] [expr {$die_middle - 2}] M5
place_edge_pins south {pclk clk} [expr {$die_middle - 2}] [expr {$die_middle + 2}] M5
set scan_ports scan_en
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south [concat rst_n $scan_ports] [expr {$die_middle + 2}] [expr {$core_east - 4}] M5

# place_pin keeps a location as given, off the routing tracks, and centres
# the pin on the die edge, so the router found no path to 29 of them
# (DRT-0255). Each pin moves to the nearest track of its layer, just inside
# the die.
foreach bterm [$block getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$tracks getGridPatternX 0] origin count step
        set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
    } else {
        lassign [$tracks getGridPatternY 0] origin count step
        set y [expr {$origin + round(double($y - $origin) / $step) * $step}]
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
}
