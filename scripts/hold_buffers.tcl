# Run by openroad with FLOW_BUILD set. HOLD_DB and HOLD_SPEF can name
# another database and SPEF than the final ones, HOLD_CTS_DB another
# database of the clock tree stage, whose hold buffers are the first round,
# HOLD_CORNER the corner (fast or slow, fast by default) and HOLD_MARGINS
# the margins of the three rounds in ps.

set project_root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/common.tcl

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$build_dir/final.spef"}]
set first_database [expr {[info exists ::env(HOLD_CTS_DB)] ? $::env(HOLD_CTS_DB) : "$build_dir/cts.odb"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set classes {sram_input shift crossing port other}
set rounds {1 2 3}

# The margins are those of the clock tree, global route and ECO stages,
# which make passes from the stage settings. Release 1.1 (route-aaf8137)
# needs HOLD_MARGINS="10 12 10" and release 1.0 (route-126d9fc) "10 5 15".
if {![info exists ::env(HOLD_MARGINS)]} {
    puts "hold_buffers: FAIL HOLD_MARGINS is not set"
    exit 1
}
set round_margins $::env(HOLD_MARGINS)

proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

proc sta_name {db_name} {
    return [regsub -all {\\(.)} $db_name {\1}]
}

proc median {values} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc show {value {digits 1}} {
    if {$value eq ""} {
        return "-"
    }
    if {abs($value) < 0.05} {
        set value 0.0
    }
    return [format "%.${digits}f" $value]
}

proc is_hold_buffer {inst} {
    return [regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc distance {first second} {
    set box1 [$first getBBox]
    set box2 [$second getBBox]
    return [microns [expr {abs([$box1 xMin] + [$box1 xMax] - [$box2 xMin] - [$box2 xMax]) / 2
        + abs([$box1 yMin] + [$box1 yMax] - [$box2 yMin] - [$box2 yMax]) / 2}]]
}

# hold buffers of the three rounds
# repair_timing names its hold buffers holdN. Those already in the clock
# tree stage's database are the first round, the others the second. The
# ECO stage names its own eco_hold_N, the third round.
set margins {}
foreach round $rounds margin $round_margins {
    if {[llength $round_margins] != 3 || ![string is double -strict $margin]} {
        fail "HOLD_MARGINS must give three margins in ps, not \"$round_margins\""
    }
    dict set margins $round [expr {double($margin)}]
}
foreach {variable file} [list HOLD_DB $database HOLD_SPEF $parasitics HOLD_CTS_DB $first_database] {
    if {![file isfile $file]} {
        fail "$variable: $file: no such file"
    }
}
read_db $database
set buffers {}
foreach inst [[block] getInsts] {
    if {[is_hold_buffer $inst]} {
        dict set buffers [$inst getName] [expr {[string match eco_* [$inst getName]] ? 3 : 2}]
    }
}
if {![dict size $buffers]} {
    fail "no hold buffer in $database"
}
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $first_database
set first_count 0
set first_kept 0
foreach inst [[[$first_db getChip] getBlock] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    incr first_count
    if {[dict exists $buffers [$inst getName]]} {
        dict set buffers [$inst getName] 1
        incr first_kept
    }
}
odb::dbDatabase_destroy $first_db
set masters {}
set round_counts {1 0 2 0 3 0}
dict for {name round} $buffers {
    dict incr round_counts $round
    dict incr masters [[[[block] findInst $name] getMaster] getName]
}
puts [format "hold buffers %d: round 1 %d (%d in %s, %d of them kept), round 2 %d, round 3 %d; masters %s" \
    [dict size $buffers] [dict get $round_counts 1] $first_count [file tail $first_database] $first_kept \
    [dict get $round_counts 2] [dict get $round_counts 3] $masters]
puts [format "hold margins: round 1 %.1f ps, round 2 %.1f ps, round 3 %.1f ps" {*}[dict values $margins]]

# one corner
if {$corner ni {fast slow}} {
    fail "HOLD_CORNER must be fast or slow"
}
set process [dict get {fast FF slow SS} $corner]
foreach vt $vt_flavours {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach master $sram_masters {
    read_liberty $library_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/carnedd_rec_func.sdc
source $platform_dir/setRC.tcl
read_spef $parasitics
puts "corner $corner, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# the path that each buffer serves
# The worst hold path through the buffer's output names the endpoint that
# its chain serves, and the startpoint and clocks that launch it. The path
# end is read before any other query, which frees it.
set served {}
set unserved {}
dict for {name round} $buffers {
    set ends [find_timing_paths -path_delay min -through [sta::find_pin $name/Y] -group_path_count 1]
    if {![llength $ends]} {
        lappend unserved $name
        continue
    }
    set end [lindex $ends 0]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    dict set served $name [dict create round $round \
        end [get_full_name [get_property $end endpoint]] start [get_full_name [get_property $end startpoint]] \
        start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
        slack [expr {[$end slack] * 1e12}]]
}
if {[llength $unserved]} {
    fail "[llength $unserved] hold buffers lie on no timed hold path, for example [lrange $unserved 0 4]"
}

# port registers and instance names
namespace eval clock_report {variable define_only 1}
source $project_root/scripts/clock_report.tcl
set port_registers {}
foreach name [dict keys [clock_report::port_registers]] {
    dict set port_registers [sta_name $name] 1
}
set db_names {}
foreach inst [[block] getInsts] {
    dict set db_names [sta_name [$inst getName]] $inst
}

# classes by endpoint
dict for {name entry} $served {
    set end [dict get $entry end]
    set end_inst [instance_of $end]
    set start_inst [instance_of [dict get $entry start]]
    if {$end_inst ne "" && [[[dict get $db_names $end_inst] getMaster] isBlock]} {
        set class sram_input
    } elseif {[string match */SI $end]} {
        set class shift
    } elseif {[dict get $entry start_clock] ne [dict get $entry end_clock]} {
        set class crossing
    } elseif {$end_inst eq "" || $start_inst eq "" || [dict exists $port_registers $end_inst]} {
        set class port
    } else {
        set class other
    }
    dict set served $name class $class
}

# table by class and round
puts ""
puts [format "%-11s %8s %8s %8s %8s %7s %10s" class round_1 round_2 round_3 buffers chains endpoints]
set totals {}
set worst_by_class {}
foreach class $classes {
    set counts {1 0 2 0 3 0}
    set chains 0
    set worst {}
    dict for {name entry} $served {
        if {[dict get $entry class] ne $class} continue
        dict incr counts [dict get $entry round]
        set driver [driver_of [[[[block] findInst $name] findITerm A] getNet]]
        if {$driver eq "" || ![is_hold_buffer [$driver getInst]]} {
            incr chains
        }
        set end [dict get $entry end]
        if {![dict exists $worst $end] || [dict get $entry slack] < [dict get $worst $end slack]} {
            dict set worst $end [dict merge $entry [list buffer $name]]
        }
    }
    dict set worst_by_class $class $worst
    set total [expr {[dict get $counts 1] + [dict get $counts 2] + [dict get $counts 3]}]
    dict set class_buffers $class $total
    puts [format "%-11s %8d %8d %8d %8d %7d %10d" $class [dict get $counts 1] [dict get $counts 2] \
        [dict get $counts 3] $total $chains [dict size $worst]]
    foreach key {round_1 round_2 round_3 buffers chains endpoints} \
            value [list [dict get $counts 1] [dict get $counts 2] [dict get $counts 3] $total $chains [dict size $worst]] {
        dict incr totals $key $value
    }
}
puts [format "%-11s %8d %8d %8d %8d %7d %10d" total [dict get $totals round_1] [dict get $totals round_2] \
    [dict get $totals round_3] [dict get $totals buffers] [dict get $totals chains] [dict get $totals endpoints]]
if {[dict get $totals buffers] != [dict size $buffers]} {
    fail "[dict get $totals buffers] of [dict size $buffers] buffers classified"
}

# hold check of a path, from the timer's report
# launch is the launching clock pin's arrival (for an input port, the
# reference clock pin's), capture the capturing one's, crpr the timer's
# negative adjustment for the clock path that both share, and data the
# launch clock pin to the endpoint without the hold buffers. Times are in ps.
proc hold_figures {report start end} {
    set start_inst [instance_of $start]
    set end_inst [instance_of $end]
    set figures [dict create launch "" capture "" crpr 0.0 uncertainty 0.0 hold_time 0.0 \
        arrival "" slack "" buffers {} logic 0]
    set side launch
    set in_data 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
            if {$side eq "launch"} {
                dict set figures arrival $time
            }
            set side capture
        } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
            dict set figures slack $value
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay$} $line -> delay time]} {
            dict set figures launch $time
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(inter-clock uncertainty|clock uncertainty)$} $line -> delay]} {
            dict set figures uncertainty $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} $line -> delay]} {
            dict set figures crpr $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library hold time$} $line -> delay]} {
            dict set figures hold_time $delay
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line -> delay time pin cell]} {
            if {$side eq "capture"} {
                if {$end_inst ne "" && [instance_of $pin] eq $end_inst} {
                    dict set figures capture $time
                }
            } elseif {$pin eq $start} {
                set in_data 1
            } elseif {!$in_data && $start_inst ne "" && [instance_of $pin] eq $start_inst} {
                dict set figures launch $time
            } elseif {$in_data && [regexp {^(hold\d+|eco_hold_\d+)/Y$} $pin -> buffer]} {
                dict lappend figures buffers $buffer $delay
            } elseif {$in_data && $pin ne $end && ![string match BUFx* $cell]} {
                dict incr figures logic
            }
        }
    }
    if {[dict get $figures launch] ne "" && [dict get $figures arrival] ne ""} {
        set buffer_delay 0.0
        foreach {buffer delay} [dict get $figures buffers] {
            set buffer_delay [expr {$buffer_delay + $delay}]
        }
        dict set figures data [expr {[dict get $figures arrival] - [dict get $figures launch] - $buffer_delay}]
        dict set figures buffer_delay $buffer_delay
    }
    return $figures
}

# figures of each endpoint's worst path
foreach class $classes {
    dict for {end entry} [dict get $worst_by_class $class] {
        tee -variable report -quiet [list report_checks -path_delay min -through [sta::find_pin [dict get $entry buffer]/Y] \
            -format full_clock_expanded -digits 2]
        dict set worst_by_class $class $end figures [hold_figures $report [dict get $entry start] $end]
    }
}

# hold budget by class
# skew is capture minus launch less the shared-path credit, so the data
# must take skew + uncertainty + hold time from the launch clock pin.
puts ""
puts "medians over each class's endpoints, ps"
puts [format "%-11s %9s %9s %12s %10s %10s %15s %13s %8s %8s" class endpoints skew crpr_credit uncertainty \
    hold_time data_unbuffered buffer_delay slack logic]
foreach class $classes {
    set columns {skew {} crpr {} uncertainty {} hold_time {} data {} buffer_delay {} slack {} logic {}}
    dict for {end entry} [dict get $worst_by_class $class] {
        set figures [dict get $entry figures]
        if {[dict get $figures launch] ne "" && [dict get $figures capture] ne ""} {
            dict lappend columns skew [expr {[dict get $figures capture] - [dict get $figures launch] + [dict get $figures crpr]}]
        }
        if {[dict exists $figures data]} {
            dict lappend columns data [dict get $figures data]
            dict lappend columns buffer_delay [dict get $figures buffer_delay]
        }
        foreach key {uncertainty hold_time slack logic} {
            dict lappend columns $key [dict get $figures $key]
        }
        dict lappend columns crpr [expr {-[dict get $figures crpr]}]
    }
    puts [format "%-11s %9d %9s %12s %10s %10s %15s %13s %8s %8s" $class [dict size [dict get $worst_by_class $class]] \
        [show [median [dict get $columns skew]]] [show [median [dict get $columns crpr]]] \
        [show [median [dict get $columns uncertainty]]] [show [median [dict get $columns hold_time]]] \
        [show [median [dict get $columns data]]] [show [median [dict get $columns buffer_delay]]] \
        [show [median [dict get $columns slack]]] [show [median [dict get $columns logic]] 0]]
}

# slack without each round
# The delay of a round's buffers on an endpoint's worst path is taken off
# its slack. Below zero the endpoint needed them for hold itself, below the
# round's margin for the margin alone. This is an estimate, since a buffer
# also loads its driver.
puts ""
puts [format "%-11s %-8s %10s %10s %13s %8s" class round endpoints below_0 below_margin above]
foreach class $classes {
    foreach round $rounds {
        set with 0
        set below_zero 0
        set below_margin 0
        dict for {end entry} [dict get $worst_by_class $class] {
            set figures [dict get $entry figures]
            set delay 0.0
            foreach {buffer buffer_delay} [dict get $figures buffers] {
                if {[dict get $buffers $buffer] == $round} {
                    set delay [expr {$delay + $buffer_delay}]
                }
            }
            if {$delay <= 0.0 || [dict get $figures slack] eq ""} continue
            incr with
            set without [expr {[dict get $figures slack] - $delay}]
            if {$without < 0.0} {
                incr below_zero
            } elseif {$without < [dict get $margins $round]} {
                incr below_margin
            }
        }
        puts [format "%-11s %-8s %10d %10d %13d %8d" $class "round $round" $with $below_zero $below_margin \
            [expr {$with - $below_zero - $below_margin}]]
    }
}

# buffers by clocks, ports and SRAM pins
set groups {}
dict for {name entry} $served {
    switch [dict get $entry class] {
        crossing {
            dict incr groups "crossing [dict get $entry start_clock] to [dict get $entry end_clock]"
        }
        port {
            set start [dict get $entry start]
            if {[instance_of $start] eq ""} {
                dict incr groups "port from [regsub {\[\d+\]$} $start {}]"
            } else {
                dict incr groups "port into a port register"
            }
        }
        sram_input {
            dict incr groups "sram_input [regsub {\[\d+\]$} [file tail [dict get $entry end]] {}]"
        }
    }
}
puts ""
foreach key [lsort [dict keys $groups]] {
    puts [format "%-36s %5d buffers" $key [dict get $groups $key]]
}

# shift pairs
# Each scan input is traced back through buffers to the register that
# drives it, its neighbour in the chain. Every tenth pair without a hold
# buffer has its hold check reported, for comparison.
set pairs {buffered {} unbuffered {}}
set position 0
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set hold_count 0
    set neighbour ""
    set neighbour_pin ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {[string match BUFx* [[$driver_inst getMaster] getName]]} {
            incr hold_count [is_hold_buffer $driver_inst]
            set net [[$driver_inst findITerm A] getNet]
            continue
        }
        if {[is_register $driver_inst] && [$driver_inst findITerm CLK] ne "NULL"} {
            set neighbour $driver_inst
            set neighbour_pin [[$driver getMTerm] getName]
        }
        break
    }
    if {$neighbour eq ""} continue
    set group [expr {$hold_count ? "buffered" : "unbuffered"}]
    set same_leaf [expr {[[[$neighbour findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName]}]
    set item [dict create distance [distance $neighbour $inst] same_leaf $same_leaf buffers $hold_count]
    if {$group eq "unbuffered" && [incr position] % 10 == 0} {
        set start "[sta_name [$neighbour getName]]/$neighbour_pin"
        set end "[sta_name [$inst getName]]/SI"
        set end_pin [sta::find_pin $end]
        if {$end_pin eq "NULL"} {
            fail "$end not found by the timer"
        }
        tee -variable report -quiet [list report_checks -path_delay min -to $end_pin -format full_clock_expanded -digits 2]
        dict set item figures [hold_figures $report $start $end]
    }
    dict lappend pairs $group $item
}
set buffered_shift {}
dict for {end entry} [dict get $worst_by_class shift] {
    lappend buffered_shift [dict get $entry figures]
}
puts ""
puts [format "%-11s %7s %12s %10s %14s %9s %12s %9s %8s" "shift pairs" count distance_um same_leaf \
    buffers_each reported skew crpr_credit data]
foreach group {buffered unbuffered} {
    set items [dict get $pairs $group]
    if {![llength $items]} continue
    set distances {}
    set same 0
    set chain_buffers 0
    set reported [expr {$group eq "buffered" ? $buffered_shift : {}}]
    foreach item $items {
        lappend distances [dict get $item distance]
        incr same [dict get $item same_leaf]
        incr chain_buffers [dict get $item buffers]
        if {[dict exists $item figures]} {
            lappend reported [dict get $item figures]
        }
    }
    set skews {}
    set credits {}
    set data {}
    foreach figures $reported {
        if {[dict get $figures launch] eq "" || [dict get $figures capture] eq ""} continue
        lappend skews [expr {[dict get $figures capture] - [dict get $figures launch] + [dict get $figures crpr]}]
        lappend credits [expr {-[dict get $figures crpr]}]
        lappend data [dict get $figures data]
    }
    set count [llength $items]
    puts [format "%-11s %7d %12s %10s %14s %9d %12s %9s %8s" $group $count [show [median $distances]] \
        [format "%.0f%%" [expr {100.0 * $same / $count}]] [format "%.2f" [expr {double($chain_buffers) / $count}]] \
        [llength $skews] [show [median $skews]] [show [median $credits]] [show [median $data]]]
}

# clock figures
set figures [clock_report::measure]
puts ""
foreach clock {core_clk axil_clk} {
    set key [lsearch -inline [dict keys $figures "$clock *"] "$clock *"]
    if {$key eq ""} {
        fail "no clock arrival for $clock"
    }
    set entry [dict get $figures $key]
    puts [format "%s at %s: mean %.1f ps, skew %.1f ps over %d registers" $clock $corner [dict get $entry mean] \
        [expr {[lindex [dict get $entry latest] 0] - [lindex [dict get $entry earliest] 0]}] [dict get $entry registers]]
    if {$clock eq "core_clk"} {
        set leads {}
        foreach item [dict get $entry srams] {
            lappend leads [lindex $item 2]
        }
        puts [format "SRAM clock lead at %s: %.1f to %.1f ps over %d SRAMs" $corner \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
    }
    set offsets {}
    set served_offsets {}
    foreach item [dict get $entry ports] {
        lassign $item offset pin_name
        if {[dict exists [dict get $worst_by_class port] [instance_of $pin_name]/D]} {
            lappend served_offsets $offset
        } else {
            lappend offsets $offset
        }
    }
    puts [format "  port registers with a hold buffer %d, clock offset from the mean median %s ps; without %d, median %s ps" \
        [llength $served_offsets] [show [median $served_offsets]] [llength $offsets] [show [median $offsets]]]
}

# examples of the other class
puts ""
set shown 0
dict for {end entry} [dict get $worst_by_class other] {
    set figures [dict get $entry figures]
    set skew ""
    if {[dict get $figures launch] ne "" && [dict get $figures capture] ne ""} {
        set skew [expr {[dict get $figures capture] - [dict get $figures launch] + [dict get $figures crpr]}]
    }
    puts [format "other: %s, round %d, %s to %s, skew %s ps, logic cells %d, slack %s ps" [dict get $entry buffer] \
        [dict get $entry round] [dict get $entry start] $end [show $skew] [dict get $figures logic] [dict get $figures slack]]
    if {[incr shown] == 6} break
}

# release 1.1 targets
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
}
puts ""
set failed 0
foreach {item count limit} [list \
        hold_buffers_scan_inputs [dict get $class_buffers shift] 470 \
        hold_buffers [dict size $buffers] 2400 \
        standard_cells $cells 64000] {
    if {$count > $limit} {
        puts "FAIL $item $count, above $limit"
        incr failed
    } else {
        puts "PASS $item $count, at most $limit"
    }
}
puts "hold_buffers: [dict size $buffers] buffers classified"
puts "hold_buffers: $failed failed"
exit [expr {$failed > 0}]
