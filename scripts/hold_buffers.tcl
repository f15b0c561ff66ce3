# Run by openroad with FLOW_BUILD and HOLD_OUT set. HOLD_DB and HOLD_SPEF can
# name another database and SPEF than the final ones, HOLD_SPEF_SLOW,
# HOLD_SPEF_FAST and HOLD_SPEF_TYPICAL the SPEF of one corner, HOLD_CTS_DB
# another database of the clock tree stage, whose hold buffers are the first
# round, HOLD_CORNER the corner of the classification (fast by default),
# HOLD_MARGINS the margins of the three rounds in ps and HOLD_CELL_LIMIT the
# standard-cell target. HOLD_OUT takes the library copies and the logs of the
# hold readings. With HOLD_READINGS_ONLY set, the run ends after the readings.

set script [file normalize [info script]]
set project_root [file dirname [file dirname $script]]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/common.tcl

proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "$build_dir/final.odb"}]
set first_database [expr {[info exists ::env(HOLD_CTS_DB)] ? $::env(HOLD_CTS_DB) : "$build_dir/cts.odb"}]
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set cell_limit [expr {[info exists ::env(HOLD_CELL_LIMIT)] ? $::env(HOLD_CELL_LIMIT) : 64000}]
set classes {sram_input shift crossing port other}
set rounds {1 2 3}
set processes {slow SS fast FF typical TT}
set modes {func scan_shift}

if {![dict exists $processes $corner]} {
    fail "HOLD_CORNER must be slow, fast or typical"
}
if {![string is integer -strict $cell_limit]} {
    fail "HOLD_CELL_LIMIT must be a cell count, not \"$cell_limit\""
}
if {![info exists ::env(HOLD_OUT)]} {
    fail "HOLD_OUT is not set"
}
set out_dir [file normalize $::env(HOLD_OUT)]
set liberty_copies $out_dir/liberty

# The margins are those of the clock tree, global route and ECO stages,
# which make passes from the stage settings. Release 1.1 (route-aaf8137)
# needs HOLD_MARGINS="10 12 10" and release 1.0 (route-126d9fc) "10 5 15".
if {![info exists ::env(HOLD_MARGINS)]} {
    fail "HOLD_MARGINS is not set"
}
set round_margins $::env(HOLD_MARGINS)

# parasitics of each corner
# ASAP7 has one set of extraction rules, so its minimum and maximum RC
# extractions are the same file and final.spef serves all three corners.
set parasitics {}
set inputs [list HOLD_DB $database HOLD_CTS_DB $first_database]
foreach reading_corner [dict keys $processes] {
    set variable HOLD_SPEF_[string toupper $reading_corner]
    if {![info exists ::env($variable)]} {
        set variable HOLD_SPEF
    }
    set file [expr {[info exists ::env($variable)] ? $::env($variable) : "$build_dir/final.spef"}]
    dict set parasitics $reading_corner $file
    lappend inputs $variable $file
}
foreach {variable file} $inputs {
    if {![file isfile $file]} {
        fail "$variable: $file: no such file"
    }
}

# one corner and mode
# The SDC counts the port delays from the register nearest the mean clock
# arrival, which at_mean_arrival finds on the annotated tree. The SPEF is
# therefore read before the SDC, and again after it for the port loads.
proc time_corner {corner mode spef} {
    global library_dir liberty_copies vt_flavours sram_masters project_root processes
    set process [dict get $processes $corner]
    set libraries {}
    foreach vt $vt_flavours {
        lappend libraries $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
            $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
            $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
            $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
            $liberty_copies/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach master $sram_masters {
        lappend libraries $library_dir/$master.lib
    }
    foreach library $libraries {
        if {![file isfile $library]} {
            fail "$corner: $library: no such file"
        }
        read_liberty $library
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/carnedd_rec_$mode.sdc
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef
}

proc has_load {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loaded 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            set loaded 1
        }
    }
    $edges finish
    return $loaded
}

# worst hold, timed endpoints and loaded nets without parasitics
# Drivers that reach no load (unread inputs, open SRAM outputs) have no
# parasitics in any extraction and are not counted.
proc hold_reading {corner mode} {
    set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
    if {$worst eq ""} {
        fail "$corner $mode: no hold path"
    }
    set slack [expr {[$worst slack] * 1e12}]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set endpoints [llength [find_timing_paths -path_delay min -group_path_count 10000000]]
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {[regexp -all {Found \d+} $annotation] != 2} {
        fail "$corner $mode: report_parasitic_annotation not read"
    }
    set bare 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [has_load $pin]} {
            incr bare
        }
    }
    return [format "%s %s %.3f %d %d %s" $corner $mode $slack $endpoints $bare $endpoint]
}

# a reading in a session of its own
if {[info exists ::env(HOLD_READING)]} {
    lassign $::env(HOLD_READING) reading_corner mode
    read_db $database
    time_corner $reading_corner $mode [dict get $parasitics $reading_corner]
    puts "hold_reading: [hold_reading $reading_corner $mode]"
    exit 0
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
read_db $database
source $project_root/scripts/spare_flops.tcl
puts "hold_buffers: $spare_flops::found spare flops, $spare_flops::stored eco2_spare flops dont_touch"
if {[llength $spare_flops::problems]} {
    fail "spare flops: [join $spare_flops::problems {; }]"
}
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

# clock gate views
# The kit's ICG views put the condition ENA + !ENA * SE on one of their two
# CLK to GCLK fall arcs. With scan_en held at 1 that condition is true, and
# the timer then turns off the unconditional CLK to GCLK arc, the only one
# that rises, so that in scan_shift no rising clock edge passes a clock gate.
# The readings take copies without that condition, as sign-off's timing does.
file mkdir $liberty_copies
foreach process [dict values $processes] {
    foreach vt $vt_flavours {
        set name asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        set channel [open $library_dir/$name]
        set text [read $channel]
        close $channel
        set gates [regexp -all {cell \(ICG} $text]
        set edits [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {!$gates || $edits != $gates} {
            fail "$name: the GCLK fall condition was taken off $edits of $gates clock gates"
        }
        set channel [open $liberty_copies/$name w]
        puts -nonewline $channel $text
        close $channel
    }
}

# hold at every corner and mode
# Each corner and mode is timed in a session of its own, as sign-off times
# them, because at_mean_arrival picks the reference register from the
# corners loaded. The other readings run NUM_CORES at a time on one thread
# each before this session times its own corner in mode func.
set readings {}
foreach reading_corner [dict keys $processes] {
    foreach mode $modes {
        lappend readings [list $reading_corner $mode]
    }
}
set own [list $corner func]
set others [lsearch -all -inline -exact -not $readings $own]
set slots $::env(NUM_CORES)
set ::env(NUM_CORES) 1
set results {}
set reading_failures {}
for {set first 0} {$first < [llength $others]} {incr first $slots} {
    set sessions {}
    foreach reading [lrange $others $first [expr {$first + $slots - 1}]] {
        set ::env(HOLD_READING) $reading
        set log $out_dir/hold_reading_[join $reading _].log
        lappend sessions $reading [open |[list [info nameofexecutable] -no_init -exit -threads 1 $script >& $log] w]
    }
    foreach {reading session} $sessions {
        set crashed [catch {close $session}]
        set log $out_dir/hold_reading_[join $reading _].log
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {!$crashed && [regexp -line {^hold_reading: (\S+ \S+ -?[\d.]+ \d+ \d+ \S+)$} $text -> line]} {
            dict set results $reading $line
            continue
        }
        set cause "no reading"
        regexp -line {^(?:hold_buffers: FAIL |\[ERROR |Error: )(.*)$} $text -> cause
        lappend reading_failures "reading_[join $reading _] $cause, see $log"
    }
}
unset ::env(HOLD_READING)
set ::env(NUM_CORES) $slots

time_corner $corner func [dict get $parasitics $corner]
dict set results $own [hold_reading $corner func]

puts ""
puts [format "%-8s %-10s %10s %10s %12s  %s" corner mode slack_ps endpoints unannotated worst_endpoint]
set worst ""
foreach reading $readings {
    if {![dict exists $results $reading]} {
        puts [format "%-8s %-10s %10s" {*}$reading -]
        continue
    }
    lassign [dict get $results $reading] reading_corner mode slack endpoints bare endpoint
    puts [format "%-8s %-10s %10.2f %10d %12d  %s" $reading_corner $mode $slack $endpoints $bare $endpoint]
    if {$bare} {
        lappend reading_failures "parasitics_${reading_corner}_$mode $bare loaded nets without parasitics"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $reading_corner $mode $endpoint]
    }
}
foreach failure $reading_failures {
    puts "FAIL $failure"
}
if {![llength $reading_failures]} {
    puts [format "hold_buffers: worst hold slack %.2f ps at %s %s, %s" {*}$worst]
}
if {[info exists ::env(HOLD_READINGS_ONLY)]} {
    puts "hold_buffers: readings only, [llength $reading_failures] failed"
    exit [expr {[llength $reading_failures] > 0}]
}

# the path that each buffer serves
# The buffers are classified at this session's corner in mode func alone.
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
set failed [llength $reading_failures]
foreach {item count limit} [list \
        hold_buffers_scan_inputs [dict get $class_buffers shift] 470 \
        hold_buffers [dict size $buffers] 2400 \
        standard_cells $cells $cell_limit] {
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
