# Power of one simulated window on a stage database, standard cells apart from the macros

source $::env(FLOW_LIB)/common.tcl

set stage $::env(POWER_STAGE)
set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)
set dir $::env(POWER_DIR)
set activity $dir/$run.vcd

# Liberty of the corner, then the database
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(POWER_DB)
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_strict_sdc $constraint_files(func)

# Parasitics: extracted for a routed database, estimated from placement before that
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
report_parasitic_annotation > $dir/$run.$corner.parasitics.rpt
set file [open $dir/$run.$corner.parasitics.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]} {
    error "no parasitic annotation count in $dir/$run.$corner.parasitics.rpt"
}

# Activity of the window
if {![file exists $activity]} {
    error "no activity file $activity"
}
read_vcd -scope power_top/tb/dut $activity
report_activity_annotation > $dir/$run.$corner.annotation.rpt
report_activity_annotation -report_unannotated > $dir/$run.$corner.unannotated.rpt

report_power -digits 6 > $dir/$run.$corner.power.rpt
report_power -digits 6 -format json > $dir/$run.$corner.power.json

# The macros alone, to show that the macro group holds exactly them
set macro_cells {}
foreach master $macro_masters {
    set macro_cells [concat $macro_cells [get_cells -quiet * -filter "ref_name == $master"]]
}
report_power -instances $macro_cells -digits 6 -format json > $dir/$run.$corner.macros.json

set summary [open $dir/$run.$corner.summary w]
puts $summary "stage $stage"
puts $summary "run $run"
puts $summary "corner $corner"
puts $summary "parasitics $parasitics"
puts $summary "bare_drivers $bare_drivers"
puts $summary "nets [llength [[ord::get_db_block] getNets]]"
puts $summary "activity $activity"
puts $summary "macros [llength $macro_cells]"
close $summary
