# Global placement, timing and routability driven

source $::env(FLOW_LIB)/common.tcl

open_stage 2_2_pdn
read_constraints func
set_wire_parasitics
set_dont_use $kit_dont_use

# One tie cell a load, instead of the single one of synthesis
foreach tie [list $kit_tie_high $kit_tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# Port buffers. Inputs under case analysis, clocks and unread scan inputs are left out here.
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_buffer 0]

# The block's own placement of port cells, fixed while the placer runs (port_cells)
set port_cells {}
if {[file exists $::env(BLOCK_DIR)/port_place.tcl]} {
    source $::env(BLOCK_DIR)/port_place.tcl
}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
