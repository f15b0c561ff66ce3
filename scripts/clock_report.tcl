# Sourced by the clock tree, global routing and final stages and by
# scripts/check_targets.tcl with the design open, or run by openroad with
# FLOW_BUILD set, when it reads cts.odb (or the database that
# CLOCK_REPORT_DB names) and estimates parasitics from placement. Times are
# in ps. The figures stay in clock_report::figures for the caller.

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    set project_root [file normalize [file dirname [info script]]/..]
    set ::env(FLOW_SCRIPTS) $project_root/flow
    source $project_root/flow/common.tcl
    set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$build_dir/cts.odb"}]
    read_db $database
    read_libraries
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/carnedd_rec_func.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

namespace eval clock_report {}

# {clock {corner ps}} at a clock pin for the rising clock edge, midway
# between the early and the late arrival
proc clock_report::arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            dict lappend times "$clock $corner" [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    set found {}
    dict for {key values} $times {
        lassign $key clock corner
        set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        dict set found $clock $corner $middle
    }
    return $found
}

proc clock_report::mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers on port paths
# A register is on a port path when an input port other than a clock or
# scan_en reaches its inputs through logic, or when it drives an output port
# through logic. The netlist is walked directly because get_fanin crashes on
# this database.
proc clock_report::is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

proc clock_report::walk {net forward} {
    set found {}
    set seen [dict create [$net getName] 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_report::is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach next [$inst getITerms] {
                if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
                set next_net [$next getNet]
                if {$next_net eq "NULL" || [dict exists $seen [$next_net getName]]} continue
                dict set seen [$next_net getName] 1
                lappend queue $next_net
            }
        }
    }
    return [dict keys $found]
}

proc clock_report::port_registers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in {core_clk axil_clk scan_en}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach name [clock_report::walk $net [expr {[$bterm getIoType] eq "INPUT"}]] {
            dict set names $name 1
        }
    }
    return $names
}

# Returns a dict: problems (what could not be measured), srams (the macro
# count), port_registers (their count), unclocked (by corner, registers
# without an arrival) and, for every "clock corner" key, a dict of
# registers, mean, earliest and latest ({ps pin}), srams ({pin ps lead})
# and ports ({offset pin}, sorted by offset).
proc clock_report::measure {} {
    set problems {}

    # sinks by kind
    sta::worst_slack_cmd max
    set register_pins {}
    set sram_pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set master [[[$pin instance] cell] name]
        if {[string match ICG* $master]} continue
        if {[string match fakeram* $master]} {
            lappend sram_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    if {![llength $register_pins]} {
        lappend problems "no register clock pins found"
    }
    set sram_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr sram_count
        }
    }
    if {[llength $sram_pins] != $sram_count} {
        lappend problems "[llength $sram_pins] of $sram_count SRAM clock pins are timed"
    }
    set port_registers [clock_report::port_registers]

    # arrivals by clock and corner
    set register_times {}
    set port_times {}
    set port_count 0
    set timed {}
    foreach pin $register_pins {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        set on_port [dict exists $port_registers $name]
        if {$on_port} {
            incr port_count
        }
        dict for {clock corners} [clock_report::arrivals $pin] {
            dict for {corner time} $corners {
                dict lappend register_times "$clock $corner" [list $time [sta::get_full_name $pin]]
                dict set timed $corner [sta::get_full_name $pin] 1
                if {$on_port} {
                    dict lappend port_times "$clock $corner" [list $time [sta::get_full_name $pin]]
                }
            }
        }
    }
    set unclocked {}
    dict for {corner pins} $timed {
        set missing [expr {[llength $register_pins] - [dict size $pins]}]
        dict set unclocked $corner $missing
        if {$missing} {
            lappend problems "$missing register clock pins have no clock arrival at the $corner corner"
        }
    }
    set sram_times {}
    foreach pin $sram_pins {
        set found [clock_report::arrivals $pin]
        if {![dict size $found]} {
            lappend problems "no clock reaches [sta::get_full_name $pin]"
        }
        dict for {clock corners} $found {
            dict for {corner time} $corners {
                dict lappend sram_times "$clock $corner" [list $time [sta::get_full_name $pin]]
            }
        }
    }

    set figures [dict create problems $problems srams $sram_count port_registers $port_count unclocked $unclocked]
    foreach key [lsort [dict keys $register_times]] {
        set sorted [lsort -real -index 0 [dict get $register_times $key]]
        set times {}
        foreach item $sorted {
            lappend times [lindex $item 0]
        }
        set average [clock_report::mean $times]
        set entry [dict create registers [llength $times] mean $average \
            earliest [lindex $sorted 0] latest [lindex $sorted end] srams {} ports {}]
        if {[dict exists $sram_times $key]} {
            foreach item [lsort -index 1 [dict get $sram_times $key]] {
                lassign $item time name
                dict lappend entry srams [list $name $time [expr {$average - $time}]]
            }
        }
        if {[dict exists $port_times $key]} {
            set offsets {}
            foreach item [dict get $port_times $key] {
                lappend offsets [list [expr {[lindex $item 0] - $average}] [lindex $item 1]]
            }
            dict set entry ports [lsort -real -index 0 $offsets]
        }
        dict set figures $key $entry
    }
    return $figures
}

proc clock_report::print {figures} {
    foreach key [lsort [dict keys $figures "* *"]] {
        lassign $key clock corner
        set entry [dict get $figures $key]
        lassign [dict get $entry earliest] early early_pin
        lassign [dict get $entry latest] late late_pin
        puts [format "clock %s corner %s" $clock $corner]
        puts [format "  registers %d insertion_mean_ps %.1f min %.1f max %.1f skew_ps %.1f" \
            [dict get $entry registers] [dict get $entry mean] $early $late [expr {$late - $early}]]
        puts [format "  earliest %s, latest %s" $early_pin $late_pin]

        set leads {}
        foreach item [dict get $entry srams] {
            lassign $item name time lead
            lappend leads $lead
            puts [format "  sram %-28s arrival_ps %.1f lead_ps %.1f" $name $time $lead]
        }
        if {[llength $leads]} {
            puts [format "  sram_lead_ps min %.1f max %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        }

        set offsets [dict get $entry ports]
        if {[llength $offsets]} {
            lassign [lindex $offsets 0] low low_pin
            lassign [lindex $offsets end] high high_pin
            puts [format "  port_registers %d offset_from_mean_ps min %.1f max %.1f worst %.1f" \
                [llength $offsets] $low $high [expr {max(abs($low), abs($high))}]]
            puts [format "  port_earliest %s, port_latest %s" $low_pin $high_pin]
        }
    }
}

if {[info exists ::clock_report::define_only]} {
    return
}

# The figures are printed before any problem stops the caller, so that a
# stage's report still shows what was measured.
set ::clock_report::figures [clock_report::measure]
clock_report::print $::clock_report::figures
if {[llength [dict get $::clock_report::figures problems]]} {
    error "clock_report: [join [dict get $::clock_report::figures problems] {; }]"
}
