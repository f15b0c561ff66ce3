source $::env(FLOW_SCRIPTS)/common.tcl

set eco_dir $::env(ECO1_BUILD)
set eco_report $eco_dir/reports/eco1.rpt
file mkdir $eco_dir/reports

# Sign-off judges hold at the typical corner too, so the stage loads it
# beside the slow and fast corners, as the base's ECO stage does.
set eco_corners {slow SS fast FF typ TT}
proc read_libraries {} {
    global library_dir vt_flavours sram_masters eco_corners
    define_corners {*}[dict keys $eco_corners]
    dict for {corner process} $eco_corners {
        foreach vt $vt_flavours {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty -corner $corner $library_dir/$master.lib
        }
    }
}

proc report_line {text} {
    global eco_report
    set out [open $eco_report a]
    puts $out $text
    close $out
}

proc extract {spef} {
    global extraction_rules eco_corners
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    foreach corner [dict keys $eco_corners] {
        read_spef -corner $corner $spef
    }
}

# worst setup and hold at each corner, in func and with scan_en free
proc slack_summary {label} {
    global eco_corners
    foreach corner [dict keys $eco_corners] {
        set scene [sta::find_scene $corner]
        set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
        set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
        unset_case_analysis [get_ports scan_en]
        set shift_hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
        set_case_analysis 0 [get_ports scan_en]
        report_line "$label $corner setup_ps $setup hold_ps $hold scan_en_free_hold_ps $shift_hold"
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# placement of new cells among the base's
# Fill and decap cells are taken out of a window round the new cells, and
# every other cell is locked, so that legalization moves only the new
# cells. Those taken out that overlap no new cell go back unchanged, and
# the gaps round the new cells get fill of their own.
proc place_in_fill {new_cells label} {
    global eco_dir fill_cells
    set margin [dbu 6.0]
    set x_low 1e12
    set y_low 1e12
    set x_high -1e12
    set y_high -1e12
    set targets [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict set targets $inst [list [$box xMin] [$box yMin]]
        set x_low [expr {min($x_low, [$box xMin] - $margin)}]
        set y_low [expr {min($y_low, [$box yMin] - $margin)}]
        set x_high [expr {max($x_high, [$box xMax] + $margin)}]
        set y_high [expr {max($y_high, [$box yMax] + $margin)}]
    }
    report_line "${label}_window_um [lmap value [list $x_low $y_low $x_high $y_high] {format %.2f [microns $value]}]"

    set taken_out {}
    set locked {}
    set new_set [dict create]
    foreach inst $new_cells {
        dict set new_set $inst 1
    }
    foreach inst [[block] getInsts] {
        if {[dict exists $new_set $inst]} continue
        set master_name [[$inst getMaster] getName]
        set box [$inst getBBox]
        set inside [expr {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high}]
        if {$inside && ([string match DECAP* $master_name] || [string match FILLER* $master_name])} {
            lappend taken_out [list [$inst getName] $master_name [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # one free site either side keeps the pins of the cells beside them reachable
    foreach inst $new_cells {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $new_cells {
        dpl::set_padding_inst $inst 0 0
    }
    set moved 0.0
    foreach inst $new_cells {
        lassign [dict get $targets $inst] x y
        lassign [$inst getLocation] placed_x placed_y
        set moved [expr {max($moved, [microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]])}]
    }
    report_line "${label}_legalization_max_move_um [format %.2f $moved]"

    set removed {}
    foreach entry $taken_out {
        lassign $entry name master_name location orient status
        set master [[ord::get_db] findMaster $master_name]
        lassign $location x y
        set x_end [expr {$x + [$master getWidth]}]
        set y_end [expr {$y + [$master getHeight]}]
        set clear 1
        foreach inst $new_cells {
            set box [$inst getBBox]
            if {[$box xMax] > $x && [$box xMin] < $x_end && [$box yMax] > $y && [$box yMin] < $y_end} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create [block] $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        } else {
            lappend removed $name
        }
    }
    report_line "${label}_fill_removed [llength $removed]"
    set out [open $eco_dir/reports/${label}_fill_removed.txt w]
    puts $out [join [lsort $removed] \n]
    close $out

    # The legalizer keeps its own map of the rows, so it is run once more,
    # with every cell locked, to read the fill put back before the gaps are
    # filled.
    foreach inst $new_cells {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    filler_placement -prefix eco1_${label}_fill_ $fill_cells
    foreach inst [concat $locked $new_cells] {
        $inst setPlacementStatus PLACED
    }
}

# a database of this stage, with the libraries and constraints of the base
proc open_eco {name} {
    global eco_dir dont_use_cells signal_layers clock_layers platform_dir
    read_db $eco_dir/$name.odb
    read_libraries
    read_sdc $::env(FLOW_SCRIPTS)/../constraints/carnedd_rec_func.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# hold endpoints under the margin, in func and with scan_en free, at every
# corner, among the given ones or, with the key *, among all
proc hold_misses {endpoints margin} {
    global eco_corners
    set worst [dict create]
    foreach scan_en_state {held free} {
        if {$scan_en_state eq "free"} {
            unset_case_analysis [get_ports scan_en]
        }
        foreach corner [dict keys $eco_corners] {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
                set pin [$path_end pin]
                if {[$pin is_top_level_port]} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {![dict exists $endpoints *] && ![dict exists $endpoints [$iterm getInst]/[[$iterm getMTerm] getName]]} continue
                set slack [expr {[$path_end slack] * 1e12}]
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                    dict set worst $pin $slack
                }
            }
        }
        if {$scan_en_state eq "free"} {
            set_case_analysis 0 [get_ports scan_en]
        }
    }
    return $worst
}

proc setup_slack {pin} {
    set path_ends [find_timing_paths -path_delay max -scenes slow -to $pin -group_path_count 1]
    if {![llength $path_ends]} {
        return 1e6
    }
    return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# the input pins that the named nets load
# A flop whose clock net changed has its data and scan inputs added, since
# its capture clock moved.
proc net_loads {names} {
    set endpoints [dict create]
    foreach name $names {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            dict set endpoints $inst/[[$iterm getMTerm] getName] 1
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                foreach pin {D SI} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        dict set endpoints $inst/$pin 1
                    }
                }
            }
        }
    }
    return $endpoints
}

# hold repair
# As in the base's ECO stage, a delay buffer goes beside each endpoint under
# the margin, one a round, so that the net from the driver keeps its route.
# The buffers continue the numbering of the base's ECO stage, so that the
# hold buffer count takes them as repair at the ECO margin. An endpoint
# whose setup slack at SS cannot take a buffer is left and reported.
proc repair_hold {endpoints margin label} {
    set hold_buffer BUFx2_ASAP7_75t_L
    set buffers {}
    set hold_left {}
    set hold_number 0
    foreach inst [[block] getInsts] {
        if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> number]} {
            set hold_number [expr {max($hold_number, $number)}]
        }
    }
    for {set round 1} {$round <= 4} {incr round} {
        set misses [hold_misses $endpoints $margin]
        report_line "${label}_hold_round $round endpoints [dict size $misses]"
        if {![dict size $misses]} break
        dict for {pin slack} $misses {
            if {[setup_slack $pin] < 40} {
                lappend hold_left "[get_full_name $pin] [format %.1f $slack]"
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            incr hold_number
            set name eco_hold_$hold_number
            insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
                -location $location -buffer_name $name -net_name eco_hold_net_$hold_number
            set buffer [[net_driver [$iterm getNet]] getInst]
            lappend buffers $buffer
            dict set endpoints $buffer/A 1
        }
    }
    report_line "${label}_hold_buffers [llength $buffers]"
    foreach item [lsort -unique $hold_left] {
        report_line "${label}_hold_left $item"
    }
    return $buffers
}

# signatures of every signal net, and the nets whose signature changed
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

proc changed_nets {signatures} {
    set changed {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
        lappend changed $name
    }
    return $changed
}

# A changed net loses its wires, to get new guides and routes.
proc destroy_wires {names} {
    foreach name $names {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
