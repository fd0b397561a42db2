read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every spare by kind and every start cell, centres in microns
set file [open $::env(POSITIONS) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set type [[$inst getMaster] getType]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
        puts $file [format "spare %s %s %.3f %.3f" $kind $name $x $y]
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        puts $file [format "cell - %s %.3f %.3f" $name $x $y]
    }
}
close $file
