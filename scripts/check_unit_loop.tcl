# Run by openroad with FLOW_BUILD set. LOOP_DB, LOOP_PARASITICS and LOOP_SDC
# can name another database, SPEF or functional SDC than the final ones, and
# LOOP_OUT the folder for the constraints as the timer holds them.
# LOOP_BREAK=unit writes a copy to LOOP_BREAK_TO in which every instance of
# unit 31 is renamed, instead of checking.

set project_root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/common.tcl

set database [expr {[info exists ::env(LOOP_DB)] ? $::env(LOOP_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(LOOP_PARASITICS)] ? $::env(LOOP_PARASITICS) : "$build_dir/final.spef"}]
set constraints [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : "$project_root/constraints/carnedd_rec_func.sdc"}]
set out_dir [expr {[info exists ::env(LOOP_OUT)] ? $::env(LOOP_OUT) : "[file dirname $build_dir]/loop"}]
set period_ps 1000.0
set failures 0

proc item {name problems value} {
    global failures
    if {[llength $problems]} {
        incr failures
        set reason [join [lrange $problems 0 4] "; "]
        if {[llength $problems] > 5} {
            append reason "; [expr {[llength $problems] - 5}] more"
        }
        puts "FAIL $name $value: $reason"
    } else {
        puts "PASS $name $value"
    }
}

proc finish {} {
    global failures
    puts "check_unit_loop: $failures failed"
    exit [expr {$failures > 0}]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# broken copy
if {[info exists ::env(LOOP_BREAK)]} {
    if {$::env(LOOP_BREAK) ne "unit"} {
        error "LOOP_BREAK must be unit"
    }
    read_db $database
    set renamed 0
    foreach inst [[block] getInsts] {
        if {[string match {u_decoder.g_row\\\[31\\\].u_check.*} [$inst getName]]} {
            $inst rename "loop_break_$renamed"
            incr renamed
        }
    }
    puts "renamed $renamed instances of unit 31"
    write_db $::env(LOOP_BREAK_TO)
    exit 0
}

# slow corner alone
if {[catch {
    foreach file [list $database $parasitics $constraints] {
        if {![file exists $file]} {
            error "$file: no such file"
        }
    }
    read_db $database
    foreach vt $vt_flavours {
        read_liberty $library_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
        read_liberty $library_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    }
    foreach master $sram_masters {
        read_liberty $library_dir/$master.lib
    }
    set ::clock_tree_built 1
    read_sdc $constraints
    source $platform_dir/setRC.tcl
    read_spef $parasitics
} message]} {
    item design [list $message] $database
    finish
}

# exceptions in the constraints
# Case analysis is listed with the path exceptions because it also removes
# paths. The timer's own copy is listed too, so that nothing read from a
# sourced file is missed.
set exception_pattern {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_case_analysis)\M}
set source [open $constraints]
set number 0
foreach line [split [read $source] \n] {
    incr number
    if {[regexp $exception_pattern $line]} {
        puts "constraint [file tail $constraints]:$number $line"
    }
}
close $source
file mkdir $out_dir
write_sdc $out_dir/loop_constraints.sdc
set source [open $out_dir/loop_constraints.sdc]
foreach line [split [read $source] \n] {
    if {[regexp $exception_pattern $line]} {
        puts "loaded $line"
    }
}
close $source

# running state of each check unit
# The state is the first and second minimum, their index and the two sign
# parities, fifteen registers a unit.
set units {}
foreach inst [get_cells *] {
    if {[regexp {^u_decoder\.g_row\[(\d+)\]\.u_check\.(?:(?:min1|min2|min_index)\[\d+\]|q_parity|p_parity)\$_DFF_P_$} \
            [get_full_name $inst] -> unit]} {
        dict lappend units $unit $inst
    }
}
set problems {}
foreach unit [lsort -integer [dict keys $units]] {
    set count [llength [dict get $units $unit]]
    if {$count != 15} {
        lappend problems "unit $unit has $count state registers"
    }
}
if {[dict size $units] < 32} {
    lappend problems "[dict size $units] units found"
}
item check_units $problems "[dict size $units] units"

# worst loop path of each unit
# The paths end at the D pins only. The scan inputs are left out, because
# a shift path from one state register to its chain neighbour is no loop.
set rows {}
set missing {}
set excepted {}
puts [format "%-5s %9s  %-58s %s" unit slack_ps startpoint endpoint]
foreach unit [lsort -integer [dict keys $units]] {
    set registers [dict get $units $unit]
    set data_pins {}
    foreach register $registers {
        lappend data_pins [$register find_pin D]
    }
    set ends [find_timing_paths -path_delay max -from $registers -to $data_pins -group_path_count 1]
    if {![llength $ends]} {
        puts [format "%-5d %9s  no path" $unit -]
        lappend missing "unit $unit"
        continue
    }
    set end [lindex $ends 0]
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    set slack [$end slack]
    puts [format "%-5d %9s  %-58s %s" $unit [ps $slack] $start_name $end_name]
    lappend rows [list $unit $slack $registers $data_pins]

    # A single-cycle setup check from a rising core_clk edge at 0 ps to the
    # next one is what remains when no exception applies.
    set reasons {}
    if {![$end is_check] || [$end is_path_delay] || [$end is_latch_check] || [$end check_role] ne "setup"} {
        lappend reasons "not a plain setup check"
    }
    tee -variable report -quiet [list report_checks -path_delay max -from $registers -to $data_pins -format full -digits 3]
    set edges {}
    foreach {line time clock edge} [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $report] {
        lappend edges "$clock $edge [format %.1f $time]"
    }
    if {$edges ne [list "core_clk rise 0.0" "core_clk rise [format %.1f $period_ps]"]} {
        lappend reasons "clock edges [join $edges {, }]"
    }
    if {[llength $reasons]} {
        lappend excepted "unit $unit [join $reasons {, }]"
    }
}
item loop_paths $missing "[llength $rows] of [dict size $units] units have a path"
item no_exception $excepted \
    "[llength $rows] paths checked for a single-cycle setup check of [format %.0f $period_ps] ps"

# disabled arcs in the loop logic
# The logic between the state registers is found in the netlist, back from
# their D pins to the first register or port. No arc in it may be disabled,
# by a constant or by set_disable_timing. The scan pins of the state
# registers are left out, since scan_en low is what selects D.
set state_names {}
foreach unit [dict keys $units] {
    foreach inst [dict get $units $unit] {
        dict set state_names [get_full_name $inst] 1
    }
}
set queue {}
foreach inst [[block] getInsts] {
    if {[dict exists $state_names [regsub -all {\\(.)} [$inst getName] {\1}]]} {
        lappend queue [[$inst findITerm D] getNet]
    }
}
set logic {}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [regsub -all {\\(.)} [$inst getName] {\1}]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]] || [dict exists $logic $name]} continue
        dict set logic $name 1
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {![$input isInputSignal] || $input_net eq "NULL" || [dict exists $seen [$input_net getName]]} continue
            dict set seen [$input_net getName] 1
            lappend queue $input_net
        }
    }
}
tee -variable disabled -quiet {report_disabled_edges}
set problems {}
foreach line [split $disabled \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] < 3} continue
    if {[string first / [lindex $words 0]] >= 0} {
        set name [file dirname [lindex $words 1]]
        set pins [list [file tail [lindex $words 1]]]
    } else {
        set name [lindex $words 0]
        set pins [lrange $words 1 2]
    }
    if {[dict exists $logic $name]
        || ([dict exists $state_names $name] && ![llength [lsearch -all -inline -regexp $pins {^S[EI]$}]])} {
        lappend problems [string trim $line]
    }
}
item no_disabled_arc $problems "[dict size $logic] cells between the state registers"

# worst unit and spread
if {![llength $rows]} {
    item loop_slack [list "no loop path"] -
    finish
}
set sorted [lsort -real -index 1 $rows]
lassign [lindex $sorted 0] worst_unit worst_slack worst_registers worst_pins
set best_slack [lindex $sorted end 1]
puts "worst unit $worst_unit slack [ps $worst_slack] ps"
puts "spread over [llength $rows] units: min [ps $worst_slack] ps, max [ps $best_slack] ps"
set problems {}
if {$worst_slack < 0} {
    lappend problems "unit $worst_unit misses setup"
}
item loop_slack $problems "[ps $worst_slack] ps worst, at least 0"

report_checks -path_delay max -from $worst_registers -to $worst_pins -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
finish
