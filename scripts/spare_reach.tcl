# Run by openroad with SPARE_DB naming the database. Distances are
# Manhattan, between cell centres, in um. After a change that used spares,
# SPARE_USED_GROUPS lists the groups that it took from: they no longer
# count as complete, every other group must still be, and the cells that
# they leave beyond the reach are listed as holes, by 20 um square.

set project_root [file normalize [file dirname [info script]]/..]
source $project_root/eco/eco2_spares.tcl
set reach_target_um 40.0

proc fail {message} {
    puts "spare_reach: FAIL $message"
    exit 1
}

if {![info exists ::env(SPARE_DB)] || ![file isfile $::env(SPARE_DB)]} {
    fail "SPARE_DB names no database"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# groups by name
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^eco2_(spare|tie)_(\d+)_\d+$} [$inst getName] -> kind group]} {
        dict lappend members $group $inst
    }
}
if {![dict size $members]} {
    fail "no spare group in $::env(SPARE_DB)"
}

# complete groups
# A group is complete when it holds the template's masters and ties, every
# spare input is on a tie net of its own group, no spare output is loaded,
# and every member is marked dont_touch.
set wanted [dict create]
foreach {master count} $spare_group {
    dict set wanted $master $count
}
dict set wanted $spare_tie $spare_ties_per_group
set complete [dict create]
set incomplete {}
set used {}
set used_groups {}
if {[info exists ::env(SPARE_USED_GROUPS)]} {
    set used_groups $::env(SPARE_USED_GROUPS)
}
dict for {group insts} $members {
    set found [dict create]
    set problems {}
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
        if {![$inst isDoNotTouch]} {
            lappend problems "[$inst getName] not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || ![regexp "^eco2_tie_${group}_\\d+$" [$driver getName]]} {
                    lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not tied in its group"
                }
            } elseif {[$iterm isOutputSignal] && ![string match eco2_tie_* [$inst getName]] && $net ne "NULL"
                    && [llength [$net getITerms]] > 1} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] loaded"
            }
        }
    }
    if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $wanted]} {
        lappend problems "masters [lsort -stride 2 -index 0 $found]"
    }
    if {$group in $used_groups} {
        lappend used "group $group: [expr {[llength $problems] ? [lindex $problems 0] : "complete"}]"
        continue
    }
    if {[llength $problems]} {
        lappend incomplete "group $group: [lindex $problems 0]"
        continue
    }

    # The farthest member from a point is found from four extremes.
    set extremes {-1e18 1e18 -1e18 1e18}
    foreach inst $insts {
        lassign [centre $inst] x y
        lassign $extremes sum_high sum_low diff_high diff_low
        set extremes [list [expr {max($sum_high, $x + $y)}] [expr {min($sum_low, $x + $y)}] \
            [expr {max($diff_high, $x - $y)}] [expr {min($diff_low, $x - $y)}]]
    }
    dict set complete $group $extremes
}
puts "spare_reach groups [dict size $members] complete [dict size $complete] incomplete [llength $incomplete] used [llength $used]"
foreach line [concat [lrange $incomplete 0 9] $used] {
    puts "  $line"
}

# reach of every start standard cell
set reach [expr {$spare_reach_um * $units}]
set cells 0
set beyond {}
set worst 0.0
set worst_cell ""
set buckets [dict create]
set holes [dict create]
set hole_worst [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match eco2_* [$inst getName]]} continue
    incr cells
    lassign [centre $inst] x y
    set nearest 1e18
    dict for {group extremes} $complete {
        lassign $extremes sum_high sum_low diff_high diff_low
        set distance [expr {max($x + $y - $sum_low, $sum_high - $x - $y, $x - $y - $diff_low, $diff_high - $x + $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    dict incr buckets [expr {min(int($nearest / $units / 4.0) * 4, 40)}]
    if {$nearest > $reach} {
        lappend beyond [$inst getName]
        set square [list [expr {int($x / $units / 20)}] [expr {int($y / $units / 20)}]]
        dict incr holes $square
        if {![dict exists $hole_worst $square] || [dict get $hole_worst $square] < $nearest} {
            dict set hole_worst $square $nearest
        }
    }
}
if {!$cells} {
    fail "no start standard cell"
}
puts [format "spare_reach cells %d, farthest member of the nearest complete group at most %.2f um (%s)" \
    $cells [expr {$worst / $units}] $worst_cell]
foreach bucket [lsort -integer [dict keys $buckets]] {
    puts [format "  %2d to %2d um %6d cells" $bucket [expr {$bucket + 4}] [dict get $buckets $bucket]]
}

# holes that a change leaves, listed and not counted as a failure
if {[llength $used_groups]} {
    puts "spare_reach holes [dict size $holes] squares of 20 um, [llength $beyond] cells beyond $spare_reach_um um"
    foreach square [lsort -dictionary [dict keys $holes]] {
        lassign $square column row
        puts [format "  hole x %d to %d um, y %d to %d um: %d cells, farthest %.2f um" [expr {$column * 20}] \
            [expr {$column * 20 + 20}] [expr {$row * 20}] [expr {$row * 20 + 20}] [dict get $holes $square] \
            [expr {[dict get $hole_worst $square] / $units}]]
    }
    set beyond {}
}

set failed 0
foreach {item ok text} [list \
        reach [expr {$spare_reach_um <= $reach_target_um}] "reach $spare_reach_um um, at most $reach_target_um" \
        cells [expr {![llength $beyond]}] "[llength $beyond] cells beyond $spare_reach_um um[expr {[llength $beyond] ? ", for example [lrange $beyond 0 2]" : ""}]" \
        groups [expr {![llength $incomplete]}] "[llength $incomplete] incomplete groups"] {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failed
    }
}
puts "spare_reach: $failed failed"
exit [expr {$failed > 0}]
