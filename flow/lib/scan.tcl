# Scan: swap flops for scan flops, wire the test enables, stitch the chains by placement.
# OpenROAD's scan_replace fails on ASAP7, so the database is edited directly.

source $::env(FLOW_LIB)/common.tcl

open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Remove cells left without loads by the rewiring (synthesis ties and pass buffers)
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Port that clocks a pin, traced back through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

# flop swap
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus PLACED
    incr swapped
}
puts "scan: $swapped flops swapped"

# Clock leaves, so that the chains can follow them
source $::env(BLOCK_DIR)/clock_leaves.tcl

# Every clock gate takes scan_en on its test enable
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} {
        continue
    }
    if {$old ne "NULL"} {
        $test_enable disconnect
        remove_unloaded $old
    }
    $test_enable connect $scan_enable
}

# The scan enable reaches every scan flop and clock gate. repair_design strings a net that wide
# into one long chain of buffers, so it gets a tree here: the loads are split into quarters at
# the median x and y until a leaf buffer drives at most scan_enable_leaf of them.
set tree_master [$db findMaster $scan_enable_buffer]
set tree_count 0
proc grow_enable_tree {loads} {
    set net [odb::dbNet_create $::block "scan_en_tree_$::tree_count"]
    set buffer [odb::dbInst_create $::block $::tree_master "scan_en_buffer_$::tree_count"]
    incr ::tree_count
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    if {[llength $loads] <= $::scan_enable_leaf} {
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
    } else {
        set halves {}
        set by_x [lsort -integer -index 1 $loads]
        set middle [expr {[llength $by_x] / 2}]
        foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] {
            set by_y [lsort -integer -index 2 $half]
            set middle_y [expr {[llength $by_y] / 2}]
            lappend halves [lrange $by_y 0 [expr {$middle_y - 1}]] [lrange $by_y $middle_y end]
        }
        foreach quarter $halves {
            if {[llength $quarter]} {
                [grow_enable_tree $quarter] connect $net
            }
        }
    }
    return [$buffer findITerm A]
}

set enable_loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend enable_loads [list $iterm [$box xMin] [$box yMin]]
    }
}
set enable_root [grow_enable_tree $enable_loads]
$enable_root connect $scan_enable
# The root buffer stands at the pin, so that the port's own net is short
set enable_pin [[$block findBTerm scan_en] getBBox]
[$enable_root getInst] setLocation [$enable_pin xMin] [$enable_pin yMin]
puts "scan: scan_en drives [llength $enable_loads] pins through $tree_count buffers"

# scan flops by the port that clocks them
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk reg_clk}} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}

# No chain may end on a synchronizer's first stage: move the last other flop to the end.
proc settle_tail {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $chain $index 0] getName]
        set excluded 0
        foreach pattern $::scan_no_tail_patterns {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "every flop of a chain is a synchronizer's first stage"
}

# Chains are stitched leaf by leaf. The leaves are sorted into bands by height, one band a
# chain, and each band is walked eastward along its upper half and back westward along its
# lower half, so that both ends are near the scan ports on the west edge. The flops of a leaf
# stay together, so that neighbours in a chain share a clock leaf and see no skew.
proc leaf_chains {flops bands} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
    }
    set leaves {}
    dict for {name members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
        lappend leaves [list $members $x $y]
    }
    set leaves [lsort -integer -index 2 $leaves]
    set total [llength $flops]
    set chains {}
    set band {}
    set count 0
    foreach leaf $leaves {
        lappend band $leaf
        incr count [llength [lindex $leaf 0]]
        if {[llength $chains] < $bands - 1 && $count >= ([llength $chains] + 1) * $total / $bands} {
            lappend chains [walk_leaves $band]
            set band {}
        }
    }
    lappend chains [walk_leaves $band]
    if {[llength $chains] != $bands} {
        error "leaves fill [llength $chains] chains, not $bands"
    }
    return $chains
}

proc walk_leaves {leaves} {
    set by_y [lsort -integer -index 2 $leaves]
    set half [expr {[llength $by_y] / 2}]
    set order {}
    foreach leaf [lsort -integer -index 1 [lrange $by_y $half end]] {
        lappend order {*}[lsort -integer -index 1 [lindex $leaf 0]]
    }
    foreach leaf [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend order {*}[lsort -integer -decreasing -index 1 [lindex $leaf 0]]
    }
    return $order
}

set chains {}
foreach chain [leaf_chains [dict get $domains clk] [expr {$scan_chain_count - 1}]] {
    lappend chains [settle_tail $chain]
}
set chains [linsert $chains $scan_reg_clk_chain [settle_tail [lindex [leaf_chains [dict get $domains reg_clk] 1] 0]]]

# A buffer at a port, placed beside its pin
set buffer_master [$db findMaster [lindex $kit_buffer 0]]
proc port_buffer {name port input output} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    [$buffer findITerm [lindex $::kit_buffer 1]] connect $input
    [$buffer findITerm [lindex $::kit_buffer 2]] connect $output
    set box [[$::block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

set record [open $out/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_buffer "scan_in_buffer_$chain" "scan_in\[$chain\]" [port_net "scan_in\[$chain\]"] $previous
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $record "$chain [$inst getName]"
    }

    # Feed scan_out from the last flop through the port's own buffer, or a new one
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        remove_unloaded $old
    } else {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
            odb::dbInst_destroy $tie
        }
        port_buffer "scan_out_buffer_$chain" "scan_out\[$chain\]" $previous $out_net
    }
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $record

global_connect
save_stage 3_2_scan
