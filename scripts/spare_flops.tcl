# A spare flop is an eco2_spare_G_K flop, dont_touch, with CLK, D, SE and
# SI on the tie net of its own group G. Only spares are left out of the
# register clock pins. Any other register with its clock pin on a tie net,
# and any eco2_spare flop that is only partly connected, goes into
# spare_flops::problems, on which the caller fails.

namespace eval spare_flops {
    variable spares {}
    variable faulty {}
    variable problems {}
    variable found 0
    variable stored 0
}

proc spare_flops::tie_cell {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# eco2 spare flops
# One that the change has used loses dont_touch and has none of the four
# pins on a tie. The clock figures and the chain listing then judge it
# like any other register.
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^eco2_spare_(\d+)_\d+$} [$inst getName] -> group]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set kept [$inst isDoNotTouch]
    incr spare_flops::stored $kept
    set own 0
    set tied 0
    set open 0
    set pins {}
    foreach pin {CLK D SE SI} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
            incr open
            lappend pins "$pin open"
            continue
        }
        set tie [spare_flops::tie_cell $net]
        if {$tie ne ""} {
            incr tied
            incr own [regexp "^eco2_tie_${group}_\\d+\$" $tie]
        }
        lappend pins "$pin [$net getName]"
    }
    if {$own == 4 && $kept} {
        dict set spare_flops::spares [$inst getName] 1
    } elseif {$own == 4} {
        dict set spare_flops::faulty [$inst getName] "[$inst getName] has every input on its tie but is not dont_touch"
    } elseif {$tied || $open || $kept} {
        dict set spare_flops::faulty [$inst getName] \
            "[$inst getName] is neither a spare nor a working flop ([join $pins {, }][expr {$kept ? ", dont_touch" : ""}])"
    }
}

# tied clocks elsewhere
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $spare_flops::spares [$inst getName]]} continue
    if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
        set tie [spare_flops::tie_cell [$iterm getNet]]
        if {$tie ne "" && ![dict exists $spare_flops::faulty [$inst getName]]} {
            dict set spare_flops::faulty [$inst getName] \
                "[$inst getName] is no spare but its clock pin is on tie net [[$iterm getNet] getName] of $tie"
        }
    }
}
set spare_flops::problems [dict values $spare_flops::faulty]
set spare_flops::found [dict size $spare_flops::spares]
if {$spare_flops::found != $spare_flops::stored} {
    lappend spare_flops::problems \
        "$spare_flops::found spare flops found, but $spare_flops::stored eco2_spare flops are dont_touch"
}
puts "spare flops: $spare_flops::found found, $spare_flops::stored eco2_spare flops dont_touch in the database"
foreach problem $spare_flops::problems {
    puts "spare flops: $problem"
}

if {[info commands ::sta::all_registers_with_spares] eq ""} {
    rename ::sta::all_registers ::sta::all_registers_with_spares
    proc ::sta::all_registers {args} {
        set found [::sta::all_registers_with_spares {*}$args]
        if {"-clock_pins" ni $args} {
            return $found
        }
        set kept {}
        foreach pin $found {
            if {![dict exists $::spare_flops::spares [[sta::sta_to_db_inst [$pin instance]] getName]]} {
                lappend kept $pin
            }
        }
        return $kept
    }
}
