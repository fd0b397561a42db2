# streams on the west, the reference beside history segment 0 and the residual across the middle rows
place_edge_pins west [concat s_ref_tvalid [bus_bits s_ref_tdata 0 15]] \
    [expr {$core_north - $segment_height}] $core_north Metal3
place_edge_pins west [concat s_res_tvalid [bus_bits s_res_tdata 0 31]] \
    [expr {$south_top + $upper_height / 4}] [expr {$south_top + 3 * $upper_height / 4}] Metal3

# tap codes on the east, the taps of lane l (l, l + lanes and so on) beside lane row l
for {set lane 0} {$lane < $lanes} {incr lane} {
    set ports {}
    for {set tap $lane} {$tap < 16} {incr tap $lanes} {
        lappend ports {*}[bus_bits tap_i [expr {7 * $tap}] [expr {7 * $tap + 6}]] \
            {*}[bus_bits tap_q [expr {7 * $tap}] [expr {7 * $tap + 6}]]
    }
    set row_top [expr {$core_north - $lane * $row_height}]
    place_edge_pins east $ports [expr {$row_top - $row_height}] $row_top Metal3
}

# Chain i is stitched through the i-th of seven stripes of equal flop count,
# up its west half and down its east half, so its ports sit at the stripe's
# corners. Chain 7 holds the pclk flops and leaves beside the apb ports.
set stripe [expr {$core_width / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set stripe_west [expr {$core_west + $chain * $stripe}]
    place_edge_pins south "scan_in\[$chain\]" $stripe_west [expr {$stripe_west + 8}] Metal2
    place_edge_pins south "scan_out\[$chain\]" [expr {$stripe_west + $stripe - 8}] [expr {$stripe_west + $stripe}] Metal2
}

# clocks, resets and scan enable at the south middle
set middle [expr {$core_west + $core_width / 2}]
place_edge_pins south {rst_n scan_en clk pclk presetn} [expr {$middle - 10}] [expr {$middle + 10}] Metal2

# apb inside stripe 4, toward the read multiplexers in the east band
place_edge_pins south [concat {scan_in[7]} psel penable pwrite [bus_bits paddr 0 11] [bus_bits pwdata 0 31] \
    [bus_bits prdata 0 31] pready pslverr {scan_out[7]}] \
    [expr {$core_west + 4 * $stripe + 16}] [expr {$core_west + 5 * $stripe - 16}] Metal2

# pins on tracks and inside the die
# place_pin keeps a location as given, off the 5 nm grid, where the router
# stops (DRT-0416), and centres the pin on the die edge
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
