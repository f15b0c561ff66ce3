source $::env(FLOW_SCRIPTS)/common.tcl
open_stage macro_place

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [[block] getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spreads the pins evenly between two fractions of an edge. place_pin moves
# each one onto the nearest track at the die boundary.
proc spread_pins {names edge from to} {
    global die_width die_height pin_layer_north_south pin_length
    set count [llength $names]
    set step [expr {($to - $from) * $die_width / $count}]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set index 0
    foreach name $names {
        set x [expr {$from * $die_width + ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $y] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary
        incr index
    }
}

# pass-through, west and east on M6, bit i at the same height on both edges
set pass_in [concat [bus pass_in_data 256] pass_in_valid]
set pass_out [concat [bus pass_out_data 256] pass_out_valid]
set step [expr {($core_top - $core_bottom) / [llength $pass_in]}]
set y [expr {$core_bottom + 0.5 * $step}]
foreach in_name $pass_in out_name $pass_out {
    place_pin -pin_name $in_name -layer $pin_layer_pass -location [list 0 $y] \
        -pin_size [list $pin_length 0.032] -force_to_die_boundary
    place_pin -pin_name $out_name -layer $pin_layer_pass -location [list $die_width $y] \
        -pin_size [list $pin_length 0.032] -force_to_die_boundary
    set y [expr {$y + $step}]
}

# streams in, north
spread_pins [concat [bus s_quad_tdata 128] s_quad_tvalid s_quad_tlast s_quad_tready] north 0.25 0.55
spread_pins [concat [bus s_synd_tdata 32] s_synd_tvalid s_synd_tlast s_synd_tready] north 0.62 0.78

# key stream, scan, clocks and resets, south
spread_pins [concat [bus m_key_tdata 32] m_key_tvalid m_key_tready m_key_tlast m_key_tuser] south 0.14 0.34
spread_pins [concat scan_en [bus scan_in 8]] south 0.43 0.48
spread_pins {core_rst_n core_clk axil_clk axil_rst_n} south 0.49 0.51
spread_pins [bus scan_out 8] south 0.52 0.57

# configuration, south
spread_pins [concat [bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready \
    [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
    [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
    [bus s_axil_araddr 12] s_axil_arvalid s_axil_arready \
    [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready] south 0.70 0.95

# every port must have been placed
set missing {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin: $missing"
}

save_stage pin_place
write_report pin_place
