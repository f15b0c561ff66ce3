source $::env(FLOW_SCRIPTS)/common.tcl
open_stage pin_place

# OpenROAD's scan_replace crashes on ASAP7, and odb refuses to swap masters
# whose pin lists differ, so each flop is rebuilt as its SDFH twin under
# the same name and on the same nets. The scan inputs are joined after
# global placement.
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing"
}

set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped in: $swapped"

# every register is now a scan flop, a clock gate on scan_en or an SRAM
set problems {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match ICG* $master]} {
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            lappend problems "[$inst getName] ($master) has its test enable off scan_en"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend problems "[$inst getName] ($master) has no scan twin"
    }
}
if {[llength $problems]} {
    error "scan replacement incomplete:\n[join $problems \n]"
}

save_stage scan_replace
write_report scan_replace
