# Timing model of the final block at one corner, functional mode

source $::env(FLOW_LIB)/common.tcl

set corner $::env(CORNER)
set database $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set liberty $::env(HANDOFF_DIR)/clb_$corner.lib
file delete $liberty

# One corner a session. With both loaded, the fast model gets the slow clock-to-output.
foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1

# write_timing_model counts the input driver into every arc, and the chip's own driver comes
# on top of that. Drop set_driving_cell while the SDC is read.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set status [catch {read_strict_sdc $constraint_files(func)} message]
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$status} {
    error $message
}

if {$parasitics eq "extracted"} {
    read_spef $::env(SPEF)
} else {
    set_wire_parasitics
    estimate_parasitics -placement
}

write_timing_model -library_name clb_$corner -cell_name clb $liberty
puts "timing model, corner $corner, $parasitics parasitics: $liberty"
