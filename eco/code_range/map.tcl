# the detector modules mapped to the kit's cells, as the ECO places them
set options {}
foreach lib $::env(CR_LIBERTY) {
    lappend options -liberty $lib
}
foreach cell $::env(CR_DONT_USE) {
    lappend options -dont_use $cell
}

set text ""
foreach module {code_clamp_lane code_clamp} {
    yosys design -reset
    yosys read_verilog -sv eco/code_range/code_clamp.sv
    yosys chparam -set INVERTED $::env(CR_INVERTED) $module
    yosys synth -flatten -top $module
    yosys abc {*}$options
    yosys opt_clean -purge
    yosys tee -o $::env(CR_CELLS).$module.stat stat
    yosys write_verilog -noattr -noexpr $::env(CR_CELLS).$module
    set file [open $::env(CR_CELLS).$module]
    append text [read $file]
    close $file
    file delete $::env(CR_CELLS).$module
}
set file [open $::env(CR_CELLS) w]
puts -nonewline $file $text
close $file
