# Edits on a routed database: open the round, then reroute only the nets the edits touched

proc eco_begin {} {
    remove_fillers
    set ::eco_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::eco_nets_before {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set ::eco_nets_before [$net getName] [eco_net_pins $net]
        }
    }
    global_route -start_incremental
}

# Only new and resized cells may move: the others are locked while the placer legalises. The
# nets of new, resized, moved and removed cells lose their detailed wires, and the router
# redoes just those around the kept wires. The changes go to a report of the stage.
proc eco_end {stage} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name]
            && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set counts [dict create added 0 resized 0 moved 0 removed 0]
    set touched {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $::eco_before $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $::eco_before $name] 0] ne [lindex $now 0]} {
            dict incr counts resized
        } elseif {[lindex [dict get $::eco_before $name] 1] ne [lindex $now 1]} {
            dict incr counts moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name [dict keys $::eco_before] {
        if {![dict exists $present $name]} {
            dict incr counts removed
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
            && [dict exists $::eco_nets_before [$net getName]]
            && [dict get $::eco_nets_before [$net getName]] ne [eco_net_pins $net]} {
            dict set touched [$net getName] $net
        }
    }
    # A new or resized cell changes its neighbours' pin access, and the router stopped with
    # DRT-1231 on an untouched flop beside a new hold buffer. So the nets of the cells in the
    # rows next to a changed cell, within 1 um of it, are rerouted too.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
    }
    set reach [expr {[$block getDbUnitsPerMicron]}]
    set neighbours 0
    foreach inst $changed {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $rows $near]} {
                continue
            }
            foreach entry [dict get $rows $near] {
                lassign $entry x0 x1 other
                if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
                        dict set touched [$net getName] $net
                        incr neighbours
                    }
                }
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }

    set record [open $::out/$stage.changes.rpt w]
    dict for {kind count} $counts {
        puts $record "cells_$kind $count"
    }
    puts $record "nets_rerouted [dict size $touched]"
    puts $record "nets_rerouted_beside_changed_cells $neighbours"
    puts $record "nets_without_wires $unrouted"
    puts $record "cells_locked [llength $locked]"
    close $record
    puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts removed] removed, [dict size $touched] nets rerouted ($neighbours of them beside changed cells, $unrouted without wires)"

    # Should the router still stop on pin access, the block is routed again whole on its
    # guides, as the round did before it was incremental, and the report says so.
    if {[catch {detailed_route -output_drc $::out/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        set record [open $::out/$stage.changes.rpt a]
        puts $record "full_reroute after $message"
        close $record
        puts "eco: incremental route stopped with $message, every signal wire cleared and the block routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $::out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "ECO route left $violations violations"
    }
    global_connect
}

# Pins of each signal net, to find nets whose connections an edit changed
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
