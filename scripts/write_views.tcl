# Run by openroad with FLOW_BUILD set, one view per session. VIEWS_KIND is
# lef, liberty (with VIEWS_CORNER slow or fast) or sdc (with VIEWS_MODE
# func or scan_shift), and the view is written to VIEWS_OUT. VIEWS_DB and
# VIEWS_SPEF can name another database and SPEF than final.odb and
# final.spef, and VIEWS_WORK a folder for run-time copies.

set project_root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_SCRIPTS) $project_root/flow
source $project_root/flow/common.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$build_dir/final.spef"}]
set output $::env(VIEWS_OUT)
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : [file dirname $output]}]
if {![file exists $database]} {
    error "$database: no such file"
}
read_db $database
set top [[block] getName]

switch $::env(VIEWS_KIND) {
    lef {
        # Every layer that the block uses is blocked whole, M8 and M9 too,
        # because the block's own grid reaches M9.
        write_abstract_lef -bloat_occupied_layers $output
    }

    liberty {
        # One corner per session, because with both corners loaded the fast
        # model takes its clock-to-output arcs from the slow corner.
        set corner $::env(VIEWS_CORNER)
        set process [dict get {slow SS fast FF} $corner]
        foreach vt $vt_flavours {
            read_liberty $library_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
            read_liberty $library_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
            read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        }
        foreach master $sram_masters {
            read_liberty $library_dir/$master.lib
        }

        # The model is written from a copy of the functional constraints
        # without set_driving_cell, which would otherwise add the clock
        # port's driver to every arc.
        set original [open $project_root/constraints/${top}_func.sdc]
        set sdc_copy $work/${top}_func_${corner}_no_driving_cell.sdc
        file mkdir $work
        set copy [open $sdc_copy w]
        foreach line [split [read $original] \n] {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                puts $copy $line
            }
        }
        close $original
        close $copy
        set ::clock_tree_built 1
        read_sdc $sdc_copy
        read_spef $parasitics
        write_timing_model -library_name ${top}_$corner -cell_name $top $output
    }

    sdc {
        # The parasitics are read first, so that at_mean_arrival picks its
        # reference register from the extracted tree. The written file holds
        # that choice and needs no other file.
        set mode $::env(VIEWS_MODE)
        read_libraries
        foreach corner {slow fast} {
            read_spef -corner $corner $parasitics
        }
        set ::clock_tree_built 1
        read_sdc $project_root/constraints/${top}_$mode.sdc
        write_sdc -no_timestamp $output

        # write_sdc gives times in ps and loads in fF without naming them,
        # and lists the derates of library cells in the order in which the
        # session met the cells, so they are sorted where they stand
        set file [open $output]
        set text [read $file]
        close $file
        set lines [split [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"] "\n"]
        set places [lsearch -all -regexp $lines {^set_timing_derate .*get_lib_cells}]
        foreach place $places line [lsort [lmap place $places {lindex $lines $place}]] {
            lset lines $place $line
        }
        set file [open $output w]
        puts -nonewline $file [join $lines "\n"]
        close $file
    }

    default {
        error "VIEWS_KIND must be lef, liberty or sdc"
    }
}
