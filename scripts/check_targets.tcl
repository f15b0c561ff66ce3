# Run by openroad with FLOW_BUILD set. TARGETS_DB can name another database
# than final.odb, and TARGETS_PARASITICS another SPEF than final.spef, or
# "placement" or "global_routing" for estimates, which never pass.
# TARGETS_BREAK (slvt or port_clock) writes a broken copy to TARGETS_BREAK_TO
# instead of checking.

set project_root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/common.tcl

set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(TARGETS_PARASITICS)] ? $::env(TARGETS_PARASITICS) : "$build_dir/final.spef"}]
set clocks {core_clk axil_clk}
set corners {slow fast}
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
    puts "check_targets: $failures failed"
    exit [expr {$failures > 0}]
}

# database
if {![file exists $database] || [catch {read_db $database; read_libraries} message]} {
    item database [list [expr {[file exists $database] ? $message : "no such file"}]] $database
    finish
}

# broken copies
# The SLVT copy swaps LVT cells for their SLVT twins until 40% of the cells
# are SLVT. The port clock copy puts six BUFx2 between a port register and
# its clock net.
if {[info exists ::env(TARGETS_BREAK)]} {
    switch $::env(TARGETS_BREAK) {
        slvt {
            set swapped 0
            set cells {}
            set slvt 0
            foreach inst [[block] getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
                lappend cells $inst
                if {[string match *_ASAP7_75t_SL [$master getName]]} {
                    incr slvt
                }
            }
            set wanted [expr {int(ceil(0.40 * [llength $cells])) - $slvt}]
            foreach inst $cells {
                if {$swapped >= $wanted} break
                set name [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} continue
                set twin [[ord::get_db] findMaster $twin_name]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                incr swapped
            }
            puts "swapped $swapped of [llength $cells] cells to SLVT"
        }
        port_clock {
            namespace eval clock_report {variable define_only 1}
            source $project_root/scripts/clock_report.tcl
            set registers {}
            foreach name [lsort [dict keys [clock_report::port_registers]]] {
                if {[regexp {^(DFF|SDF)} [[[[block] findInst $name] getMaster] getName]]} {
                    lappend registers $name
                }
            }
            if {![llength $registers]} {
                error "no port register found"
            }
            set name [lindex $registers 0]
            lassign [[[block] findInst $name] getLocation] x y
            foreach count {0 1 2 3 4 5} {
                insert_buffer -load_pins [list [sta::find_pin $name/CLK]] -buffer_cell BUFx2_ASAP7_75t_L \
                    -buffer_name ${name}_break_$count -location [list [microns $x] [microns $y]]
            }
            puts "six buffers ahead of $name/CLK"
        }
        default {
            error "TARGETS_BREAK must be slvt or port_clock"
        }
    }
    write_db $::env(TARGETS_BREAK_TO)
    exit 0
}

# constraints and parasitics
if {[catch {
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/carnedd_rec_func.sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
    } elseif {![file exists $parasitics]} {
        error "$parasitics: no such file"
    } else {
        # Parasitics read under a -name are not used by the timer, so each
        # corner's copy is left to take the corner's name.
        foreach corner $corners {
            read_spef -corner $corner $parasitics
        }
    }
} message]} {
    item constraints_and_parasitics [list $message] $parasitics
    finish
}

# Every driver in a clock network must carry extracted parasitics, or the
# clock figures below come from pin loads alone.
if {$parasitics in {placement global_routing}} {
    item clock_parasitics [list "estimated, not extracted"] $parasitics
} else {
    foreach corner $corners {
        set problems {}
        if {[catch {tee -quiet -variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]} message]} {
            set annotation ""
            lappend problems $message
        }
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            set unannotated ""
            lappend problems "no count in the annotation report"
        }
        set clock_drivers 0
        foreach line [split $annotation \n] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                lappend problems "$name not found"
            } elseif {[sta::is_clock $pin]} {
                incr clock_drivers
                lappend problems "$name drives a clock net without parasitics"
            }
        }
        item clock_parasitics/$corner $problems "$unannotated unannotated drivers, $clock_drivers on clocks"
    }
}

# Vt mix
# Standard cells that carry logic are counted. Fill, decap and tap cells
# are left out, and tie cells are counted.
set cells 0
set slvt 0
set unknown {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![regexp {_ASAP7_75t_[LR]$} $name]} {
        dict set unknown $name 1
    }
}
set problems {}
if {!$cells} {
    lappend problems "no standard cells found"
    set share 100.0
} else {
    set share [expr {100.0 * $slvt / $cells}]
}
if {$share > 35.0} {
    lappend problems "above 35%"
}
foreach name [dict keys $unknown] {
    lappend problems "$name has no Vt suffix"
}
item slvt_share $problems [format "%.1f%% (%d SLVT of %d cells without fill, decap and taps)" $share $slvt $cells]

# spare flops and clock figures
source $project_root/scripts/spare_flops.tcl
item spare_flops $spare_flops::problems \
    "$spare_flops::found spares, $spare_flops::stored eco2_spare flops dont_touch"
set report_problem ""
if {[catch {source $project_root/scripts/clock_report.tcl} message]} {
    set report_problem $message
}
set figures [expr {[info exists clock_report::figures] ? $clock_report::figures : {}}]
set unmeasured {}
foreach corner $corners {
    set problems {}
    if {![dict exists $figures problems]} {
        lappend problems "not measured ($report_problem)"
    } elseif {[dict exists $figures unclocked $corner] && [dict get $figures unclocked $corner]} {
        lappend problems "[dict get $figures unclocked $corner] registers have no clock arrival at the $corner corner"
    }
    dict set unmeasured $corner $problems
}

# A clock port whose own net still reaches registers has no tree, and its
# figures would be those of one long wire.
set untreed {}
foreach clock $clocks {
    set sinks 0
    set bterm [[block] findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[clock_report::is_register [$iterm getInst]]} {
                incr sinks
            }
        }
    }
    dict set untreed $clock $sinks
}

# insertion delay and skew
foreach clock $clocks {
    foreach corner $corners {
        set problems [dict get $unmeasured $corner]
        if {[dict get $untreed $clock]} {
            lappend problems "no clock tree, [dict get $untreed $clock] sinks on the $clock port net"
        }
        if {![dict exists $figures "$clock $corner"]} {
            lappend problems "no register has a propagated $clock arrival at the $corner corner"
            item insertion_delay/$clock/$corner $problems "-"
            item clock_skew/$clock/$corner $problems "-"
            continue
        }
        set entry [dict get $figures "$clock $corner"]
        set early [lindex [dict get $entry earliest] 0]
        set late [lindex [dict get $entry latest] 0]
        item insertion_delay/$clock/$corner $problems \
            [format "%.1f ps mean, %.1f to %.1f over %d registers" [dict get $entry mean] $early $late [dict get $entry registers]]
        item clock_skew/$clock/$corner $problems [format "%.1f ps" [expr {$late - $early}]]
    }
}

# port registers against their clock's mean
# A port register missing from every clock at a corner fails that corner.
foreach corner $corners {
    set measured 0
    foreach clock $clocks {
        if {[dict exists $figures "$clock $corner"]} {
            incr measured [llength [dict get $figures "$clock $corner" ports]]
        }
    }
    set expected [expr {[dict exists $figures port_registers] ? [dict get $figures port_registers] : 0}]
    foreach clock $clocks {
        set problems [dict get $unmeasured $corner]
        if {[dict get $untreed $clock]} {
            lappend problems "no clock tree on $clock"
        }
        if {$measured < $expected} {
            lappend problems "[expr {$expected - $measured}] of $expected port registers have no clock arrival"
        }
        if {![dict exists $figures "$clock $corner"] || ![llength [dict get $figures "$clock $corner" ports]]} {
            lappend problems "no port register measured on $clock"
            item port_register_skew/$clock/$corner $problems "-"
            continue
        }
        set ports [dict get $figures "$clock $corner" ports]
        set worst 0.0
        set outside {}
        foreach entry $ports {
            lassign $entry offset pin
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > 30.0} {
                lappend outside [format "%s %+.1f ps" $pin $offset]
            }
        }
        if {[llength $outside]} {
            lappend problems "[llength $outside] beyond 30 ps" {*}$outside
        }
        item port_register_skew/$clock/$corner $problems \
            [format "%.1f ps worst of %d registers (%+.1f to %+.1f)" $worst [llength $ports] \
                [lindex $ports 0 0] [lindex $ports end 0]]
    }
}

# SRAM clock lead on core_clk
# At the slow corner the lead must lie in 30 to 90 ps, and at the fast
# corner it only has to stay positive.
foreach corner $corners {
    set problems [dict get $unmeasured $corner]
    if {[dict get $untreed core_clk]} {
        lappend problems "no clock tree on core_clk"
    }
    set srams [expr {[dict exists $figures srams] ? [dict get $figures srams] : 0}]
    set leads {}
    if {[dict exists $figures "core_clk $corner"]} {
        set leads [dict get $figures "core_clk $corner" srams]
    }
    if {!$srams || [llength $leads] != $srams} {
        lappend problems "[llength $leads] of $srams SRAM clock pins measured on core_clk"
    }
    if {![llength $leads]} {
        item sram_clock_lead/$corner $problems "-"
        continue
    }
    set values {}
    set outside {}
    foreach entry $leads {
        lassign $entry pin time lead
        lappend values $lead
        if {$corner eq "slow" ? ($lead < 30.0 || $lead > 90.0) : $lead <= 0.0} {
            lappend outside [format "%s %.1f ps" $pin $lead]
        }
    }
    if {[llength $outside]} {
        set wanted [expr {$corner eq "slow" ? "30 to 90 ps" : "above 0 ps"}]
        lappend problems "[llength $outside] outside $wanted" {*}$outside
    }
    item sram_clock_lead/$corner $problems \
        [format "%.1f to %.1f ps over %d SRAMs" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

if {$report_problem ne ""} {
    item clock_report [list $report_problem] "-"
}
finish
