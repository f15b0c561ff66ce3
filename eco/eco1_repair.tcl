source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set start [clock seconds]

set ::clock_tree_built 1
open_eco eco1_routed
foreach corner [dict keys $eco_corners] {
    read_spef -corner $corner $eco_dir/eco1_routed.spef
}
slack_summary routed
global_route -start_incremental
set signatures [net_signatures]

# The margin applies to every pin that a changed net loads. The base's
# other endpoints keep the slack that its own ECO stage left them.
set listing [open $eco_dir/reports/nets_changed.txt]
set endpoints [net_loads [split [string trim [read $listing]] \n]]
close $listing
set buffers [repair_hold $endpoints $::env(ECO_HOLD_MARGIN) routed]

# Routing beside the changed nets can take a little hold from the base's
# other endpoints too, so any endpoint left under the 6 ps that flat chip
# timing needs is repaired as well.
set flat_chip_hold 6
lappend buffers {*}[repair_hold [dict create * 1] $flat_chip_hold routed_floor]

if {[llength $buffers]} {
    place_in_fill $buffers routed_hold
    set rerouted [changed_nets $signatures]
    destroy_wires $rerouted
    report_line "routed_hold_nets_changed [llength $rerouted]"
    set out [open $eco_dir/reports/nets_changed.txt a]
    puts $out [join [lsort $rerouted] \n]
    close $out
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1_repair_overflow.rpt
check_placement
global_connect
write_db $eco_dir/eco1_repaired.odb
set out [open $eco_dir/hold_buffers.txt w]
puts $out [llength $buffers]
close $out
report_line "repair_seconds [expr {[clock seconds] - $start}]"
