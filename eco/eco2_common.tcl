# ECO 1's procedures serve here too, on this stage's folder and report.
source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set eco_dir $::env(ECO2_BUILD)
set eco_report $eco_dir/reports/eco2.rpt
file mkdir $eco_dir/reports
source $::env(ECO2_SCRIPTS)/eco2_spares.tcl

proc is_fill {master_name} {
    return [regexp {^(FILLER|DECAP)} $master_name]
}

proc is_start_standard_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        return 0
    }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# spares and ties by group, from their names eco2_spare_G_K and eco2_tie_G_K
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[block] getInsts] {
        if {[regexp {^eco2_(spare|tie)_(\d+)_\d+$} [$inst getName] -> kind group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}
