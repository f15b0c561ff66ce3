# setup slack at SS of the data inputs of the flops in the units that
# are likeliest to change, on ECO 1's final database, in ps as the
# constraints set it
source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(ECO2_SCRIPTS)/eco2_spares.tcl
set ::clock_tree_built 1
read_db $::env(ECO1_BUILD)/final.odb
read_libraries
read_sdc $::env(FLOW_SCRIPTS)/../constraints/carnedd_rec_func.sdc
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(ECO1_BUILD)/final.spef
read_spef -corner fast $::env(ECO1_BUILD)/final.spef

puts "unit flops min_ps p10_ps median_ps"
foreach unit $spare_weighted_units {
    set slacks {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match $unit.* $name] || [$inst findITerm D] eq "NULL"} continue
        lappend slacks [get_property [get_pins $name/D] slack_max]
    }
    if {![llength $slacks]} {
        error "no flop of $unit"
    }
    set slacks [lsort -real $slacks]
    set count [llength $slacks]
    puts [format "%s %d %.0f %.0f %.0f" $unit $count [lindex $slacks 0] \
        [lindex $slacks [expr {int(0.1 * ($count - 1))}]] [lindex $slacks [expr {int(0.5 * ($count - 1))}]]]
}
