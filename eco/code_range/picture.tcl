# the east band of the ECO's result, with the new cells highlighted
foreach name {PICTURE_DB PICTURE_CELLS PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "picture: $name is not set"
    }
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set handle [open $::env(PICTURE_CELLS)]
set ::picture_cells {}
foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(PICTURE_DB)"
    }
    lappend ::picture_cells $inst
}
close $handle
if {[llength $::picture_cells] == 0} {
    error "picture: no new cells listed in $::env(PICTURE_CELLS)"
}

# the new cells' extent, widened by a tenth of the die's width
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {0.1 * ([$die xMax] - [$die xMin])}]
set box [[lindex $::picture_cells 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $::picture_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set ::picture_area [lmap value [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
    [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]] {expr {$value / double($units)}}]
puts "picture: [llength $::picture_cells] new cells, area $::picture_area um"

gui::show "source eco/code_range/picture_view.tcl" false
