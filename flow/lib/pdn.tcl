# Power grid: M1 and M2 rails, straps on M5 to M7, and an M8 and M9 mesh with block pins on M9

source $::env(FLOW_LIB)/common.tcl

read_db $out/2_1_floorplan.odb

# The names of the block's and the technology's via definitions that have a cut not inside
# their own metal on both of their layers
proc loose_via_definitions {block} {
    set loose {}
    foreach via [concat [$block getVias] [[[$block getDataBase] getTech] getVias]] {
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set metal [dict create]
        set cuts {}
        foreach box [$via getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box getTechLayer] in $layers} {
                dict lappend metal [$box getTechLayer] $shape
            } else {
                lappend cuts $shape
            }
        }
        set enclosed 1
        foreach cut $cuts {
            lassign $cut x0 y0 x1 y1
            foreach layer $layers {
                set shapes [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
                set inside 0
                foreach shape $shapes {
                    lassign $shape a0 b0 a1 b1
                    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
                        set inside 1
                        break
                    }
                }
                set enclosed [expr {$enclosed && $inside}]
            }
        }
        if {!$enclosed} {
            lappend loose [$via getName]
        }
    }
    return $loose
}

# Removes every supply via of the named definitions; returns how many
proc remove_vias {block names} {
    set removed 0
    if {![llength $names]} {
        return 0
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[$via getName] in $names} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    return $removed
}

# Makes every supply wire on the layer whose short side is at most limit_nm long, and whose
# long side is longer than that, size_nm wide across its short side, about the same centre;
# returns how many
proc widen_short_pads {block layer_name limit_nm size_nm} {
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($limit_nm * $dbu / 1000.0)}]
    set size [expr {round($size_nm * $dbu / 1000.0)}]
    set layer [[[$block getDataBase] getTech] findLayer $layer_name]
    set widened 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                set type [$box getWireShapeType]
                if {$y1 - $y0 <= $limit && $x1 - $x0 > $limit} {
                    set y0 [expr {($y0 + $y1 - $size) / 2}]
                    set y1 [expr {$y0 + $size}]
                } elseif {$x1 - $x0 <= $limit && $y1 - $y0 > $limit} {
                    set x0 [expr {($x0 + $x1 - $size) / 2}]
                    set x1 [expr {$x0 + $size}]
                } else {
                    continue
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
                incr widened
            }
        }
    }
    return $widened
}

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

# Every macro gets M5 and M7 straps of its own. The core pitches leave one or two M5 straps
# of a net over an 8.36 um register file and often no M7, so its current would cross up to
# 11 um of M6. There is no halo, because the queue and staging macros abut in pairs and a
# halo around one macro cuts the straps of its neighbour.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary -halo {0 0 0 0}
foreach {layer strap} [list M5 $pdn_macro_m5 M7 $pdn_macro_m7] {
    add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# Where a macro grid's strap was cut back short of a core strap's end, pdngen still joins it to
# the M8 strap it only just reaches: a 28 nm overlap gets vias whose 32 nm cuts stand out of
# their own M8 enclosure (V7.AUX.1). Such a via definition is found by its own shapes, and
# each via of it removed; the strap keeps its vias to the other M8 straps that it crosses, and
# check_power_grid below finds any strap left without one.
set loose [loose_via_definitions [ord::get_db_block]]
set removed [remove_vias [ord::get_db_block] $loose]
puts "2_2_pdn: [llength $loose] via definitions with a cut outside their metal ([join $loose {, }]), $removed vias of them removed"

# The M3 pads of the via stacks from the M2 rails to the M5 straps are 90 x 34 nm bars across
# M3's direction. Their 34 nm ends are short edges in the design rule manual's M1-M3 table, so
# a signal wire on the next track, which the router keeps 18 nm away by the technology LEF,
# needs 25 nm (M3.S.2, tip to side): release 1.3's block, rebuilt, had 2,003 such gaps of 21 nm. At 38 nm
# the ends are long edges, and the side-to-side spacing of 18 nm holds for them.
set widened [widen_short_pads [ord::get_db_block] M3 36 38]
puts "2_2_pdn: $widened M3 pads widened to 38 nm"

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/2_2_pdn.$net.rpt
}
require_supplies 2_2_pdn
save_stage 2_2_pdn
