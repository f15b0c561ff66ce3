source $::env(FLOW_SCRIPTS)/settings.tcl

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
    global library_dir vt_flavours sram_masters
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach vt $vt_flavours {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        }
        # the SRAMs have one typical view, read for both corners
        foreach master $sram_masters {
            read_liberty -corner $corner $library_dir/$master.lib
        }
    }
}

proc open_stage {input} {
    global build_dir platform_dir dont_use_cells signal_layers clock_layers
    read_db $build_dir/$input.odb
    read_libraries
    read_sdc $::env(FLOW_SCRIPTS)/../constraints/carnedd_rec_func.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    if {[llength [[block] getTrackGrids]]} {
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
}

# Cells added by a stage get their supplies from the rules that the power
# grid stage stored in the database.
proc save_stage {stage} {
    global build_dir
    global_connect
    write_db $build_dir/$stage.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "site $name not found"
}

# stage report: slow-corner timing, area and, once legal, placement
proc write_report {stage {placed 0}} {
    global report_dir
    set path $report_dir/$stage.rpt
    if {$placed} {
        estimate_parasitics -placement
    }
    set out [open $path w]
    puts $out "stage $stage"
    set slow [sta::find_scene slow]
    puts $out "wns_slow_ps [sta::format_time [sta::worst_slack_scene $slow max] 1]"
    puts $out "tns_slow_ps [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]"

    # Vt mix over standard cells
    set cells 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts $out "cells $cells slvt $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
    close $out
    tee -file $path -append -quiet {report_design_area}
    tee -file $path -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 10 -format end}
    tee -file $path -append -quiet {report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew capacitance fanout}}
    if {$placed == 2} {
        tee -file $path -append -quiet {check_placement -verbose}
        set out [open $path a]
        puts $out "check_placement clean"
        close $out
    }
}
