# the whole layout with the spare cells highlighted
foreach name {PICTURE_DB PICTURE_SPARES PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "picture: $name is not set"
    }
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set handle [open $::env(PICTURE_SPARES)]
set ::picture_cells {}
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    set name [lindex [split $line ,] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(PICTURE_DB)"
    }
    lappend ::picture_cells $inst
}
close $handle
if {[llength $::picture_cells] == 0} {
    error "picture: no spares listed in $::env(PICTURE_SPARES)"
}
puts "picture: [llength $::picture_cells] spares"

gui::show "source eco/spares/picture_view.tcl" false
