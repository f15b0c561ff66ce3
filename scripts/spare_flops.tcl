# Spare flops take their clock pin from a tie cell, so no clock reaches
# them by design. Sourced by the checks, this leaves them out of the
# register clock pins that the clock figures read, and counts them; every
# other register still needs a clock arrival.

proc spare_clock_pin {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

if {[info commands ::sta::all_registers_with_spares] eq ""} {
    rename ::sta::all_registers ::sta::all_registers_with_spares
    proc ::sta::all_registers {args} {
        set found [::sta::all_registers_with_spares {*}$args]
        if {"-clock_pins" ni $args} {
            return $found
        }
        set kept {}
        set spares 0
        foreach pin $found {
            if {[spare_clock_pin $pin]} {
                incr spares
            } else {
                lappend kept $pin
            }
        }
        if {![info exists ::spare_flops_reported]} {
            puts "spare flops with a tied clock pin, left out of the clock figures: $spares"
            set ::spare_flops_reported 1
        }
        return $kept
    }
}
