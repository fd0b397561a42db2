# extracted slack of every endpoint in one mode (SP_MODE) at the slow and
# fast corners
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SP_DB)
set ::clock_tree_built 1
set mode $::env(SP_MODE)
if {[info exists ::env(SP_SDC)] && $::env(SP_SDC) ne ""} {
    read_sdc $::env(SP_SDC)
} else {
    read_sdc constraints/$::env(LEVEL)_$mode.sdc
}
source $::env(LAYER_PARASITICS_FILE)
foreach {corner file} $::env(SP_SPEF) {
    read_spef -corner $corner $file
}

set lines {}
foreach corner {slow fast} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $paths] == 0} {
            error "spares timing: no $side paths at $corner in $mode"
        }
        foreach path $paths {
            lappend lines [format "%s %s %s %.4f %s" $mode $corner $side [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
set file [open $::env(SP_OUT) w]
puts $file [join $lines \n]
close $file
puts "spares timing: [llength $lines] endpoint slacks written to $::env(SP_OUT)"
