# Netlist and chain table for the scan shift simulation, from a stage database and the chain report

set database $::env(SCAN_DB)
set report_file $::env(SCAN_REPORT)
set folder $::env(SCAN_OUT)

foreach file [list $database $report_file] {
    if {![file isfile $file]} {
        error "scan: no file $file"
    }
}
read_db $database
set block [ord::get_db_block]

# chain count from the ports
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set chain_count [expr {max($chain_count, $index + 1)}]
    }
}
if {$chain_count == 0} {
    error "scan: $database has no scan_in port"
}

# chain report, one line per flop in shift order
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops($chain) {}
}
set record [open $report_file]
set line_number 0
while {[gets $record line] >= 0} {
    incr line_number
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        error "scan: $report_file line $line_number not understood: '$line'"
    }
    if {$chain >= $chain_count} {
        error "scan: $report_file line $line_number names chain $chain, the block has $chain_count"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan: flop $name of chain $chain is not in $database"
    }
    # The testbench drives and samples on the falling edge, so only rising-edge flops can shift.
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "scan: $name of chain $chain is a [[$inst getMaster] getName], not a rising-edge scan flop"
    }
    if {[info exists listed($name)]} {
        error "scan: $report_file lists $name twice"
    }
    set listed($name) $chain
    lappend flops($chain) $inst
}
close $record
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![llength $flops($chain)]} {
        error "scan: chain $chain has no flops in $report_file"
    }
}

# SCAN_BREAK="CHAIN POSITION" swaps the scan inputs of that flop and the next one, which takes
# the first of them out of the chain. Only the netlist written below sees the change.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    lassign $::env(SCAN_BREAK) chain position
    set first [lindex $flops($chain) $position]
    set second [lindex $flops($chain) [expr {$position + 1}]]
    if {$first eq "" || $second eq ""} {
        error "scan: chain $chain has no flops at $position and [expr {$position + 1}]"
    }
    set first_input [$first findITerm SI]
    set second_input [$second findITerm SI]
    set first_net [$first_input getNet]
    set second_net [$second_input getNet]
    $first_input disconnect
    $second_input disconnect
    $first_input connect $second_net
    $second_input connect $first_net
    puts "scan: chain $chain broken, scan inputs of [$first getName] and [$second getName] swapped"
}

write_verilog $folder/netlist.v

# Simulation copy. Every threshold voltage maps to the kit's RVT models, the only ones it
# ships, and the scan flops to their delayed wrappers in scripts/scan_cells.v.
set source [open $folder/netlist.v]
set netlist [read $source]
close $source
regsub -all -line {^(\s+SDFHx[1-4])_ASAP7_75t_(L|R|SL)(\s)} $netlist {\1_shift\3} netlist
regsub -all -line {^(\s+\w+_ASAP7_75t)_(L|SL)(\s)} $netlist {\1_R\3} netlist
set sink [open $folder/netlist_sim.v w]
puts -nonewline $sink $netlist
close $sink

# chain table for the testbench
set sink [open $folder/scan_chains.svh w]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength $flops($chain)]
}
puts $sink "localparam int CHAINS = $chain_count;"
puts $sink "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $sink "function automatic int chain_length(int chain);"
puts $sink "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $sink "    $chain: return [lindex $lengths $chain];"
}
puts $sink "    default: return 0;"
puts $sink "  endcase"
puts $sink "endfunction"
close $sink
puts "scan: chain lengths $lengths"
puts "scan: $chain_count chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [tcl::mathop::+ {*}$lengths] in all"
