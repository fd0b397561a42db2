# spare-cell ECO on the release 1.2 database: clusters of spares with tied
# inputs, placed in free sites clear of the nets of near-critical paths
source $::env(SCRIPTS_DIR)/load.tcl
source flow/lib/cells.tcl

foreach name {SP_RESULTS_DIR SP_REPORTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spares: $name is not set"
    }
}
set out $::env(SP_RESULTS_DIR)
set reports $::env(SP_REPORTS_DIR)
file mkdir $out $reports

# the final report writes no SDC of its own, so the fill stage's is read
load_design 6_final.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach {corner file} $::sp_spef {
    read_spef -corner $corner $::env(RESULTS_DIR)/$file
}
set lines {}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# near-critical nets
# a net is critical when the worst path through one of its pins has less
# setup slack than the margin at either corner; clock nets are left out
set critical {}
set timed 0
foreach pin [get_pins -hierarchical *] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e29} continue
    incr timed
    if {$slack >= $::sp_setup_margin} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net [sta::sta_to_db_net $net]
    if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF ANALOG}} continue
    if {![dict exists $critical $net] || $slack < [dict get $critical $net]} {
        dict set critical $net $slack
    }
}
if {$timed == 0} {
    error "spares: no timed driver pin, the parasitics or constraints did not load"
}

# their pins, and their wires on the layers that the tie nets route on, in
# buckets of one window; wires above those layers pass over a window
# undisturbed
set bucket [dbu $::sp_window]
set shapes {}
proc add_box {x0 y0 x1 y1 name} {
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            dict lappend ::shapes "$bx $by" [list $x0 $y0 $x1 $y1 $name]
        }
    }
}
set shape_count 0
dict for {net slack} $critical {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::new_dbWirePathItr]
        $iterator begin $wire
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set layer [odb::dbWirePathShape_layer_get $path_shape]
                if {$layer eq "NULL" || [$layer getName] ni $::sp_guard_layers} continue
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                add_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
                incr shape_count
            }
        }
    }
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
        incr shape_count
    }
}
lappend lines [format "%d timed pins, %d nets with under %s %s of setup slack, %d wire shapes and pins" \
    $timed [dict size $critical] $::sp_setup_margin $::sp_time_unit $shape_count]

proc critical_in {x0 y0 x1 y1} {
    set found {}
    for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
        for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
            if {![dict exists $::shapes "$bx $by"]} continue
            foreach box [dict get $::shapes "$bx $by"] {
                lassign $box sx0 sy0 sx1 sy1 name
                if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                    dict set found $name 1
                }
            }
        }
    }
    return [dict keys $found]
}

# free sites, with the fill taken out
remove_fillers
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
set used {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend used [expr {($y - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
    }
}

# the floorplan's bands are inclusive regions, and the placer keeps a cell
# out of a region unless it is in the region's group, so a spare joins the
# group of the band it lies in and never straddles a band's edge
set bands {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            set index [expr {($y - $row_base) / $row_height}]
            dict lappend used $index [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
        }
    }
}
foreach index [dict keys $used] {
    dict set used $index [lsort -integer -index 0 [dict get $used $index]]
}

# gaps of whole sites in the rows inside a window, nearest the centre first
proc gaps {x0 y0 x1 y1 cx cy} {
    set found {}
    foreach row $::rows {
        lassign $row ry0 ry1 rx0 rx1 site orient
        if {$ry0 < $y0 || $ry1 > $y1} continue
        set index [expr {($ry0 - $::row_base) / $::row_height}]
        set start [expr {max($x0, $rx0)}]
        set limit [expr {min($x1, $rx1)}]
        set spans {}
        if {[dict exists $::used $index]} {
            set spans [dict get $::used $index]
        }
        lappend spans [list $limit $limit]
        foreach span $spans {
            lassign $span ux0 ux1
            if {$ux1 <= $start} continue
            set gx0 [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
            set gx1 [expr {$rx0 + ((min($ux0, $limit) - $rx0) / $site) * $site}]
            if {$gx1 > $gx0} {
                set away [expr {abs(($ry0 + $ry1) / 2 - $cy) + max(0, $gx0 - $cx, $cx - $gx1)}]
                lappend found [list $away $gx0 $gx1 $ry0 $orient]
            }
            set start [expr {max($start, $ux1)}]
            if {$start >= $limit} break
        }
    }
    return [lsort -integer -index 0 $found]
}

# the cluster's cells in placement order, each tie ahead of the inputs it
# serves; a tie serves at most sp_tie_loads inputs
proc cluster_cells {} {
    set cells {}
    set low {}
    set high {}
    foreach {kind count master low_pins high_pins} $::sp_cluster {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list ${kind}_$k $master]
            foreach pin $low_pins {
                lappend low [list ${kind}_$k $pin]
            }
            foreach pin $high_pins {
                lappend high [list ${kind}_$k $pin]
            }
        }
    }
    set order {}
    set ties {}
    foreach {side pins tie} [list lo $low $::sp_tie_low hi $high $::sp_tie_high] {
        set count [expr {([llength $pins] + $::sp_tie_loads - 1) / $::sp_tie_loads}]
        for {set k 0} {$k < $count} {incr k} {
            set name tie${side}_$k
            set loads [lrange $pins [expr {$k * $::sp_tie_loads}] [expr {($k + 1) * $::sp_tie_loads - 1}]]
            lappend ties [list $name [lindex $tie 0] [lindex $tie 1] $loads]
        }
    }
    # ties first in the order of their first load
    set placed {}
    foreach cell $cells {
        lassign $cell name master
        foreach tie $ties {
            lassign $tie tie_name tie_master tie_pin loads
            if {[lindex $loads 0 0] eq $name && ![dict exists $placed $tie_name]} {
                lappend order [list $tie_name $tie_master]
                dict set placed $tie_name 1
            }
        }
        lappend order $cell
    }
    return [list $order $ties]
}
lassign [cluster_cells] cluster_order cluster_ties

# first fit in the gaps, widest cells first, since a flop needs a long gap;
# returns {name x y orient} for every cell, or "" when the window is too full
proc pack {gaps} {
    set filled {}
    set placed {}
    set cells {}
    foreach cell $::cluster_order {
        lappend cells [list {*}$cell [[$::db findMaster [lindex $cell 1]] getWidth]]
    }
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        lassign $cell name master width
        set done 0
        set index 0
        foreach gap $gaps {
            lassign $gap away gx0 gx1 y orient
            set next [expr {[dict exists $filled $index] ? [dict get $filled $index] : $gx0}]
            if {$next + $width <= $gx1} {
                lappend placed [list $name $next $y $orient]
                dict set filled $index [expr {$next + $width}]
                set done 1
                break
            }
            incr index
        }
        if {!$done} {
            return ""
        }
    }
    return $placed
}

proc footprint {placed} {
    set box {}
    foreach entry $placed {
        lassign $entry name x y
        set master [lindex [lsearch -inline -index 0 $::cluster_order $name] 1]
        set x1 [expr {$x + [[$::db findMaster $master] getWidth]}]
        set y1 [expr {$y + $::row_height}]
        if {$box eq ""} {
            set box [list $x $y $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
    return $box
}

foreach {kind count master low_pins high_pins} $::sp_cluster {
    if {[$db findMaster $master] eq "NULL"} {
        error "spares: no cell $master"
    }
}

# grid points, then one beside each unit at its cells' centroid
set core [$block getCoreArea]
lassign $::sp_grid columns grid_rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set targets {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list grid $column,$row [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}] \
            [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}] 1]
    }
}
foreach unit $::sp_units {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit/* [$inst getName]] && ![is_physical_cell $inst]} {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cells of $unit"
    }
    lappend targets [list unit $unit [expr {int($sx / $count)}] [expr {int($sy / $count)}] 3]
}

# a window at each target or, where the target's window holds a critical
# net or has too little room, at the nearest point that is clear
set half [dbu [expr {$::sp_window / 2}]]
set step [dbu $::sp_search_step]
set offsets {}
set reach [expr {int(round(3 * $::sp_search_reach / $::sp_search_step))}]
for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
        lappend offsets [list [expr {abs($i) + abs($j)}] $j $i]
    }
}
set offsets [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $offsets]]]

# the clusters with the fewest long gaps in reach choose first, since long
# gaps for the flops are scarce
set widest 0
foreach cell $cluster_order {
    set widest [expr {max($widest, [[$db findMaster [lindex $cell 1]] getWidth])}]
}
set reach_box [expr {$half + 3 * [dbu $::sp_search_reach]}]
set order {}
set number 0
foreach target $targets {
    lassign $target kind label tx ty
    set long 0
    foreach gap [gaps [expr {$tx - $reach_box}] [expr {$ty - $reach_box}] [expr {$tx + $reach_box}] \
            [expr {$ty + $reach_box}] $tx $ty] {
        lassign $gap away gx0 gx1
        incr long [expr {($gx1 - $gx0) / $widest}]
    }
    lappend order [list $number $long $target]
    incr number
}

set clusters {}
set unplaced {}
set exposed {}
set net_slack {}
dict for {net slack} $critical {
    dict set net_slack [$net getName] $slack
}
foreach entry [lsort -integer -index 1 $order] {
    lassign $entry number long target
    lassign $target kind label tx ty
    set limit [expr {3 * $::sp_search_reach / $::sp_search_step}]
    set reach_steps [expr {$::sp_search_reach / $::sp_search_step}]
    set first_reason ""
    set found ""
    set fallback ""

    # the target's own window, for the record
    set x0 [expr {max([$core xMin], $tx - $half)}]
    set y0 [expr {max([$core yMin], $ty - $half)}]
    set x1 [expr {min([$core xMax], $tx + $half)}]
    set y1 [expr {min([$core yMax], $ty + $half)}]
    set free 0
    foreach gap [gaps $x0 $y0 $x1 $y1 $tx $ty] {
        lassign $gap away gx0 gx1
        set free [expr {$free + ($gx1 - $gx0)}]
    }
    set target_map [format "%d critical nets, %.1f um2 free" [llength [critical_in $x0 $y0 $x1 $y1]] \
        [expr {[um $free] * [um $row_height]}]]
    foreach offset $offsets {
        lassign $offset distance dx dy
        if {$distance > $limit} break
        set cx [expr {$tx + $dx * $step}]
        set cy [expr {$ty + $dy * $step}]
        set x0 [expr {max([$core xMin], $cx - $half)}]
        set y0 [expr {max([$core yMin], $cy - $half)}]
        set x1 [expr {min([$core xMax], $cx + $half)}]
        set y1 [expr {min([$core yMax], $cy + $half)}]
        set placed [pack [gaps $x0 $y0 $x1 $y1 $cx $cy]]
        if {$placed eq ""} {
            if {$first_reason eq ""} {
                set first_reason "too few free sites"
            }
            continue
        }

        # the cluster's own window: its cells and tie nets, with a guard band
        lassign [footprint $placed] fx0 fy0 fx1 fy1
        set guard [dbu $::sp_guard]
        set nets [critical_in [expr {$fx0 - $guard}] [expr {$fy0 - $guard}] [expr {$fx1 + $guard}] [expr {$fy1 + $guard}]]
        if {[llength $nets]} {
            if {$first_reason eq ""} {
                set first_reason "[llength $nets] critical nets ([lindex $nets 0] ...)"
            }

            # within the reach, the least critical window is kept in case no
            # clear one is found there: highest worst slack, then fewest nets
            if {$distance <= $reach_steps} {
                set worst [tcl::mathfunc::min {*}[lmap net $nets {dict get $net_slack $net}]]
                set candidate [list $cx $cy $x0 $y0 $x1 $y1 $placed [list $fx0 $fy0 $fx1 $fy1]]
                if {$fallback eq "" || $worst > [lindex $fallback 0]
                        || ($worst == [lindex $fallback 0] && [llength $nets] < [lindex $fallback 1])} {
                    set fallback [list $worst [llength $nets] $candidate]
                }
            }
            continue
        }

        # a clear window beyond the reach is taken only where no window in
        # reach had room, since the spares must stay near their grid point
        if {$distance > $reach_steps && $fallback ne ""} break
        set found [list $cx $cy $x0 $y0 $x1 $y1 $placed [list $fx0 $fy0 $fx1 $fy1]]
        break
    }
    set held ""
    if {$found eq "" && $fallback ne ""} {
        lassign $fallback worst count found
        set held [format "; holds %d critical nets, worst slack %.3f %s" $count $worst $::sp_time_unit]
        lappend exposed [format c%02d $number]
    }
    if {$found eq ""} {
        lappend lines [format "c%02d %s %s: %d long gaps in reach; target (%.2f, %.2f) with %s; no clear window within %.1f um, first refused for %s" \
            $number $kind $label $long [um $tx] [um $ty] $target_map [expr {3 * $::sp_search_reach}] $first_reason]
        lappend unplaced [format c%02d $number]
        continue
    }
    lassign $found cx cy x0 y0 x1 y1 placed box

    # its sites are taken for the clusters that follow
    foreach entry $placed {
        lassign $entry cell_name x y
        set master [lindex [lsearch -inline -index 0 $cluster_order $cell_name] 1]
        set index [expr {($y - $row_base) / $row_height}]
        set spans {}
        if {[dict exists $used $index]} {
            set spans [dict get $used $index]
        }
        lappend spans [list $x [expr {$x + [[$db findMaster $master] getWidth]}]]
        dict set used $index [lsort -integer -index 0 $spans]
    }
    set name [format c%02d $number]
    dict set clusters $name [list $kind $label $tx $ty $cx $cy $placed [list $x0 $y0 $x1 $y1]]
    set moved [expr {abs($cx - $tx) + abs($cy - $ty)}]
    lassign $box fx0 fy0 fx1 fy1
    lappend lines [format "%s %s %s: %d long gaps in reach; target (%.2f, %.2f) with %s; search window centre (%.2f, %.2f), moved %.2f um%s; cells in (%.2f, %.2f) to (%.2f, %.2f)%s" \
        $name $kind $label $long [um $tx] [um $ty] $target_map [um $cx] [um $cy] [um $moved] \
        [expr {$moved > 0 || $held ne "" ? ", first refused for $first_reason" : ""}] [um $fx0] [um $fy0] [um $fx1] [um $fy1] $held]
}
set clusters [dict create {*}[concat {*}[lsort -index 0 [lmap {key value} $clusters {list $key $value}]]]]
lappend lines [format "%d clusters placed, %d of them holding critical nets (%s)" [dict size $clusters] \
    [llength $exposed] [join [lsort $exposed] {, }]]
if {[llength $unplaced]} {
    set file [open $reports/spares.txt w]
    puts $file [join $lines \n]
    close $file
    error "spares: no clear window for [llength $unplaced] clusters ([join $unplaced {, }])"
}

# the map alone, for a look before the edit
if {[info exists ::env(SP_MAP_ONLY)] && $::env(SP_MAP_ONLY) ne ""} {
    set file [open $reports/spares_map.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    return
}

# start cells and nets stay as they are
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 1
}

# the spares and their ties
set added {}
set spare_list [list "instance,cell,x_um,y_um,cluster"]
dict for {name cluster} $clusters {
    lassign $cluster kind label tx ty cx cy placed
    set positions {}
    foreach entry $placed {
        dict set positions [lindex $entry 0] [lrange $entry 1 end]
    }
    foreach cell $cluster_order {
        lassign $cell cell_name master
        lassign [dict get $positions $cell_name] x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$cell_name]
        if {$inst eq "NULL"} {
            error "spares: spare_${name}_$cell_name exists"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        foreach band $bands {
            lassign $band bx0 by0 bx1 by1 group
            if {[$box xMin] >= $bx0 && [$box xMax] <= $bx1 && [$box yMin] >= $by0 && [$box yMax] <= $by1} {
                $group addInst $inst
                break
            }
        }
        lappend added $inst
    }

    # each tie serves the inputs nearest it: ties and loads both taken row by
    # row, west to east
    foreach side {lo hi} {
        set ties {}
        set pins {}
        foreach tie $cluster_ties {
            lassign $tie tie_name tie_master tie_pin loads
            if {![string match tie${side}_* $tie_name]} continue
            lassign [dict get $positions $tie_name] x y
            lappend ties [list $tie_name $tie_pin $y $x]
            foreach load $loads {
                lassign [dict get $positions [lindex $load 0]] x y
                lappend pins [list {*}$load $y $x]
            }
        }
        set pins [lsort -integer -index 3 [lsort -integer -index 2 $pins]]
        set index 0
        foreach tie [lsort -integer -index 3 [lsort -integer -index 2 $ties]] {
            lassign $tie tie_name tie_pin
            # a net named as its tie would read as the tie's pins in SPEF
            set net_name spare_${name}_[string map {tielo low tiehi high} $tie_name]
            set net [odb::dbNet_create $block $net_name]
            if {$net eq "NULL"} {
                error "spares: net $net_name exists"
            }
            [[$block findInst spare_${name}_$tie_name] findITerm $tie_pin] connect $net
            foreach load [lrange $pins $index [expr {$index + $::sp_tie_loads - 1}]] {
                lassign $load cell_name pin
                set term [[$block findInst spare_${name}_$cell_name] findITerm $pin]
                if {$term eq "NULL"} {
                    error "spares: spare_${name}_$cell_name has no pin $pin"
                }
                $term connect $net
            }
            incr index $::sp_tie_loads
        }
        if {$index < [llength $pins]} {
            error "spares: cluster $name has [llength $pins] inputs tied $side and too few ties"
        }
    }
}

# legal already; the placer may only settle orientation, and a spare that it
# moves is reported
set before {}
foreach inst $added {
    dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement
set shifted 0
foreach inst $added {
    if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
        incr shifted
        lappend lines "moved by the placer: [$inst getName] from [dict get $before [$inst getName]] to [$inst getLocation]"
    }
}
foreach inst $added {
    $inst setDoNotTouch 1
}
lappend lines [format "%d clusters, %d cells added, %d moved by the placer" [dict size $clusters] [llength $added] $shifted]

# the spare list, with each cell's window
set outside {}
dict for {name cluster} $clusters {
    lassign [lindex $cluster 7] x0 y0 x1 y1
    foreach inst $added {
        if {![string match spare_${name}_* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
            lappend outside [$inst getName]
        }
        lappend spare_list [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $name]
    }
}
if {[llength $outside]} {
    set file [open $reports/spares.txt w]
    puts $file [join $lines \n]
    close $file
    error "spares: [llength $outside] spares lie outside their windows, such as [lindex $outside 0]"
}
# start nets that the router loses pin access to once their neighbours are
# routed again (DRT-1231) are routed again from scratch
foreach pin $::sp_free_pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "spares: no cell for pin $pin"
    }
    set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "spares: pin $pin is not connected"
    }
    set wire [[$term getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend lines "routed again from scratch: [[$term getNet] getName], for $pin"
}
global_route -end_incremental

# the route stage's router settings
set ::all_args [list -output_drc $reports/5_route_drc.rpt -output_maze $out/maze.log -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend ::all_args $option $::env($variable)
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route {*}$::all_args
if {$::sp_antennas} {
    # the fill leaves no site for a diode, so it comes out for each repair
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$::all_args
    }
}
check_placement

# start cells back to their released status
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

set file [open $reports/spares.txt w]
puts $file [join $lines \n]
close $file
set file [open $reports/spares.csv w]
puts $file [join $spare_list \n]
close $file
puts [join $lines \n]

orfs_write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $out/6_1_fill.sdc
