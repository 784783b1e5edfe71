# Parasitics of the routed block at one corner, written as SPEF

source $::env(FLOW_LIB)/common.tcl

set corner $::env(CORNER)
set database $::env(MEASURE_DB)
set spef $::env(SPEF)
file delete $spef

# The Liberty sets the units that setRC.tcl is written in
foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database

# An unrouted net would come out as its pin loads alone, so every signal net with a driver
# and a load must carry wires.
set routed 0
set open {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    } else {
        incr routed
    }
}
if {[llength $open]} {
    error "$database is not routed: [llength $open] of [expr {$routed + [llength $open]}] signal nets have no wire (first [lrange $open 0 2]), so it can't be extracted"
}

# The extraction rules hold no via resistance. The cuts take the kit's values from setRC.tcl.
# The kit has one set of rules, so every corner gets the same wire RC.
source $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $spef

set file [open $spef]
set text [read $file]
close $file
set nets [regexp -all -line {^\*D_NET } $text]
if {!$nets} {
    error "$spef holds no net"
}
puts "spef, corner $corner: $nets nets from $routed routed signal nets, $spef"
