source $::env(FLOW_SCRIPTS)/common.tcl
open_stage floorplan

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width [microns [[find_site $site_name] getWidth]]

proc macros_named {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no macro matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# The SRAM pins sit on the R0 west edge, so R0 faces them west and MY east.
# Both keep the pins on their M4 tracks.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "%-20s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# stack pitch on the macro grid
proc stack_pitch {inst} {
    global macro_grid
    return [snap_up [macro_height $inst] $macro_grid]
}

# message memories, west edge, stacked and centred, pins east
set message [macros_named u_msg_mem*.*]
set pitch [stack_pitch [lindex $message 0]]
set span [expr {$pitch * ([llength $message] - 1) + [macro_height [lindex $message 0]]}]
set y [snap_down [expr {$core_bottom + ($core_height - $span) / 2}] $macro_grid]
foreach inst $message {
    put_macro $inst $core_left $y MY
    set y [expr {$y + $pitch}]
}

# posterior banks, east edge, stacked at mid-height, pins west
set posterior [macros_named u_post_mem*.*]
set pitch [stack_pitch [lindex $posterior 0]]
set span [expr {$pitch * ([llength $posterior] - 1) + [macro_height [lindex $posterior 0]]}]
set x [expr {$core_left + [snap_down [expr {$core_width - [macro_width [lindex $posterior 0]]}] $site_width]}]
set y [snap_down [expr {$core_bottom + ($core_height - $span) / 2}] $macro_grid]
foreach inst $posterior {
    put_macro $inst $x $y R0
    set y [expr {$y + $pitch}]
}

# quadrature buffer, north edge west of centre, pins east towards the demapper
set inst [macros_named u_quad_mem.*]
set x [expr {$core_left + [snap_down [expr {0.28 * $core_width}] $site_width]}]
put_macro $inst $x [snap_down [expr {$core_top - [macro_height $inst]}] $macro_grid] MY

# syndrome memory, north edge under the s_synd pins, pins west towards the check units
set inst [macros_named u_synd_mem.*]
set x [expr {$core_left + [snap_down [expr {0.70 * $core_width}] $site_width]}]
put_macro $inst $x [snap_down [expr {$core_top - [macro_height $inst]}] $macro_grid] R0

# decision memory, south edge by the key output, pins east towards the centre
set inst [macros_named u_dec_mem.*]
set x [expr {$core_left + [snap_down [expr {0.36 * $core_width}] $site_width]}]
put_macro $inst $x [snap_up $core_bottom $macro_grid] MY

# base matrix, south edge by the sequencer, pins west towards the centre
set inst [macros_named u_base_mem.*]
set x [expr {$core_left + [snap_down [expr {0.62 * $core_width}] $site_width]}]
put_macro $inst $x [snap_up $core_bottom $macro_grid] R0

# pin bands
# Logic crowds into the band in front of each SRAM's pins. Half density
# there during global placement leaves room for the buffers that the 50 ps
# input hold will need. Detailed placement removes the bands again.
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set inner [expr {[microns [$box xMax]] + $macro_halo}]
        set outer [expr {$inner + $pin_band_width}]
    } else {
        set inner [expr {[microns [$box xMin]] - $macro_halo}]
        set outer [expr {$inner - $pin_band_width}]
    }
    create_blockage -region [list [expr {min($inner, $outer)}] $bottom [expr {max($inner, $outer)}] $top] \
        -max_density $pin_band_density
}

save_stage macro_place
write_report macro_place
