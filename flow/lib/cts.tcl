# Clock tree, built on the placed block

source $::env(FLOW_LIB)/common.tcl

open_stage 3_3_place
read_constraints {func shift}
set_wire_parasitics
set_dont_use $kit_dont_use

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets driven by the last buffers of the tree grown from a clock net
proc buffer_tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set children {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend children [[$inst findITerm Y] getNet]
            }
        }
        if {![llength $children] && $net ne $root} {
            lappend leaves $net
        }
        lappend queue {*}$children
    }
    return $leaves
}

repair_clock_inverters
source $::env(BLOCK_DIR)/clock.tcl

detailed_placement
check_placement -verbose
global_connect
save_stage 4_1_cts
