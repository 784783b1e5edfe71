# Netlists and abstract of the final block

source $::env(FLOW_LIB)/common.tcl

set database $::env(MEASURE_DB)
set handoff $::env(HANDOFF_DIR)
read_db $database

# Taps and fill have no function, so the plain netlist leaves them out. The netlist with
# supply pins keeps every instance, as LVS wants them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        dict set physical $master 1
    }
}
write_verilog -remove_cells [dict keys $physical] $handoff/clb.v
write_verilog -include_pwr_gnd $handoff/clb_pg.v

# Every layer that the block uses is blocked over its whole area, pins aside. With obstructions
# drawn from the shapes alone, M5 to M7 and M9 show gaps that a chip router would fill with
# wires that the block's extraction and timing never saw.
write_abstract_lef -bloat_occupied_layers $handoff/clb_unordered.lef
