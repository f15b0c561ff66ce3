source $::env(ECO2_SCRIPTS)/eco2_common.tcl
set start [clock seconds]
file delete $eco_report

read_db $::env(ECO1_BUILD)/final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# start state
# Every start cell is locked for the whole stage and must end where it was.
set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# rows
set site_width 0
set rows [dict create]
foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict set rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}

# free intervals
# A run of abutting fill and decap cells is free, less one site at each end
# where a cell of the start stands, so that its pins keep their access.
set fill_by_row [dict create]
foreach inst [[block] getInsts] {
    if {![is_fill [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set free [dict create]
dict for {y items} $fill_by_row {
    set runs {}
    foreach item [lsort -integer -index 0 $items] {
        lassign $item x0 x1
        if {[llength $runs] && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    dict set free $y $runs
}

# keep-out round port registers and chain ends
# These cells may need a hold or clock fix of their own later, which wants
# the free sites beside them.
namespace eval clock_report {variable define_only 1}
source $::env(FLOW_SCRIPTS)/../scripts/clock_report.tcl
set keep_out_cells [clock_report::port_registers]
set listing [open $::env(ECO1_BUILD)/scan_chains.txt]
set previous ""
foreach line [split [read $listing] \n] {
    if {[regexp {^chain } $line]} {
        if {$previous ne ""} {
            dict set keep_out_cells $previous 1
        }
        set previous ""
        set first 1
    } elseif {[regexp {^\d+ (\S+) inverted} $line -> name]} {
        if {$first} {
            dict set keep_out_cells $name 1
            set first 0
        }
        set previous $name
    }
}
close $listing
if {$previous ne ""} {
    dict set keep_out_cells $previous 1
}
set keep_out [dbu $spare_keep_out_um]
set kept_out 0
dict for {name _} $keep_out_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "keep-out cell $name is not in the design"
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $keep_out}]
    set x_high [expr {[$box xMax] + $keep_out}]
    dict for {y runs} $free {
        if {$y + $row_height <= [$box yMin] - $keep_out || $y >= [$box yMax] + $keep_out} continue
        set kept {}
        foreach run $runs {
            lassign $run x0 x1
            if {$x1 <= $x_low || $x0 >= $x_high} {
                lappend kept $run
                continue
            }
            if {$x0 < $x_low} {
                lappend kept [list $x0 $x_low]
            }
            if {$x1 > $x_high} {
                lappend kept [list $x_high $x1]
            }
        }
        dict set free $y $kept
    }
    incr kept_out
}
report_line "keep_out_cells $kept_out"

# free runs by row and 5 um bin
set bin [dbu 5.0]
proc bin_runs {} {
    global free bin binned
    set binned [dict create]
    dict for {y runs} $free {
        foreach run $runs {
            lassign $run x0 x1
            for {set b [expr {$x0 / $bin}]} {$b <= ($x1 - 1) / $bin} {incr b} {
                dict lappend binned [list $y $b] $run
            }
        }
    }
}
bin_runs

# grid
# Points of one colour of the checkerboard cover the core. A point with
# no start standard cell within the pitch is dropped, and a point of the
# other colour is added where the weighted units have flops.
set core [[block] getCoreArea]
set pitch [dbu $spare_pitch_um]
set cells_by_bin [dict create]
set flops_by_bin [dict create]
foreach inst [[block] getInsts] {
    if {![is_start_standard_cell $inst]} continue
    lassign [inst_center $inst] x y
    set key [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
    dict lappend cells_by_bin $key [list $x $y]
    if {[clock_report::is_register $inst]} {
        foreach unit $spare_weighted_units {
            if {[string match $unit.* [string map {\\ {}} [$inst getName]]]} {
                dict lappend flops_by_bin $key [list $x $y]
                break
            }
        }
    }
}
proc near_count {table x y limit} {
    global pitch
    set count 0
    for {set i [expr {$x / $pitch - 1}]} {$i <= $x / $pitch + 1} {incr i} {
        for {set j [expr {$y / $pitch - 1}]} {$j <= $y / $pitch + 1} {incr j} {
            if {![dict exists $table [list $i $j]]} continue
            foreach point [dict get $table [list $i $j]] {
                lassign $point px py
                if {abs($px - $x) + abs($py - $y) <= $limit} {
                    incr count
                }
            }
        }
    }
    return $count
}
set points {}
set weighted 0
for {set j 0} {[$core yMin] + ($j - 1) * $pitch <= [$core yMax]} {incr j} {
    for {set i 0} {[$core xMin] + ($i - 1) * $pitch <= [$core xMax]} {incr i} {
        set x [expr {min([$core xMin] + $i * $pitch, [$core xMax])}]
        set y [expr {min([$core yMin] + $j * $pitch, [$core yMax])}]
        if {($i + $j) % 2 == 0} {
            if {[near_count $cells_by_bin $x $y $pitch]} {
                lappend points [list $x $y]
            }
        } elseif {[near_count $flops_by_bin $x $y $pitch] >= $spare_weighted_flops} {
            lappend points [list $x $y]
            incr weighted
        }
    }
}
report_line "grid_points [llength $points] weighted $weighted pitch_um $spare_pitch_um"

# slot of a cell
# The free run nearest the point that holds the cell with a site to spare
# at each end; the cell goes as near the point as the run allows. A point
# over an SRAM or its halo looks further out.
proc take_slot {width px py} {
    foreach search_um {8 16 32} {
        set slot [take_slot_within $width $px $py [dbu $search_um]]
        if {$slot ne ""} {
            return $slot
        }
    }
    return ""
}

proc take_slot_within {width px py search} {
    global free binned bin site_width row_height
    set best ""
    set best_distance 1e18
    dict for {y runs} $free {
        set dy [expr {abs($y + $row_height / 2 - $py)}]
        if {$dy > $search} continue
        set seen {}
        for {set b [expr {($px - $search) / $bin}]} {$b <= ($px + $search) / $bin} {incr b} {
            if {![dict exists $binned [list $y $b]]} continue
            foreach run [dict get $binned [list $y $b]] {
                if {$run in $seen || $run ni [dict get $free $y]} continue
                lappend seen $run
                lassign $run x0 x1
                set low [expr {$x0 + $site_width}]
                set high [expr {$x1 - $site_width - $width}]
                if {$high < $low} continue
                lassign [lindex [dict get $::rows $y] 0] row_x
                set x [expr {$px - $width / 2}]
                set x [expr {min(max($x, $low), $high)}]
                set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
                if {$x > $high} continue
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $y $run $x]
                }
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best y run x
    set runs [dict get $free $y]
    set index [lsearch -exact $runs $run]
    lassign $run x0 x1
    set runs [lreplace $runs $index $index [list $x0 $x] [list [expr {$x + $width}] $x1]]
    dict set free $y $runs
    foreach piece [list [list $x0 $x] [list [expr {$x + $width}] $x1]] {
        lassign $piece p0 p1
        if {$p1 <= $p0} continue
        for {set b [expr {$p0 / $bin}]} {$b <= ($p1 - 1) / $bin} {incr b} {
            dict lappend binned [list $y $b] $piece
        }
    }
    return [list $x $y]
}

# groups
# Ties go first, next to the point, then the flops and the gates by width.
set group_masters {}
for {set k 0} {$k < $spare_ties_per_group} {incr k} {
    lappend group_masters tie $spare_tie
}
foreach {master_name count} [lsort -stride 2 -index 0 -command {apply {{a b} {
        set width_a [[[ord::get_db] findMaster $a] getWidth]
        set width_b [[[ord::get_db] findMaster $b] getWidth]
        expr {$width_a == $width_b ? [string compare $a $b] : $width_b - $width_a}
    }}} $spare_group] {
    for {set k 0} {$k < $count} {incr k} {
        lappend group_masters spare $master_name
    }
}
set placed {}
set group 0
foreach point $points {
    lassign $point px py
    set members {}
    set spare_number 0
    set tie_number 0
    foreach {kind master_name} $group_masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "master $master_name not found"
        }
        set slot [take_slot [$master getWidth] $px $py]
        if {$slot eq ""} {
            error "no free site for $master_name near [microns $px] [microns $py] um"
        }
        if {$kind eq "tie"} {
            set name eco2_tie_${group}_$tie_number
            incr tie_number
        } else {
            set name eco2_spare_${group}_$spare_number
            incr spare_number
        }
        lappend members [list $name $master $slot]
    }
    lappend placed [list $group $point $members]
    incr group
}

# fill under the spares
proc overlaps {x0 x1 y members} {
    foreach member $members {
        lassign $member name master slot
        lassign $slot mx my
        if {$my == $y && $mx < $x1 && $mx + [$master getWidth] > $x0} {
            return 1
        }
    }
    return 0
}
set members_by_row [dict create]
foreach entry $placed {
    foreach member [lindex $entry 2] {
        dict lappend members_by_row [lindex $member 2 1] $member
    }
}
set removed {}
dict for {y items} $fill_by_row {
    if {![dict exists $members_by_row $y]} continue
    foreach item $items {
        lassign $item x0 x1 inst
        if {[overlaps $x0 $x1 $y [dict get $members_by_row $y]]} {
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
}
set out [open $eco_dir/reports/fill_removed.txt w]
puts $out [join [lsort $removed] \n]
close $out
report_line "fill_removed [llength $removed]"

# spares and ties
set listing [open $eco_dir/reports/spares.txt w]
puts $listing "# generated by eco/eco2.tcl: group name master x_um y_um, then each group's grid point"
set new_cells {}
set tie_nets {}
foreach entry $placed {
    lassign $entry group point members
    set ties {}
    set spares {}
    foreach member $members {
        lassign $member name master slot
        lassign $slot x y
        set inst [odb::dbInst_create [block] $master $name]
        $inst setOrient [lindex [dict get $rows $y] 2]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
        if {[string match eco2_tie_* $name]} {
            lappend ties $inst
        } else {
            lappend spares $inst
        }
        puts $listing "$group $name [$master getName] [format %.3f [microns $x]] [format %.3f [microns $y]]"
    }
    puts $listing "$group point [format %.3f [microns [lindex $point 0]]] [format %.3f [microns [lindex $point 1]]]"

    # the flops' inputs on the first tie, the gates' on the second
    set nets {}
    foreach tie $ties {
        set net [odb::dbNet_create [block] [$tie getName]_net]
        [$tie findITerm $spare_tie_pin] connect $net
        lappend nets $net
    }
    foreach inst $spares {
        set net [lindex $nets [expr {[[$inst getMaster] isSequential] ? 0 : 1}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
    lappend tie_nets {*}$nets
}
close $listing
report_line "groups [llength $placed] spares_and_ties [llength $new_cells]"

# fill again
# The legalizer reads the rows with every cell locked, so that it moves
# nothing, and the gaps get fill of their own.
foreach inst $new_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
filler_placement -prefix eco2_fill_ $fill_cells
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] location status
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "$moved start cells moved"
}
check_placement
global_connect

# routing of the tie nets
# Only the new nets have no wires, so the incremental global route gives
# guides to them alone.
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco2_overflow.rpt
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![is_fill [[$inst getMaster] getName]]} {
        incr added
    }
}
report_line "cells_added $added"

# Spares and tie nets are marked dont_touch once their supplies are
# connected, since global_connect skips such cells.
foreach inst $new_cells {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
write_db $eco_dir/eco2_placed.odb
report_line "place_seconds [expr {[clock seconds] - $start}]"
