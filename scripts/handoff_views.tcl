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

write_abstract_lef $handoff/clb_unordered.lef
