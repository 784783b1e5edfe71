# Power grid: M1 and M2 rails, straps on M5 to M7, and an M8 and M9 mesh with block pins on M9

source $::env(FLOW_LIB)/common.tcl

read_db $out/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $pdn_rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach {layer strap} [list M5 $pdn_strap_m5 M6 $pdn_strap_m6 M7 $pdn_strap_m7 M8 $pdn_strap_m8 M9 $pdn_strap_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The replay row draws most of the macro power, so it gets M8 straps at twice the density
define_pdn_grid -name replay -voltage_domains CORE -macro -cells $pdn_dense_macros -grid_over_boundary -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid replay -layer M8 -width [dict get $pdn_replay_m8 width] -spacing [dict get $pdn_replay_m8 spacing] \
    -pitch [dict get $pdn_replay_m8 pitch] -offset [dict get $pdn_replay_m8 offset]
add_pdn_connect -grid replay -layers {M4 M5}
add_pdn_connect -grid replay -layers {M7 M8}
add_pdn_connect -grid replay -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins are M4 bars, reached by the M5 straps that cross them
set other_macros {}
foreach master $macro_masters {
    if {$master ni $pdn_dense_macros} {
        lappend other_macros $master
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $other_macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/2_2_pdn.$net.rpt
}
require_supplies 2_2_pdn
save_stage 2_2_pdn
