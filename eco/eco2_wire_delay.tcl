# each spare gate at SS, driven from a flop, driving a lumped wire and one
# flop input; the wire's own distributed delay, r c L^2 / 2, is added to
# the cell delay
source $::env(FLOW_SCRIPTS)/settings.tcl
set wire_r 0.0323151
set wire_c 0.173323
set gates {NOR2x1 A NAND2x1 A NAND3x1 A AOI21x1 A1 OAI21x1 A1 AOI22x1 A1 XOR2x1 A INVx1 A BUFx2 A}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
        SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_$group
}

# each gate between a launch and a capture flop of its own
set netlist $::env(ECO2_BUILD)/wire_delay.v
set out [open $netlist w]
puts $out "module wire_delay(input clk, input a);"
foreach {gate pin} $gates {
    puts $out "  wire q_$gate, n_$gate;"
    puts $out "  SDFHx1_ASAP7_75t_L l_$gate (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q_$gate));"
    puts $out "  ${gate}_ASAP7_75t_L u_$gate (.$pin\(q_$gate), .Y(n_$gate));"
    puts $out "  SDFHx1_ASAP7_75t_L c_$gate (.CLK(clk), .D(n_$gate), .SE(1'b0), .SI(1'b0), .QN());"
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design wire_delay
set_units -time ps -capacitance fF
create_clock -period 1000 [get_ports clk]

puts "gate wire_um delay_ps slew_ps"
foreach {gate pin} $gates {
    foreach length {0 20 28 40} {
        set_load [expr {$wire_c * $length}] [get_nets n_$gate]
        tee -variable report -quiet [list report_checks -to c_$gate/D -path_delay max -fields {slew} -digits 1]
        if {![regexp -line "^\\s*(\[\\d.\]+)\\s+(\[\\d.\]+)\\s+\[\\d.\]+ \[v^\] u_$gate/Y " $report -> slew delay]} {
            error "no delay of u_$gate/Y in the report"
        }
        set elmore [expr {0.5 * $wire_r * $wire_c * $length * $length}]
        puts [format "%-8s %4d %8.1f %7.1f" $gate $length [expr {$delay + $elmore}] $slew]
    }
}
