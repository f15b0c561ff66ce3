# ECO 1's procedures serve here too, on this stage's folder and report.
source $::env(ECO1_SCRIPTS)/eco1_common.tcl
set eco_dir $::env(ECO3_BUILD)
set eco_report $eco_dir/reports/eco3.rpt
file mkdir $eco_dir/reports

proc is_fill {master_name} {
    return [regexp {^(FILLER|DECAP)} $master_name]
}
