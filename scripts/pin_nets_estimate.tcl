# Wire capacitance of each port's pin net from placement estimates at one corner, as a CSV
# (port,net,wire_ff) for pin_nets.py, for a block before routing (FINAL_PARASITICS=estimate)

source $::env(FLOW_LIB)/common.tcl

set corner [string tolower $::env(CORNER)]
set csv $::env(PIN_NET_CSV)
file delete $csv
read_timing_views
read_db $::env(MEASURE_DB)
read_constraints func
set_wire_parasitics
estimate_parasitics -placement

set scene [sta::find_scene func_$corner]
if {$scene eq "NULL" || $scene eq ""} {
    error "no scene func_$corner"
}
set file [open $csv.partial w]
puts $file "port,net,wire_ff"
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port [$bterm getName] has no net"
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
        error "net [$net getName] of port [$bterm getName] is not in the timing graph"
    }
    set farads [$sta_net wire_capacitance $scene max]
    puts $file "[$bterm getName],[$net getName],[format %.4f [expr {$farads * 1e15}]]"
    incr count
}
close $file
file rename -force $csv.partial $csv
puts "pin nets: $count ports, placement estimates at $corner, $csv"
