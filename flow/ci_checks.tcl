source $::env(FLOW_SCRIPTS)/common.tcl

set mode $::env(FLOW_CHECK_MODE)
set database $::env(FLOW_CHECK_DB)
set constraints $::env(FLOW_CHECK_SDC)
set failures 0

proc gate {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "FAIL $name ([llength $problems])"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
    } else {
        puts "PASS $name"
    }
}

read_db $database
read_libraries

# constraints that match nothing
# Any warning while the SDC is read counts, since OpenSTA only warns when a
# name matches no object.
tee -variable sdc_messages -quiet [list read_sdc $constraints]
set problems {}
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        lappend problems [string trim $line]
    }
}
gate "sdc_matches_$mode" $problems

# The remaining gates hold in every mode, so they run with the functional
# constraints only. In scan shift OpenSTA passes no clock through a clock
# gate whose test enable is held high, which leaves those registers untimed.
if {$mode ne "func"} {
    puts "flow-ci-checks $mode: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# unconstrained endpoints
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
set problems {}
foreach line [split $setup_messages \n] {
    if {[string trim $line] ne ""} {
        lappend problems [string trim $line]
    }
}
gate unconstrained_endpoints $problems

# macros: fixed, inside the core, on the grids, allowed orientation, no overlap
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [[block] getCoreArea]
set site [find_site $site_name]
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {![llength $macros]} {
    lappend problems "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend problems "$name is off the placement sites"
    }
    set orientation [$inst getOrient]
    set needs_x [expr {$orientation in {MX R180 MXR90 MYR90}}]
    set needs_y [expr {$orientation in {MY R180 MXR90 MYR90}}]
    set needs_r90 [expr {$orientation in {R90 R270 MXR90 MYR90}}]
    if {($needs_x && ![$master getSymmetryX]) || ($needs_y && ![$master getSymmetryY]) || ($needs_r90 && ![$master getSymmetryR90])} {
        lappend problems "$name orientation $orientation is not allowed by [$master getName]"
    }
    foreach other $macros {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
gate macros_legal $problems

# supply pins: each on a net of its kind, and each net a connected grid with block pins
set problems {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
        }
    }
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    if {$net eq "NULL"} {
        lappend problems "supply net $net_name is missing"
        continue
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
        lappend problems "$net_name has no block pins"
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend problems "check_power_grid $net_name: $message"
    }
}
gate supply_connected $problems

puts "flow-ci-checks $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
