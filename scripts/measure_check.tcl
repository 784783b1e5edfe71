# Holds the measurement reports to their limits
# usage: tclsh measure_check.tcl MEASURE_DIR

lassign $argv folder

# Figures that must be there, by report
set required {
    clock_ss.rpt {clk_insertion_max_flops clk_skew_flops clk_insertion_max_flops_srams clk_skew_flops_srams
                  reg_clk_insertion_max_flops reg_clk_skew_flops}
    clock_ff.rpt {clk_insertion_max_flops clk_skew_flops clk_insertion_max_flops_srams clk_skew_flops_srams
                  reg_clk_insertion_max_flops reg_clk_skew_flops}
    cells.rpt    {hold_share slvt_share outline_ratio utilization}
    pin_nets.rpt {pin_net_wire_max pin_nets_over_limit}
}

set problems {}
set passes 0
dict for {report names} $required {
    set path [file join $folder $report]
    if {![file exists $path]} {
        lappend problems "$report is missing"
        continue
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set seen {}
    set parasitics ""
    foreach line $lines {
        if {[regexp {^parasitics (\S+) (\S+)$} $line -> corner parasitics]} {
            continue
        }
        if {![string match "figure *" $line] || $line eq "figure name corner value unit limit verdict note"} {
            continue
        }
        if {[llength $line] != 8} {
            lappend problems "$report: can't read '$line'"
            continue
        }
        lassign $line - name corner value unit limit verdict note
        if {![string is double -strict $value] || $verdict ni {PASS MISS -}} {
            lappend problems "$report: can't read '$line'"
            continue
        }
        lappend seen $name
        if {$verdict eq "MISS"} {
            lappend problems "$report: MISS $name $value $unit, limit $limit[expr {$note eq "estimate" ? " (estimate)" : ""}]"
        } elseif {$verdict eq "PASS"} {
            incr passes
        }
    }
    foreach name $names {
        if {$name ni $seen} {
            lappend problems "$report: no figure $name"
        }
    }
    if {([string match clock_* $report] || $report eq "pin_nets.rpt") && $parasitics ne "extracted"} {
        lappend problems "$report: parasitics are [expr {$parasitics eq "" ? "not stated" : $parasitics}], not extracted from the routed layout"
    }
}

if {[llength $problems]} {
    puts [join $problems \n]
    puts "measure-check: [llength $problems] problems, $passes limits met"
    exit 1
}
puts "measure-check: all $passes limits met"
