source $::env(FLOW_SCRIPTS)/common.tcl
open_stage synth

# areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set flop_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Every flop becomes its SDFH twin before placement, so the difference
    # in area is reserved here.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_allowance [expr {$scan_allowance + $twin_area - $area}]
        incr flop_count
    }
}

# outline
set core_area [expr {($cell_area + $scan_allowance + $macro_area) / $target_utilization}]
set site [find_site $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {[llength $frozen_core_size]} {
    lassign $frozen_core_size core_width core_height
} else {
    set core_height [expr {round(sqrt($core_area * $core_aspect) / $row_height) * $row_height}]
    set core_width [expr {round($core_height / $core_aspect / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $scan_allowance + $macro_area) / ($core_width * $core_height)}]
set out [open $report_dir/outline.rpt w]
puts $out [format "standard_cell_area_um2 %.1f" $cell_area]
puts $out [format "flops %d" $flop_count]
puts $out [format "scan_allowance_um2 %.1f" $scan_allowance]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_um %.3f x %.3f" $core_width $core_height]
puts $out [format "die_um %.3f x %.3f" $die_width $die_height]
puts $out [format "aspect %.4f" [expr {$core_width / $core_height}]]
puts $out [format "utilization_with_scan %.4f" $utilization]
close $out
puts [exec cat $report_dir/outline.rpt]

save_stage floorplan
write_report floorplan
