# One mode's SDC on a stage database, in a session of its own: with several modes loaded,
# check_setup reports nothing. Every endpoint must be timed, with no loop or clock in doubt.

source $::env(FLOW_LIB)/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
open_stage $stage
read_strict_sdc $constraint_files($mode)

set report $out/$stage.$mode.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set problems [string trim [read $file]]
close $file
if {$problems ne ""} {
    puts [join [lrange [split $problems \n] 0 20] \n]
    error "$stage, mode $mode: check_setup found problems, see $report"
}
puts "$stage, mode $mode: every endpoint is constrained"
