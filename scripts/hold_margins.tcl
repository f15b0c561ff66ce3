set project_root [file normalize [file dirname [info script]]/..]
source $project_root/flow/settings.tcl

proc fail {message} {
    puts "hold_margins: FAIL $message"
    exit 1
}

foreach variable {HOLD_MARGINS_DB HOLD_MARGINS_PARASITICS HOLD_MARGINS_OUT} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set database $::env(HOLD_MARGINS_DB)
set parasitics $::env(HOLD_MARGINS_PARASITICS)
set out_prefix $::env(HOLD_MARGINS_OUT)
if {![file isfile $database]} {
    fail "$database: no such database"
}
if {$parasitics ni {placement global_routing} && ![file isfile $parasitics]} {
    fail "$parasitics: neither placement, global_routing nor a SPEF file"
}

proc block {} {
    return [ord::get_db_block]
}

proc sta_name {db_name} {
    return [regsub -all {\\(.)} $db_name {\1}]
}

# corners of the ECO stage
set corners {slow SS fast FF typ TT}
read_db $database
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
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
set ::clock_tree_built 1
read_sdc $project_root/constraints/carnedd_rec_func.sdc
source $platform_dir/setRC.tcl

# parasitics as the stage saw them
# The clock tree stage estimates clock wires on M5, and it reads the
# constraints again once the tree is estimated, which moves the register
# that times the ports. Global route takes its estimate from the guides
# that the database keeps.
switch $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        read_sdc $project_root/constraints/carnedd_rec_func.sdc
        estimate_parasitics -placement
    }
    global_routing {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
    }
    default {
        foreach corner [dict keys $corners] {
            read_spef -corner $corner $parasitics
        }
    }
}

# netlist
# Each net with its pins and their masters, so that an endpoint can be
# compared only where its path kept its cells and loads.
set out [open $out_prefix.nets w]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    puts $out "[sta_name [$net getName]] [$net getSigType] [join [lsort $pins] { }]"
}
close $out

# endpoint slacks
# One row for each endpoint's worst hold path: slack in ps, startpoint,
# the last clock pins ahead of the launching and the capturing register,
# and the data path's pins when the slack is under 100 ps. The timer lists
# a path's pins from its end back to the clock source.
proc pin_names {pins} {
    set names {}
    foreach pin $pins {
        lappend names [get_full_name $pin]
    }
    return [lreverse $names]
}

proc clock_leaf {names} {
    if {![llength $names]} {
        return -
    }
    return [join [lrange $names end-2 end] ,]
}

set out [open $out_prefix.slacks w]
set counts {}
foreach mode {func scan_en_free} {
    if {$mode eq "scan_en_free"} {
        unset_case_analysis [get_ports scan_en]
    }
    foreach corner [dict keys $corners] {
        set path_ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1]
        set count 0
        foreach path_end $path_ends {
            set slack [expr {[$path_end slack] * 1e12}]
            set endpoint [get_full_name [$path_end pin]]
            set names [pin_names [[$path_end path] pins]]
            set start [get_full_name [get_property $path_end startpoint]]
            set start_index [lsearch -exact $names $start]
            if {$start_index < 0 || [lindex $names end] ne $endpoint} {
                fail "path to $endpoint does not run from $start"
            }
            set capture -
            set capture_path [$path_end target_clk_path]
            if {$capture_path ne "NULL" && $capture_path ne ""} {
                set capture [clock_leaf [pin_names [$capture_path pins]]]
            }
            set data {}
            if {$slack < 100.0} {
                set data [lrange $names $start_index end]
            }
            puts $out [format "%s %s %s %.3f %s %s %s %s" $mode $corner $endpoint $slack $start \
                [clock_leaf [lrange $names 0 [expr {$start_index - 1}]]] $capture [join $data ,]]
            incr count
        }
        dict set counts "$mode $corner" $count
        puts [format "%s %s endpoints %d worst %s ps" $mode $corner $count \
            [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]]
    }
    if {$mode eq "scan_en_free"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
close $out
dict for {key count} $counts {
    if {$count == 0} {
        fail "no hold endpoint in $key"
    }
}

# hold buffers
# Each buffer's worst hold slack over the corners, in func and with scan_en
# free, and its delay, for the count that a lower margin would have saved.
# The driver of its input joins buffers in series into one chain. The slack
# is read first, because it brings the arrivals up to date.
proc buffer_delay {name} {
    set delay ""
    foreach edge {rise fall} {
        # an edge that never reaches the buffer has an infinite arrival
        if {[catch {expr {[get_property [get_pins $name/Y] arrival_min_$edge] \
                - [get_property [get_pins $name/A] arrival_min_$edge]}} difference]} {
            continue
        }
        if {$delay eq "" || $difference > $delay} {
            set delay $difference
        }
    }
    return $delay
}

if {[info exists ::env(HOLD_MARGINS_BUFFERS)] && $::env(HOLD_MARGINS_BUFFERS) ne ""} {
    set buffers {}
    foreach inst [[block] getInsts] {
        set name [sta_name [$inst getName]]
        if {![regexp "^($::env(HOLD_MARGINS_BUFFERS))\$" $name]} continue
        set driver -
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta_name [[$iterm getInst] getName]]
            }
        }
        set slack [get_property [get_pins $name/Y] slack_min]
        dict set buffers $name [list $slack [buffer_delay $name] $driver]
    }
    if {![dict size $buffers]} {
        fail "no hold buffer named $::env(HOLD_MARGINS_BUFFERS)"
    }
    unset_case_analysis [get_ports scan_en]
    set out [open $out_prefix.buffers w]
    dict for {name figures} $buffers {
        lassign $figures func_slack delay driver
        set free_slack [get_property [get_pins $name/Y] slack_min]
        if {$delay eq ""} {
            set delay [buffer_delay $name]
        }
        if {$delay eq ""} {
            fail "$name has no arrival"
        }
        puts $out [format "%s %s %s %.3f %s" $name $func_slack $free_slack $delay $driver]
    }
    close $out
    set_case_analysis 0 [get_ports scan_en]
    puts "hold buffers [dict size $buffers]"
}

puts "hold_margins: wrote $out_prefix.slacks and $out_prefix.nets"
