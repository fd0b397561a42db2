# Hand-off views of a routed level, one corner or one mode to a session.
#
# With several corners loaded, a timing model of the fast corner got the slow
# corner's clock-to-output, which hides hold misses at the top, so each corner
# is written in a session of its own (make views runs this once a corner).
#
# Environment: VIEW_CORNER (slow, typ or fast), VIEW_MODE (func or shift),
# VIEW_DIR (output folder), LEVEL, RESULTS_DIR and the flow's library lists.
# Writes, for mode func, tap_adapt_CORNER.lib; at typ also tap_adapt.lef,
# tap_adapt.v and tap_adapt_pg.v, the netlist with power pins; for each mode
# tap_adapt_MODE.sdc, once, at typ.

foreach name {VIEW_CORNER VIEW_MODE VIEW_DIR LEVEL RESULTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
file mkdir $out

# the corner's libraries as the flow names them; the ASAP7 platform gives its
# typical corner as TC_NLDM_LIB_FILES
switch -- $corner {
    slow {set libs $::env(SLOW_LIB_FILES)}
    fast {set libs $::env(FAST_LIB_FILES)}
    typ {
        if {[info exists ::env(TYP_LIB_FILES)]} {
            set libs $::env(TYP_LIB_FILES)
        } else {
            set libs $::env(TC_NLDM_LIB_FILES)
        }
    }
    default {error "views: unknown corner $corner"}
}
if {[llength $libs] == 0} {
    error "views: no library for corner $corner"
}

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $libs {
    read_liberty $lib
}

# the mode's constraints with the tree built; set_driving_cell is left out,
# since a timing model counts the driving cell into every arc of its port
set sdc constraints/$::env(LEVEL)_$mode.sdc
set file [open $sdc]
set text [read $file]
close $file
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "views: $sdc has no set_driving_cell line to leave out"
}
set copy $::env(OBJECTS_DIR)/views_$mode.sdc
set file [open $copy w]
puts $file [join $kept \n]
close $file
set ::clock_tree_built 1
read_sdc $copy

# the corner's own extraction where the final report wrote one (IHP, RC
# scaled as sign-off takes it), else the nominal one
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
if {![file exists $spef]} {
    set spef $::env(RESULTS_DIR)/6_final.spef
}
if {![file exists $spef]} {
    error "views: no parasitics at $spef"
}
read_spef $spef

if {$mode eq "func"} {
    write_timing_model -library_name tap_adapt_$corner -cell_name tap_adapt $out/tap_adapt_$corner.lib
    puts "views: wrote $out/tap_adapt_$corner.lib"
}
if {$corner eq "typ"} {
    write_sdc -no_timestamp $out/tap_adapt_$mode.sdc
    puts "views: wrote $out/tap_adapt_$mode.sdc"
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/tap_adapt.lef

        # the netlist without fill, tap and decap cells, told by having no
        # signal pin; tie cells (ASAP7) and antenna diodes (IHP) are not of
        # class CORE either, but they drive or load nets that the SPEF names
        set physical {}
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
        write_verilog -remove_cells $physical $out/tap_adapt.v

        # the netlist for LVS keeps every cell, since the decap cells hold
        # transistors that LVS extracts from the layout
        write_verilog -include_pwr_gnd $out/tap_adapt_pg.v
        puts "views: wrote $out/tap_adapt.lef, $out/tap_adapt.v and $out/tap_adapt_pg.v"
    }
}
