# Run by openroad with FLOW_BUILD set. FLOW_CHECK_DB can name another
# database than the placed one.

set project_root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set placed_database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build_dir/place.odb"}]
set floorplan_database $build_dir/scan_replace.odb
set chain_listing $build_dir/scan_chains.txt
set failures 0

proc item {name problems {value ""}} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name $value"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
    } else {
        puts "PASS $name $value"
    }
}

read_db $placed_database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {dbu} {
    global units
    return [expr {double($dbu) / $units}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $units)}]
set edge_gap [expr {round($macro_grid * $units)}]

# utilization at floorplan, scan flops swapped in, before taps
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_database
set floorplan_block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
set problems {}
if {abs($utilization - $target_utilization) > 0.01} {
    lappend problems "utilization [format %.4f $utilization] is more than 0.01 from $target_utilization"
}
item utilization_at_floorplan $problems [format %.4f $utilization]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($aspect - 4.0 / 3.0) > 0.005 * 4.0 / 3.0} {
    lappend problems "core aspect [format %.4f $aspect] is not 4:3 within 0.5%"
}
item outline_4_to_3 $problems [format "%.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {[llength $macros] != 9} {
    lappend problems "[llength $macros] macros, not 9"
}

# edge and pin direction of each macro, from the architecture's floorplan
set plan {
    u_msg_mem*.* west east
    u_post_mem*.* east west
    u_quad_mem.* north east
    u_synd_mem.* north west
    u_dec_mem.* south centre
    u_base_mem.* south centre
}
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set matched 0
    foreach {pattern edge facing} $plan {
        if {![string match $pattern $name]} continue
        set matched 1
        set gap [dict get [list \
            west [expr {[$box xMin] - [$core xMin]}] \
            east [expr {[$core xMax] - [$box xMax]}] \
            north [expr {[$core yMax] - [$box yMax]}] \
            south [expr {[$box yMin] - [$core yMin]}]] $edge]
        if {$gap > $edge_gap} {
            lappend problems "$name stands [format %.3f [microns $gap]] um off the $edge edge"
        }
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$facing eq "centre"} {
            set facing [expr {$centre_x < $core_centre_x ? "east" : "west"}]
        }
        set pins [expr {[dict exists {R0 west MY east} [$inst getOrient]] ? [dict get {R0 west MY east} [$inst getOrient]] : "north or south"}]
        if {$pins ne $facing} {
            lappend problems "$name ([$inst getOrient]) has its pins facing $pins, not $facing"
        }
    }
    if {!$matched} {
        lappend problems "$name is not in the floorplan"
    }
    if {[string match u_quad_mem.* $name] && ([$box xMin] + [$box xMax]) / 2 >= $core_centre_x} {
        lappend problems "$name is not west of the centre"
    }
}

# posterior banks at mid-height
set bottom {}
set top {}
foreach inst $macros {
    if {[string match u_post_mem*.* [$inst getName]]} {
        lappend bottom [[$inst getBBox] yMin]
        lappend top [[$inst getBBox] yMax]
    }
}
if {[llength $bottom]} {
    set middle [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2}]
    if {abs($middle - $core_centre_y) > 0.05 * [$core dy]} {
        lappend problems "posterior banks centred [format %.1f [microns $middle]] um, not at mid-height"
    }
}
item macro_placement_and_orientation $problems

# keep-outs: no row and no standard cell within the halo of a macro
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            lappend problems "row [$row getName] enters the keep-out of [$inst getName]"
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            lappend problems "[$cell getName] enters the keep-out of [$inst getName]"
        }
    }
}
item macro_keep_outs $problems [format "halo %.2f um" $macro_halo]

# pins: edge per interface, pass-through on M6 in the same order both sides
set expected_edges {
    s_quad_* north
    s_synd_* north
    pass_in_* west
    pass_out_* east
    m_key_* south
    s_axil_* south
    scan_* south
    core_clk south
    axil_clk south
    core_rst_n south
    axil_rst_n south
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set problems {}
set pass_height {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend problems "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set edge west
    dict for {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
            set edge $side
        }
    }
    set wanted ""
    foreach {pattern side} $expected_edges {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend problems "$name belongs to no interface"
    } elseif {$edge ne $wanted} {
        lappend problems "$name is on the $edge edge, not $wanted"
    }
    if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "$name is on [$layer getName], above $top_signal_layer"
    }
    if {[string match pass_* $name]} {
        if {[$layer getName] ne $pin_layer_pass} {
            lappend problems "$name is on [$layer getName], not $pin_layer_pass"
        }
        regsub {^pass_(in|out)_} $name {} bit
        dict lappend pass_height $bit [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$name in {core_clk axil_clk core_rst_n axil_rst_n}} {
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($centre_x - $die_centre_x) > 0.05 * [$die dx]} {
            lappend problems "$name is not at the south centre"
        }
    }
}
dict for {bit heights} $pass_height {
    if {[llength $heights] != 2 || [lindex $heights 0] != [lindex $heights 1]} {
        lappend problems "pass-through bit $bit is not at one height on both edges"
    }
}
item pin_sides $problems

# scan: every flop a scan flop with its enable on scan_en, chains per clock domain
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# the port behind a net, through buffers only
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        } else {
            break
        }
    }
    return ""
}

# the scan inputs and output port that a net reaches through buffers only
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend problems "[$inst getName] ($master) is not a scan flop"
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "[$inst getName] has its scan enable off scan_en"
        }
    } elseif {[string match ICG* $master]} {
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "[$inst getName] has its test enable off scan_en"
        }
    }
}
if {![llength $scan_flops]} {
    lappend problems "no scan flops"
}
item every_flop_scanned $problems "[llength $scan_flops] flops"

set problems {}
set visited {}
set listed {}
set listing [open $chain_listing]
foreach line [split [read $listing] \n] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> number length]} {
        dict set listed $number $length
    }
}
close $listing
for {set number 0} {$number < [llength $scan_chain_clocks]} {incr number} {
    set clock [lindex $scan_chain_clocks $number]
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$number\]"]]} break
        if {[llength $flops] != 1} {
            lappend problems "chain $number breaks after $length flops ([llength $flops] scan inputs, ports: $ports)"
            break
        }
        set flop [lindex $flops 0 1]
        if {[dict exists $visited [$flop getName]]} {
            lappend problems "chain $number reaches [$flop getName] a second time"
            break
        }
        dict set visited [$flop getName] $number
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $clock} {
            lappend problems "chain $number ($clock) holds [$flop getName], clocked from '$root'"
        }
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {![dict exists $listed $number] || [dict get $listed $number] != $length} {
        lappend problems "chain $number has $length flops, which the listing does not give"
    }
    puts "    chain $number: $clock, $length flops"
}
foreach flop $scan_flops {
    if {![dict exists $visited [$flop getName]]} {
        lappend problems "[$flop getName] is on no chain"
    }
}
item scan_chains $problems

# routing layers of the flow's settings and of the database
set problems {}
if {[$block getMaxRoutingLayer] != $top_level} {
    lappend problems "the highest routing layer is level [$block getMaxRoutingLayer], not $top_signal_layer"
}
lassign [split $signal_layers -] lowest highest
if {$highest ne $top_signal_layer} {
    lappend problems "signal layers $signal_layers end below or above $top_signal_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne [list $grid_pin_layer]} {
        lappend problems "$net_name has block pins on [lsort -unique $layers], not $grid_pin_layer"
    }
}
item routing_layers $problems "signals $signal_layers, supply pins $grid_pin_layer"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
