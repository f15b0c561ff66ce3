source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set start [clock seconds]
set route_in $::env(ECO1_ROUTE_IN)
set route_out $::env(ECO1_ROUTE_OUT)

read_db $eco_dir/$route_in.odb

# pins that the router found without access in an earlier try
# The router stops with DRT-1231 at a pin whose net kept its wires when a
# new cell beside it took the access point. That net loses its wires too
# and is routed again with the changed nets.
set access_list $eco_dir/access_pins_$route_out.txt
if {[file exists $access_list]} {
    set access_nets {}
    set listing [open $access_list]
    foreach pin [split [string trim [read $listing]] \n] {
        if {$pin eq ""} continue
        set split_at [string last / $pin]
        set inst [[block] findInst [string range $pin 0 [expr {$split_at - 1}]]]
        if {$inst eq "NULL"} {
            error "access list names $pin, which is not in the design"
        }
        set net [[$inst findITerm [string range $pin [expr {$split_at + 1}] end]] getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        report_line "${route_out}_access_net [$net getName]"
        lappend access_nets [$net getName]
    }
    close $listing
    set out [open $eco_dir/reports/nets_changed.txt a]
    puts $out [join [lsort -unique $access_nets] \n]
    close $out
}

# The router runs on 12 threads, as in the base's stages, so that its
# result repeats from one run to the next.
set_thread_count 12
detailed_route -output_drc $eco_dir/reports/${route_out}_drc.rpt -output_maze $eco_dir/logs/${route_out}_maze.log \
    -save_guide_updates \
    -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
    error "nets are left unrouted"
}
global_connect
write_db $eco_dir/$route_out.odb

# The database is written before extraction, which rewrites every wire in
# place and drops the router's patches. The repair reads this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$route_out.spef
report_line "${route_out}_seconds [expr {[clock seconds] - $start}]"
