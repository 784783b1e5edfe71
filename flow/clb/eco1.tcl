# ECO 1 on the release 1.1 database: SEQ_ERRORS counts a gap frame only when no nak is
# outstanding. In the resynthesized copy the counter's event register takes the old next
# state ANDed with the nak_outstanding register's QN, so one AND2 goes between the old
# driver and the register's D pin. Only the three nets on that gate lose their wires.

source $::env(FLOW_LIB)/common.tcl

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] instances match $pattern, expected one register"
    }
    return [lindex $found 0]
}

# the changed register and the one it now reads
set event_register [find_register {rx_seq_error$_*}]
set nak_register [find_register {u_rx_check.nak_outstanding$_*}]
set event_pin [$event_register findITerm D]
set next_net [$event_pin getNet]
set nak_net [[$nak_register findITerm QN] getNet]
puts "eco1: [$event_register getName]/D on [$next_net getName], [$nak_register getName]/QN on [$nak_net getName]"

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate_width [$gate_master getWidth]

# Room for the gate: a run of fill cells that adds up to its width exactly, in a row near the
# two registers, so that no placed cell moves and the taps stay
set target_x [expr {([lindex [$event_register getLocation] 0] + [lindex [$nak_register getLocation] 0]) / 2}]
set target_y [expr {([lindex [$event_register getLocation] 1] + [lindex [$nak_register getLocation] 1]) / 2}]
set window [expr {15 * $dbu}]
set by_row {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) < $window && abs($y - $target_y) < $window} {
        dict lappend by_row $y [list $x $inst]
    }
}
set best {}
set best_cost {}
dict for {y entries} $by_row {
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first} {
        set width 0
        set run {}
        set next_x [lindex $entries $first 0]
        for {set index $first} {$index < [llength $entries]} {incr index} {
            lassign [lindex $entries $index] x inst
            set name [[$inst getMaster] getName]
            if {$x != $next_x || !([string match FILLER* $name] || [string match DECAP* $name])} {
                break
            }
            lappend run $inst
            incr width [[$inst getMaster] getWidth]
            set next_x [expr {$x + [[$inst getMaster] getWidth]}]
            if {$width >= $gate_width} {
                break
            }
        }
        if {$width != $gate_width} {
            continue
        }
        set start [lindex $entries $first 0]
        set cost [expr {abs($start + $gate_width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $start $y $run]
        }
    }
}
if {$best eq ""} {
    error "eco1: no run of fill cells [expr {double($gate_width) / $dbu}] um wide within 15 um of the registers"
}
lassign $best gate_x gate_y fillers
set gate_orient [[lindex $fillers 0] getOrient]
set removed {}
foreach filler $fillers {
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
}
puts "eco1: fill removed for the gate: $removed"

# the gate and its nets
set gate [odb::dbInst_create $block $gate_master eco1_seq_error_gate]
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block eco1_seq_error_next]
$event_pin disconnect
[$gate findITerm A] connect $next_net
[$gate findITerm B] connect $nak_net
[$gate findITerm Y] connect $gated_net
$event_pin connect $gated_net
global_connect
puts [format "eco1: %s at (%.3f, %.3f) %s" [$gate getName] [expr {double($gate_x) / $dbu}] \
          [expr {double($gate_y) / $dbu}] $gate_orient]

check_placement -verbose
require_supplies eco1

# The gate's three nets lose their wires and are routed alone, every other wire held
foreach net [list $next_net $nak_net] {
    odb::dbWire_destroy [$net getWire]
}
set nets [open $out/eco1.nets w]
puts $nets [join [list [$next_net getName] [$nak_net getName] [$gated_net getName]] \n]
close $nets
set record [open $out/eco1.cells.rpt w]
puts $record "cell_added [$gate getName] [$gate_master getName] [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] $gate_orient"
foreach name $removed {
    puts $record "fill_removed $name"
}
close $record
write_db $out/eco1_placed.odb
