# deliberate test bug for the spare reach check: the XOR gate of every
# spare group is taken out, so that no group is complete

read_db build/eco2/final.odb

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco2_spare_* [$inst getName]] && [string match XOR2* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    error "no spare XOR gate found"
}
puts "removed $removed spare XOR gates"
write_db build/eco2/final.odb
