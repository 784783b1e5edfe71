# Floorplan stage: outline, rows, macros, pins and taps

source $::env(FLOW_LIB)/common.tcl

read_timing_views
read_physical_views
read_verilog $out/1_synth.v
link_design $design
read_constraints func

# Fixed outline. The instance area gives the utilization it holds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_height [expr {$core_rows * $kit_row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Core box in microns, for the block's own placement script
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

source $::env(FLOW_LIB)/floorplan_helpers.tcl
source $::env(BLOCK_DIR)/floorplan.tcl

# Taps, rows cut around the macros
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Record of the outline for the floorplan check
set utilization [expr {$instance_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set record [open $out/2_1_floorplan.rpt w]
puts $record [list instance_area_um2 [format %.1f $instance_area]]
puts $record [list die_um [format {%.3f %.3f} $die_width $die_height]]
puts $record [list core_um [format {%.3f %.3f %.3f %.3f} $core_x0 $core_y0 $core_x1 $core_y1]]
puts $record [list utilization [format %.4f $utilization]]
# and what the block's own script records (floorplan_record, a dict)
if {[info exists floorplan_record]} {
    dict for {key value} $floorplan_record {
        puts $record [list $key $value]
    }
}
close $record
puts "floorplan: die [format {%.3f x %.3f} $die_width $die_height] um, utilization [format %.3f $utilization]"

save_stage 2_1_floorplan
