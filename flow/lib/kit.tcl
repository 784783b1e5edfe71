# ASAP7 views for yosys and openroad

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_vts {L R SL}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs {}
foreach vt $kit_vts {
    lappend kit_cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit_cell_gds {}
foreach vt $kit_vts {
    lappend kit_cell_gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Standard-cell Liberty of one corner (SS, TT or FF), every Vt
proc kit_cell_libs {corner} {
    set files {}
    foreach vt $::kit_vts {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
        }
        lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# The SRAM macros have one typical view, used at every corner
proc kit_macro_views {masters} {
    set views {}
    foreach master $masters {
        dict set views $master lef $::kit_dir/lef/$master.lef
        dict set views $master lib $::kit_lib_dir/$master.lib
    }
    return $views
}

# Cells that no tool may pick. DFFHQx4 has no scan twin, the xp cells crowd pins.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set kit_synth_dont_use [concat $kit_dont_use {SDF* ICG*}]

# The xp pattern above also bars the hold buffers, which hold repair alone may use
set kit_hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer {BUFx2_ASAP7_75t_L A Y}
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_site asap7sc7p5t
set kit_row_height 0.27

set kit_fill_cells {}
foreach vt $kit_vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend kit_fill_cells ${cell}_ASAP7_75t_$vt
    }
}
