read_db $::env(SCAN_DB)

# physical-only masters, as the final netlist leaves them out
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(SCAN_NETLIST_OUT)
