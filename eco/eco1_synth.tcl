yosys -import

# The patch is mapped to the base's LVT cells at the slow corner, with the
# base's cells barred.
set libs [lmap group {AO INVBUF OA SIMPLE SEQ} {file join $::env(ECO1_LIB) $group.lib}]
set dont_use {-dont_use *x1p* -dont_use *xp* -dont_use ICG* -dont_use SDF* -dont_use *DFFHQx4* -dont_use *DFFLQ*}

read_verilog $::env(ECO1_SCRIPTS)/eco1_patch.v
synth -top eco1_patch -flatten
yosys rename -wire
opt -purge
dfflibmap -liberty [lindex $libs end] {*}$dont_use
opt
abc -D 1000 {*}[concat {*}[lmap lib $libs {list -liberty $lib}]] {*}$dont_use
splitnets
opt_clean -purge
stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
write_verilog -noattr $::env(ECO1_BUILD)/patch.v
write_json $::env(ECO1_BUILD)/patch.json
