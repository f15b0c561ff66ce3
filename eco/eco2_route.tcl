source $::env(ECO2_SCRIPTS)/eco2_common.tcl
set start [clock seconds]

read_db $eco_dir/eco2_placed.odb

# pins that the router found without access in an earlier try or run
# As in ECO 1, the net at such a pin loses its wires and is routed again
# with the tie nets.
set access_list $eco_dir/access_pins.txt
if {[file exists $access_list]} {
    set listing [open $access_list]
    foreach pin [split [string trim [read $listing]] \n] {
        if {$pin eq ""} continue
        set split_at [string last / $pin]
        set inst [[block] findInst [string range $pin 0 [expr {$split_at - 1}]]]
        if {$inst eq "NULL"} {
            error "access list names $pin, which is not in the design"
        }
        set net [[$inst findITerm [string range $pin [expr {$split_at + 1}] end]] getNet]
        destroy_wires [list [$net getName]]
        report_line "access_net [$net getName]"
    }
    close $listing
}

# The router runs on 12 threads, as in the base's stages, so that its
# result repeats from one run to the next.
set_thread_count 12
detailed_route -output_drc $eco_dir/reports/eco2_route_drc.rpt -output_maze $eco_dir/logs/eco2_route_maze.log \
    -save_guide_updates -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
global_connect
write_db $eco_dir/eco2_routed.odb
report_line "route_seconds [expr {[clock seconds] - $start}]"
