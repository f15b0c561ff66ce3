source $::env(FLOW_SCRIPTS)/common.tcl
read_db $::env(FLOW_BREAK_FROM)

# a deliberately broken copy of the placed design for the CI gates to reject
switch $::env(FLOW_BREAK) {
    macro {
        set moved [[block] findInst u_quad_mem.u_ram]
        set target [[[block] findInst u_synd_mem.u_ram] getBBox]
        $moved setPlacementStatus PLACED
        $moved setOrient R180
        $moved setLocation [expr {[$target xMin] - [dbu 2.0]}] [expr {[$target yMin] - [dbu 20.0]}]
        $moved setPlacementStatus FIRM
    }
    supply {
        foreach inst [[block] getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
    }
    default {
        error "unknown breakage $::env(FLOW_BREAK)"
    }
}
write_db $::env(FLOW_BREAK_TO)
