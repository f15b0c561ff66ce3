# Sourced by cts.tcl once the tree is final. Each chain keeps its flops and
# its ports; only the order changes.

set leaf_weight 3.0

proc flop_position {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign [flop_position $a] ax ay
    lassign [flop_position $b] bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc hop_length {chain} {
    set total 0.0
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
        set total [expr {$total + [distance_um $launch $capture]}]
    }
    return $total
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# stitch order from the listing
set chains {}
set listing [open $build_dir/scan_chains.txt]
while {[gets $listing line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> number]} {
        dict set chains $number {}
    } elseif {[regexp {^\d+ (\S+) inverted} $line -> name]} {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "scan listing names $name, which is not in the design"
        }
        dict lappend chains $number $inst
    }
}
close $listing

# rising-edge clock arrival in ps at the fast corner, from the last update
proc leaf_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no clock arrives at $pin"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Nearest-neighbour walk through one leaf's flops, from the flop nearest
# the previous one.
proc walk_leaf {flops previous} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        if {$previous ne ""} {
            set best_distance 1e12
            set index 0
            foreach flop $flops {
                set distance [distance_um $previous $flop]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
        }
        set previous [lindex $flops $best]
        lappend ordered $previous
        set flops [lreplace $flops $best $best]
    }
    return $ordered
}

# the net one level up the clock tree, or "" at the clock port
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return [[$inst findITerm A] getNet]
    }
    error "clock net [$net getName] is driven by $master"
}

# Depth-first walk of the clock tree below one net. Among the branches of
# a net, the walk takes next the one whose nearest flop is closest, and a
# branch clocked later than the last leaf costs wire in proportion, because
# its first flop would capture a shift before the flop ahead launches it.
proc walk_tree {node} {
    global tree_children tree_flops leaf_flops leaf_arrivals node_arrivals leaf_weight
    global walk_last walk_arrival walk_order
    set branches {}
    if {[dict exists $leaf_flops $node]} {
        lappend branches [list leaf $node]
    }
    if {[dict exists $tree_children $node]} {
        foreach child [dict get $tree_children $node] {
            lappend branches [list tree $child]
        }
    }
    while {[llength $branches]} {
        set best 0
        if {$walk_last ne "" && [llength $branches] > 1} {
            set best_cost 1e12
            set index 0
            foreach branch $branches {
                lassign $branch kind net
                if {$kind eq "leaf"} {
                    set flops [dict get $leaf_flops $net]
                    set arrival [dict get $leaf_arrivals $net]
                } else {
                    set flops [dict get $tree_flops $net]
                    set arrival [dict get $node_arrivals $net]
                }
                set nearest 1e12
                foreach flop $flops {
                    set nearest [expr {min($nearest, [distance_um $walk_last $flop])}]
                }
                set cost [expr {$nearest + $leaf_weight * max(0.0, $arrival - $walk_arrival)}]
                if {$cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
                incr index
            }
        }
        lassign [lindex $branches $best] kind net
        set branches [lreplace $branches $best $best]
        if {$kind eq "leaf"} {
            set walked [walk_leaf [dict get $leaf_flops $net] $walk_last]
            lappend walk_order {*}$walked
            set walk_last [lindex $walked end]
            set walk_arrival [dict get $leaf_arrivals $net]
        } else {
            walk_tree $net
        }
    }
}

proc order_chain {chain start} {
    global tree_children tree_flops leaf_flops leaf_arrivals node_arrivals
    global walk_last walk_arrival walk_order
    set leaf_flops [dict create]
    foreach flop $chain {
        dict lappend leaf_flops [[$flop findITerm CLK] getNet] $flop
    }

    # the part of the tree that clocks this chain
    set tree_children [dict create]
    set tree_flops [dict create]
    set leaf_arrivals [dict create]
    set arrival_sums [dict create]
    set root ""
    dict for {leaf flops} $leaf_flops {
        set arrival [leaf_arrival [pin_name [[lindex $flops 0] findITerm CLK]]]
        dict set leaf_arrivals $leaf $arrival
        set node $leaf
        while 1 {
            dict lappend tree_flops $node {*}$flops
            set sum [expr {[dict exists $arrival_sums $node] ? [dict get $arrival_sums $node] : 0.0}]
            dict set arrival_sums $node [expr {$sum + $arrival * [llength $flops]}]
            set parent [parent_net $node]
            if {$parent eq ""} {
                if {$root ne "" && $root ne $node} {
                    error "chain spans two clock roots"
                }
                set root $node
                break
            }
            if {![dict exists $tree_children $parent] || $node ni [dict get $tree_children $parent]} {
                dict lappend tree_children $parent $node
            }
            set node $parent
        }
    }
    set node_arrivals [dict create]
    dict for {node flops} $tree_flops {
        dict set node_arrivals $node [expr {[dict get $arrival_sums $node] / [llength $flops]}]
    }

    set walk_last $start
    set walk_arrival 1e9
    set walk_order {}
    walk_tree $root
    return $walk_order
}

# chain ends
# Both ends of a chain are port registers, the first behind scan_in and the
# last ahead of scan_out. With SCAN_END_BOUND set, an end whose clock
# arrives further than the bound from its clock's mean, at the slow or the
# fast corner, is replaced by the flop of the same chain, within the bound,
# whose move costs least. A move is costed as the walk costs a hop: the
# wire it adds, and 3 um for each ps by which a new shift neighbour
# captures later than it launches.
proc flop_offsets {flop clock} {
    global clock_means
    set found [clock_report::arrivals [get_pins [pin_name [$flop findITerm CLK]]]]
    set offsets {}
    foreach corner {slow fast} {
        if {![dict exists $found $clock $corner]} {
            error "no $clock arrival at [$flop getName] at the $corner corner"
        }
        dict set offsets $corner [expr {[dict get $found $clock $corner] - [dict get $clock_means $clock $corner]}]
    }
    return $offsets
}

proc within_bound {offsets} {
    global end_bound
    return [expr {abs([dict get $offsets slow]) <= $end_bound && abs([dict get $offsets fast]) <= $end_bound}]
}

proc hop_cost {launch capture} {
    global leaf_weight chain_offsets
    set late [expr {[dict get $chain_offsets $capture fast] - [dict get $chain_offsets $launch fast]}]
    return [expr {[distance_um $launch $capture] + $leaf_weight * max(0.0, $late)}]
}

proc bound_end {ordered side} {
    global chain_offsets report number
    set end [expr {$side eq "last" ? [lindex $ordered end] : [lindex $ordered 0]}]
    set end_offsets [dict get $chain_offsets $end]
    if {[within_bound $end_offsets]} {
        puts $report [format "chain %d %s %s slow %.1f fast %.1f kept" $number $side [$end getName] \
            [dict get $end_offsets slow] [dict get $end_offsets fast]]
        return $ordered
    }
    set best ""
    set best_cost 1e12
    for {set index 1} {$index < [llength $ordered] - 1} {incr index} {
        set flop [lindex $ordered $index]
        if {![within_bound [dict get $chain_offsets $flop]]} continue
        set previous [lindex $ordered [expr {$index - 1}]]
        set next [lindex $ordered [expr {$index + 1}]]
        set cost [expr {[hop_cost $previous $next] - [hop_cost $previous $flop] - [hop_cost $flop $next]}]
        if {$side eq "last"} {
            set cost [expr {$cost + [hop_cost $end $flop]}]
        } else {
            set cost [expr {$cost + [hop_cost $flop $end]}]
        }
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "chain $number has no flop within $::end_bound ps of its clock's mean"
    }
    set flop [lindex $ordered $best]
    set ordered [lreplace $ordered $best $best]
    if {$side eq "last"} {
        lappend ordered $flop
    } else {
        set ordered [linsert $ordered 0 $flop]
    }
    set moved_offsets [dict get $chain_offsets $flop]
    puts $report [format "chain %d %s %s slow %.1f fast %.1f replaced by %s slow %.1f fast %.1f cost %.1f um" \
        $number $side [$end getName] [dict get $end_offsets slow] [dict get $end_offsets fast] \
        [$flop getName] [dict get $moved_offsets slow] [dict get $moved_offsets fast] $best_cost]
    return $ordered
}

# ordering
# All chains are ordered before any is cut, so that the arrivals stay
# those of one timing update.
sta::worst_slack_cmd max
set report [open $report_dir/scan_order.rpt w]
set end_bound $::env(SCAN_END_BOUND)
if {$end_bound ne ""} {
    set clock_means [dict create]
    dict for {key entry} [clock_report::measure] {
        if {[llength $key] == 2} {
            dict set clock_means {*}$key [dict get $entry mean]
        }
    }
    puts $report "chain ends within $end_bound ps of the clock mean at the slow and the fast corner"
}
set ordered_chains {}
foreach number [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $number]
    set ordered [order_chain $chain [[block] findInst "scan_in_${number}_buffer"]]
    if {$end_bound ne ""} {
        set clock [lindex $scan_chain_clocks $number]
        set chain_offsets [dict create]
        foreach flop $ordered {
            dict set chain_offsets $flop [flop_offsets $flop $clock]
        }
        set ordered [bound_end $ordered last]
        set ordered [bound_end $ordered first]
    }
    if {[llength $ordered] != [llength $chain] || [llength [lsort -unique $ordered]] != [llength $chain]} {
        error "chain $number lost flops in ordering"
    }
    dict set ordered_chains $number $ordered
}
puts $report "chain flops leaves hop_before_um hop_after_um"
foreach number [lsort -integer [dict keys $ordered_chains]] {
    set chain [dict get $chains $number]
    set ordered [dict get $ordered_chains $number]
    set leaf_count [llength [lsort -unique [lmap flop $chain {[[$flop findITerm CLK] getNet] getName}]]]
    puts $report [format "%d %d %d %.1f %.1f" $number [llength $chain] $leaf_count [hop_length $chain] [hop_length $ordered]]
}

# restitching
# Every scan input is cut and joined again, the first to the scan input
# buffer and the rest to their new neighbour's QN. A repair buffer that
# served only a scan input is left without load and removed.
foreach number [lsort -integer [dict keys $ordered_chains]] {
    set ordered [dict get $ordered_chains $number]
    set scan_in_buffer [[block] findInst "scan_in_${number}_buffer"]
    set net [[$scan_in_buffer findITerm Y] getNet]
    set scan_out_port [[block] findBTerm "scan_out\[$number\]"]
    set scan_out_buffer [[net_driver [$scan_out_port getNet]] getInst]
    set touched [list [[$scan_out_buffer findITerm A] getNet]]
    [$scan_out_buffer findITerm A] disconnect
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        lappend touched [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [$scan_out_buffer findITerm A] connect $net

    foreach old_net [lsort -unique $touched] {
        while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
            set driver [lindex [$old_net getITerms] 0]
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
            set input_net [[$inst findITerm A] getNet]
            puts $report "removed [$inst getName], left without load"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            set old_net $input_net
        }
    }
}

# listing of the final order
set listing [open $build_dir/scan_chains_cts.txt w]
puts $listing "# generated by flow/scan_order.tcl from the clock tree"
puts $listing "# SDFH has only QN, so the state of flop k is the bit shifted into it inverted k times (column inverted),"
puts $listing "# and a chain of odd length inverts from scan_in to scan_out."
foreach number [lsort -integer [dict keys $ordered_chains]] {
    set chain [dict get $ordered_chains $number]
    set clock [lindex $scan_chain_clocks $number]
    puts $listing ""
    puts $listing "chain $number clock $clock in scan_in\[$number\] out scan_out\[$number\] length [llength $chain] output_inverted [expr {[llength $chain] % 2}]"
    set index 0
    foreach flop $chain {
        puts $listing "$index [$flop getName] inverted [expr {$index % 2}]"
        incr index
    }
}
close $listing
close $report
