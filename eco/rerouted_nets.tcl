set start_time [clock seconds]

proc fail {message} {
    puts stderr "rerouted_nets: $message"
    exit 1
}

# inputs
foreach variable {ECO1_START_DB ECO1_BUILD} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "environment variable $variable is not set"
    }
}
set eco_dir $::env(ECO1_BUILD)
set database_files [dict create \
    start $::env(ECO1_START_DB) \
    placed $eco_dir/eco1_placed.odb \
    routed $eco_dir/eco1_routed.odb \
    repaired $eco_dir/eco1_repaired.odb \
    rerouted $eco_dir/eco1_rerouted.odb \
    final $eco_dir/final.odb]
set changed_list $eco_dir/reports/nets_changed.txt
set eco_report $eco_dir/reports/eco1.rpt
foreach file [concat [dict values $database_files] [list $changed_list $eco_report]] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "input $file is missing"
    }
}

proc open_database {label} {
    global database_files
    set db [odb::dbDatabase_create]
    odb::read_db $db [dict get $database_files $label]
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "[dict get $database_files $label] holds no block"
    }
    return $db
}

# wire shapes
# Each shape of a net's wire becomes a line of text, and the lines are
# sorted. Before the bar stands the geometry (a segment keeps its rule,
# which sets its width), after it the rule and wire type of every shape, so
# that a change of attribute alone can be told from a change of geometry.
set decoder [odb::dbWireDecoder]
set rule_names [dict create]
foreach name {PATH POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set op_[string tolower $name] [set ::odb::dbWireDecoder_$name]
}

# The decoder returns a patch's offsets only through reference arguments,
# which Tcl cannot pass, so they are read from the wire's opcodes (rect,
# then three operands).
proc rect_offsets {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $offsets
}

proc rule_name {rule} {
    global rule_names
    if {![dict exists $rule_names $rule]} {
        set ndr [$rule getNonDefaultRule]
        dict set rule_names $rule [expr {$ndr eq "NULL" ? "-" : [$ndr getName]}]
    }
    return [dict get $rule_names $rule]
}

proc wire_text {net} {
    global decoder op_path op_point op_point_ext op_via op_tech_via op_rect op_iterm op_bterm op_rule op_end_decode
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set lines {}
    set rects {}
    set rect_count 0
    set layer ""
    set type ""
    set rule -
    set x ""
    set y ""
    set extension -
    $decoder begin $wire
    while {[set op [$decoder next]] != $op_end_decode} {
        if {$op == $op_path} {
            set layer [[$decoder getLayer] getName]
            set type [$decoder getWireType]
            set rule -
            set x ""
        } elseif {$op == $op_point || $op == $op_point_ext} {
            if {$op == $op_point} {
                lassign [$decoder getPoint] point_x point_y
                set point_extension -
            } else {
                lassign [$decoder getPoint_ext] point_x point_y point_extension
            }
            if {$x ne "" && ($point_x != $x || $point_y != $y)} {
                if {$point_x < $x || ($point_x == $x && $point_y < $y)} {
                    set segment "S $layer $point_x $point_y $point_extension $x $y $extension $rule"
                } else {
                    set segment "S $layer $x $y $extension $point_x $point_y $point_extension $rule"
                }
                lappend lines "$segment|$type"
            }
            set x $point_x
            set y $point_y
            set extension $point_extension
        } elseif {$op == $op_via || $op == $op_tech_via} {
            set via [expr {$op == $op_via ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend lines "V [$via getName] $x $y|$rule $type"
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $op_rect} {
            if {$rect_count == 0} {
                set rects [rect_offsets $wire]
            }
            if {$rect_count >= [llength $rects]} {
                fail "net [$net getName]: more patches decoded than stored"
            }
            lassign [lindex $rects $rect_count] x_low y_low x_high y_high
            incr rect_count
            lappend lines "R $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]|$rule $type"
        } elseif {$op == $op_rule} {
            set rule [rule_name [$decoder getRule]]
        } elseif {$op == $op_iterm || $op == $op_bterm} {
            continue
        } else {
            # junctions, shorts and virtual wires take their start point from
            # an earlier shape, which this reading does not follow
            fail "net [$net getName]: wire opcode $op is not handled"
        }
    }
    if {$rect_count != [llength $rects]} {
        fail "net [$net getName]: $rect_count patches decoded, [llength $rects] stored"
    }
    return [join [lsort $lines] \n]
}

proc geometry {text} {
    set lines {}
    foreach line [split $text \n] {
        if {$line eq ""} continue
        lappend lines [string range $line 0 [expr {[string first | $line] - 1}]]
    }
    return [lsort -unique $lines]
}

# wires and connections of every signal net
proc read_nets {block} {
    set wires [dict create]
    set connections [dict create]
    set clocks [dict create]
    set rules [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        dict set wires $name [wire_text $net]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list PIN [$bterm getName]]
        }
        dict set connections $name [lsort $pins]
        if {[$net getSigType] eq "CLOCK"} {
            dict set clocks $name 1
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set rules $name 1
        }
    }
    return [list $wires $connections $clocks $rules]
}

set databases [dict create]
foreach label {start final} {
    set db [open_database $label]
    dict set databases $label $db
    lassign [read_nets [[$db getChip] getBlock]] wires($label) connections($label) clocks($label) rules($label)
    puts "rerouted_nets: read [dict size $wires($label)] signal nets of $label"
}
set start_block [[[dict get $databases start] getChip] getBlock]
set final_block [[[dict get $databases final] getChip] getBlock]
set tech [[dict get $databases final] getTech]
set dbu [$final_block getDbUnitsPerMicron]

# changed nets of the stage
set listing [open $changed_list]
set changed_names [lsort -unique [lsearch -all -inline -not [split [read $listing] \n] ""]]
close $listing
set changed [dict create]
foreach name $changed_names {
    dict set changed $name 1
}

# The router's retries after DRT-1231 name each net that lost its wires.
set access [dict create]
set listing [open $eco_report]
while {[gets $listing line] >= 0} {
    if {[regexp {_access_net (\S+)$} $line -> name]} {
        dict set access $name 1
    }
}
close $listing

# new and reconnected cells
proc pin_nets {connections} {
    set pins [dict create]
    dict for {name pin_list} $connections {
        foreach pin $pin_list {
            dict set pins $pin $name
        }
    }
    return $pins
}
set start_pins [pin_nets $connections(start)]
set final_pins [pin_nets $connections(final)]
set touched [dict create]
dict for {pin name} $final_pins {
    if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $name} {
        dict set touched [lindex $pin 0] final
    }
}
dict for {pin name} $start_pins {
    if {![dict exists $final_pins $pin]} {
        set inst [lindex $pin 0]
        if {![dict exists $touched $inst]} {
            dict set touched $inst start
        }
    }
}
set cell_boxes {}
set new_cells 0
set reconnected_cells 0
set removed_cells 0
dict for {inst_name side} $touched {
    if {$inst_name eq "PIN"} continue
    if {$side eq "start"} {
        set inst [$start_block findInst $inst_name]
        set kind removed
        incr removed_cells
    } elseif {[$start_block findInst $inst_name] eq "NULL"} {
        set inst [$final_block findInst $inst_name]
        set kind new
        incr new_cells
    } else {
        set inst [$final_block findInst $inst_name]
        set kind reconnected
        incr reconnected_cells
    }
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind]
}

# classes
set classes [dict create new {} patch {} hold {} access {} neighbour {} removed {} attribute {} unlisted {}]
set changed_same 0
set changed_missing 0
dict for {name text} $wires(final) {
    if {![dict exists $wires(start) $name]} {
        dict lappend classes new $name
        continue
    }
    set start_text [dict get $wires(start) $name]
    set moved [expr {$start_text ne $text && [geometry $start_text] ne [geometry $text]}]
    set reconnected [expr {[dict get $connections(start) $name] ne [dict get $connections(final) $name]}]
    if {[dict exists $changed $name]} {
        if {!$moved} {
            incr changed_same
        } elseif {[dict exists $access $name]} {
            dict lappend classes access $name
        } else {
            # split below by the database in which the connections changed
            dict lappend classes patch $name
        }
    } elseif {$reconnected} {
        dict lappend classes unlisted $name
    } elseif {$moved} {
        dict lappend classes neighbour $name
    } elseif {$start_text ne $text} {
        dict lappend classes attribute $name
    }
}
dict for {name text} $wires(start) {
    if {![dict exists $wires(final) $name]} {
        dict lappend classes removed $name
    }
}
foreach name $changed_names {
    if {![dict exists $wires(final) $name]} {
        incr changed_missing
    }
}

# neighbour details
proc segment_lines {lines} {
    set segments {}
    foreach line $lines {
        if {[lindex $line 0] eq "S"} {
            lassign $line - layer x1 y1 - x2 y2
            if {$y1 == $y2} {
                lappend segments [list "$layer h $y1" $x1 $x2]
            } else {
                lappend segments [list "$layer v $x1" $y1 $y2]
            }
        }
    }
    return $segments
}

# length of the segments that the cover runs along, in dbu
proc covered_length {segments cover} {
    set intervals [dict create]
    foreach segment $cover {
        lassign $segment track low high
        dict lappend intervals $track [list $low $high]
    }
    set total 0
    foreach segment $segments {
        lassign $segment track low high
        if {![dict exists $intervals $track]} continue
        set reach $low
        foreach interval [lsort -integer -index 0 [dict get $intervals $track]] {
            lassign $interval from to
            set from [expr {max($from, $reach)}]
            set to [expr {min($to, $high)}]
            if {$to > $from} {
                incr total [expr {$to - $from}]
                set reach $to
            }
        }
    }
    return $total
}

proc segments_length {segments} {
    set total 0
    foreach segment $segments {
        incr total [expr {[lindex $segment 2] - [lindex $segment 1]}]
    }
    return $total
}

set via_layers [dict create]
proc via_layer {name} {
    global via_layers tech final_block
    if {![dict exists $via_layers $name]} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            set via [$final_block findVia $name]
        }
        if {$via eq "NULL"} {
            fail "via $name is in neither the technology nor the block"
        }
        dict set via_layers $name [[[$via getBottomLayer] getUpperLayer] getName]
    }
    return [dict get $via_layers $name]
}

proc line_box {line} {
    switch -- [lindex $line 0] {
        S {
            lassign $line - - x1 y1 - x2 y2
            return [list $x1 $y1 $x2 $y2]
        }
        V {
            lassign $line - - x y
            return [list $x $y $x $y]
        }
        R {
            lassign $line - - x1 y1 x2 y2
            return [list $x1 $y1 $x2 $y2]
        }
    }
}

proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    return [expr {hypot($dx, $dy)}]
}

proc bucket {distance} {
    if {$distance < 2} {
        return 0-2
    } elseif {$distance < 5} {
        return 2-5
    } elseif {$distance < 10} {
        return 5-10
    }
    return >10
}

# wires that the router laid on purpose, in bins of 5 um
set bin [expr {5 * $dbu}]
set routed_bins [dict create]
foreach class {new patch hold access} {
    foreach name [dict get $classes $class] {
        foreach line [geometry [dict get $wires(final) $name]] {
            set box [line_box $line]
            lassign $box x1 y1 x2 y2
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                    dict lappend routed_bins "$column $row" $box
                }
            }
        }
    }
}

# A change counts as local when the shapes that differ fit in a 5 um
# window, and as wholesale when it reaches further and less than half of
# the start wire is kept.
set window [expr {5.0 * $dbu}]
set details [dict create]
foreach name [dict get $classes neighbour] {
    set start_lines [geometry [dict get $wires(start) $name]]
    set final_lines [geometry [dict get $wires(final) $name]]
    set final_set [dict create]
    foreach line $final_lines {
        dict set final_set $line 1
    }
    set start_set [dict create]
    foreach line $start_lines {
        dict set start_set $line 1
    }
    set left {}
    set differing {}
    foreach line $start_lines {
        if {![dict exists $final_set $line]} {
            lappend left $line
            lappend differing $line
        }
    }
    foreach line $final_lines {
        if {![dict exists $start_set $line]} {
            lappend differing $line
        }
    }

    set layers {}
    foreach line $differing {
        lappend layers [expr {[lindex $line 0] eq "V" ? [via_layer [lindex $line 1]] : [lindex $line 1]}]
    }

    set start_segments [segment_lines $start_lines]
    set final_segments [segment_lines $final_lines]
    set start_length [segments_length $start_segments]
    set kept [covered_length $start_segments $final_segments]
    set added [expr {[segments_length $final_segments] - [covered_length $final_segments $start_segments]}]

    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    set boxes {}
    foreach line $differing {
        set box [line_box $line]
        lappend boxes $box
        lassign $box x1 y1 x2 y2
        set x_low [expr {min($x_low, $x1)}]
        set y_low [expr {min($y_low, $y1)}]
        set x_high [expr {max($x_high, $x2)}]
        set y_high [expr {max($y_high, $y2)}]
    }
    set extent [list $x_low $y_low $x_high $y_high]
    set span [expr {max($x_high - $x_low, $y_high - $y_low)}]
    if {$span <= $window} {
        set detour local
    } elseif {$kept < 0.5 * $start_length} {
        set detour wholesale
    } else {
        set detour long
    }

    # over: a start shape that the net lost lay on a new cell
    set cell_distance 1e12
    set over 0
    foreach cell $cell_boxes {
        lassign $cell x1 y1 x2 y2 kind
        set cell_box [list $x1 $y1 $x2 $y2]
        set gap [box_distance $extent $cell_box]
        if {$gap < $cell_distance} {
            foreach box $boxes {
                set cell_distance [expr {min($cell_distance, [box_distance $box $cell_box])}]
            }
        }
        if {$kind eq "new" && !$over && $gap == 0} {
            foreach line $left {
                if {[box_distance [line_box $line] $cell_box] == 0} {
                    set over 1
                    break
                }
            }
        }
    }

    set wire_distance 1e12
    set reach [expr {10 * $dbu}]
    for {set column [expr {int(($x_low - $reach) / $bin)}]} {$column <= ($x_high + $reach) / $bin} {incr column} {
        for {set row [expr {int(($y_low - $reach) / $bin)}]} {$row <= ($y_high + $reach) / $bin} {incr row} {
            if {![dict exists $routed_bins "$column $row"]} continue
            foreach routed [dict get $routed_bins "$column $row"] {
                if {[box_distance $extent $routed] >= $wire_distance} continue
                foreach box $boxes {
                    set wire_distance [expr {min($wire_distance, [box_distance $box $routed])}]
                }
            }
        }
    }

    dict set details $name [dict create \
        clock [dict exists $clocks(final) $name] rule [dict exists $rules(final) $name] \
        cell_um [expr {$cell_distance / $dbu}] wire_um [expr {$wire_distance / $dbu}] over $over \
        layers [lsort -unique $layers] detour $detour span_um [expr {double($span) / $dbu}] \
        start_um [expr {double($start_length) / $dbu}] kept_um [expr {double($kept) / $dbu}] \
        added_um [expr {double($added) / $dbu}] boxes $boxes extent $extent]
}

# Each neighbour is put down to the first cause found within 2 um of its
# changed shapes: a rule of its own, a new or reconnected cell, a wire of a
# new or changed net, or a changed wire of a neighbour with a rule.
set rule_boxes {}
foreach name [dict get $classes neighbour] {
    if {[dict get $details $name rule]} {
        lappend rule_boxes {*}[dict get $details $name boxes]
    }
}
foreach name [dict get $classes neighbour] {
    set rule_distance 1e12
    if {![dict get $details $name rule]} {
        set extent [dict get $details $name extent]
        foreach rule_box $rule_boxes {
            if {[box_distance $extent $rule_box] >= $rule_distance} continue
            foreach box [dict get $details $name boxes] {
                set rule_distance [expr {min($rule_distance, [box_distance $box $rule_box])}]
            }
        }
    }
    dict set details $name rule_um [expr {$rule_distance / $dbu}]
    if {[dict get $details $name rule]} {
        set cause rule
    } elseif {[dict get $details $name cell_um] < 2} {
        set cause cell
    } elseif {[dict get $details $name wire_um] < 2} {
        set cause wire
    } elseif {$rule_distance / $dbu < 2} {
        set cause beside_rule
    } else {
        set cause other
    }
    dict set details $name cause $cause
}

foreach label {start final} {
    odb::dbDatabase_destroy [dict get $databases $label]
}

# the stage's own databases, one at a time
foreach label {placed routed repaired rerouted} {
    set db [open_database $label]
    lassign [read_nets [[$db getChip] getBlock]] wires($label) connections($label) clocks($label) rules($label)
    odb::dbDatabase_destroy $db
    puts "rerouted_nets: read [dict size $wires($label)] signal nets of $label"
}

proc same_wire {label_a label_b name} {
    global wires
    if {![dict exists $wires($label_a) $name] || ![dict exists $wires($label_b) $name]} {
        return 0
    }
    set a [dict get $wires($label_a) $name]
    set b [dict get $wires($label_b) $name]
    return [expr {$a eq $b || [geometry $a] eq [geometry $b]}]
}

# changed nets split by the database in which their connections changed
set patch {}
set hold {}
set hold_patched 0
foreach name [dict get $classes patch] {
    if {[dict get $connections(routed) $name] ne [dict get $connections(repaired) $name]} {
        lappend hold $name
        if {[dict get $connections(start) $name] ne [dict get $connections(placed) $name]} {
            incr hold_patched
        }
    } else {
        lappend patch $name
    }
}
dict set classes patch $patch
dict set classes hold $hold
set new_patch {}
set new_hold {}
foreach name [dict get $classes new] {
    if {[dict exists $wires(placed) $name]} {
        lappend new_patch $name
    } else {
        lappend new_hold $name
    }
}

# passes
# A pass moved a net when the wire that it kept differs after the pass.
proc moved_by {before after} {
    global wires
    set moved [dict create]
    dict for {name text} $wires($before) {
        if {$text eq "" || ![dict exists $wires($after) $name]} continue
        if {![same_wire $before $after $name]} {
            dict set moved $name 1
        }
    }
    return $moved
}
set moved_first [moved_by placed routed]
set moved_second [moved_by repaired rerouted]
set unrouted_steps 0
foreach {before after} {start placed routed repaired rerouted final} {
    foreach name [dict get $classes neighbour] {
        if {![same_wire $before $after $name]} {
            incr unrouted_steps
        }
    }
}

# summary
proc count_flag {names flag} {
    global details
    set count 0
    foreach name $names {
        if {[dict get $details $name $flag]} {
            incr count
        }
    }
    return $count
}
proc clock_count {names} {
    global clocks
    set count 0
    foreach name $names {
        if {[dict exists $clocks(final) $name] || [dict exists $clocks(start) $name]} {
            incr count
        }
    }
    return $count
}

puts ""
puts "ECO 1 nets whose wiring differs between start and final"
puts ""
puts [format "%-40s %7s %7s" class nets clock]
set total 0
foreach {label names} [list \
    "new nets, placement stage" $new_patch \
    "new nets, hold repair" $new_hold \
    "changed nets, patch" [dict get $classes patch] \
    "changed nets, hold buffers" [dict get $classes hold] \
    "changed nets, access (DRT-1231)" [dict get $classes access] \
    "neighbours" [dict get $classes neighbour] \
    "removed nets" [dict get $classes removed] \
    "connections changed, not listed" [dict get $classes unlisted]] {
    puts [format "%-40s %7d %7d" $label [llength $names] [clock_count $names]]
    incr total [llength $names]
}
puts [format "%-40s %7d" "total" $total]
puts [format "%-40s %7d %7d" "rule flags only, same geometry" [llength [dict get $classes attribute]] \
    [clock_count [dict get $classes attribute]]]
puts ""
puts "listed as changed [llength $changed_names], absent from final $changed_missing, wiring unchanged $changed_same,\
hold nets also patched $hold_patched"
puts "cells: new $new_cells, reconnected $reconnected_cells, removed $removed_cells"

set neighbours [dict get $classes neighbour]
set columns {0-2 2-5 5-10 >10}
puts ""
puts "neighbours by distance from the nearest new or reconnected cell (um)"
puts ""
puts [format "%-8s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s" um nets clock rule over local long whole first second both]
foreach range [concat $columns all] {
    set names {}
    foreach name $neighbours {
        if {$range eq "all" || [bucket [dict get $details $name cell_um]] eq $range} {
            lappend names $name
        }
    }
    set detours [dict create local 0 long 0 wholesale 0]
    set first 0
    set second 0
    set both 0
    foreach name $names {
        dict incr detours [dict get $details $name detour]
        incr first [dict exists $moved_first $name]
        incr second [dict exists $moved_second $name]
        incr both [expr {[dict exists $moved_first $name] && [dict exists $moved_second $name]}]
    }
    puts [format "%-8s %6d %6d %6d %6d %6d %6d %6d %6d %6d %6d" $range [llength $names] [count_flag $names clock] \
        [count_flag $names rule] [count_flag $names over] [dict get $detours local] [dict get $detours long] \
        [dict get $detours wholesale] $first $second $both]
}

puts ""
puts "neighbours by nearest cause, changed shapes within 2 um"
puts ""
puts [format "%-46s %6s %6s %6s %6s %6s" cause nets clock first second both]
foreach {cause label} {rule "non-default rule (clock tree)" cell "new or reconnected cell" \
    wire "wire of a new or changed net" beside_rule "changed wire of a non-default rule net" other "none of these"} {
    set names {}
    foreach name $neighbours {
        if {[dict get $details $name cause] eq $cause} {
            lappend names $name
        }
    }
    set first 0
    set second 0
    set both 0
    foreach name $names {
        incr first [dict exists $moved_first $name]
        incr second [dict exists $moved_second $name]
        incr both [expr {[dict exists $moved_first $name] && [dict exists $moved_second $name]}]
    }
    puts [format "%-46s %6d %6d %6d %6d %6d" $label [llength $names] [clock_count $names] $first $second $both]
}

set layer_names {}
foreach name $neighbours {
    lappend layer_names {*}[dict get $details $name layers]
}
set layer_names [lsort -dictionary -unique $layer_names]
puts ""
puts "neighbours whose change reaches each layer, and by the highest metal layer changed"
puts ""
set touched_row {}
set highest_row {}
foreach layer $layer_names {
    set touched_count 0
    set highest_count 0
    foreach name $neighbours {
        set layers [dict get $details $name layers]
        if {$layer in $layers} {
            incr touched_count
        }
        set metals [lsort -dictionary [lsearch -all -inline -glob $layers M*]]
        if {[lindex $metals end] eq $layer} {
            incr highest_count
        }
    }
    lappend touched_row $touched_count
    lappend highest_row $highest_count
}
puts [format "%-8s[string repeat { %5s} [llength $layer_names]]" layer {*}$layer_names]
puts [format "%-8s[string repeat { %5d} [llength $layer_names]]" reaches {*}$touched_row]
puts [format "%-8s[string repeat { %5d} [llength $layer_names]]" highest {*}$highest_row]

proc rule_count {names} {
    global rules
    set count 0
    foreach name $names {
        if {[dict exists $rules(start) $name]} {
            incr count
        }
    }
    return $count
}

proc pass_row {label moved} {
    global details
    set neighbour_count 0
    set back 0
    foreach name [dict keys $moved] {
        if {[dict exists $details $name]} {
            incr neighbour_count
        } elseif {[same_wire start final $name]} {
            incr back
        }
    }
    set names [dict keys $moved]
    puts [format "%-40s %6d %6d %6d %6d %6d" $label [llength $names] [clock_count $names] [rule_count $names] \
        $neighbour_count $back]
}
set moved_both [dict create]
foreach name [dict keys $moved_first] {
    if {[dict exists $moved_second $name]} {
        dict set moved_both $name 1
    }
}
puts ""
puts "kept wires that each routing pass moved"
puts ""
puts [format "%-40s %6s %6s %6s %6s %6s" pass nets clock rule final back]
pass_row "first (eco1_placed to eco1_routed)" $moved_first
pass_row "second (eco1_repaired to eco1_rerouted)" $moved_second
pass_row "both" $moved_both
puts "neighbour wires moved where no router ran: $unrouted_steps"
puts "signal nets with a non-default rule in start: [dict size $rules(start)]"

# per-net listing
if {[info exists ::env(ECO1_REROUTED_LISTING)] && $::env(ECO1_REROUTED_LISTING) ne ""} {
    set out [open $::env(ECO1_REROUTED_LISTING) w]
    puts $out [join {net class clock rule cause cell_um wire_um rule_um over detour span_um start_um kept_um added_um first second layers} \t]
    foreach {class names} [list new_patch $new_patch new_hold $new_hold patch [dict get $classes patch] \
        hold [dict get $classes hold] access [dict get $classes access] removed [dict get $classes removed] \
        unlisted [dict get $classes unlisted] attribute [dict get $classes attribute]] {
        foreach name $names {
            puts $out [join [list $name $class [expr {[clock_count [list $name]] > 0}]] \t]
        }
    }
    foreach name $neighbours {
        set row [list $name neighbour]
        foreach key {clock rule cause} {
            lappend row [dict get $details $name $key]
        }
        foreach key {cell_um wire_um rule_um} {
            set value [dict get $details $name $key]
            lappend row [expr {$value > 1e6 ? "-" : [format %.3f $value]}]
        }
        lappend row [dict get $details $name over] [dict get $details $name detour]
        foreach key {span_um start_um kept_um added_um} {
            lappend row [format %.3f [dict get $details $name $key]]
        }
        lappend row [dict exists $moved_first $name] [dict exists $moved_second $name] [dict get $details $name layers]
        puts $out [join $row \t]
    }
    close $out
}
puts ""
puts "rerouted_nets: [expr {[clock seconds] - $start_time}] s"
