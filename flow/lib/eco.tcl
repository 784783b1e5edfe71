# Edits on a routed database: open the round, then route only the nets that the edits touched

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
}

# Only new and resized cells may move, so every other placed cell is locked while the legalizer
# runs. The nets on a new, resized or moved cell and the nets whose pins changed lose their
# wires. They are listed in STAGE.nets for the router.
proc eco_end {stage} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name]
            && [dict get $::eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked for legalization"
    legalize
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
    set pins_changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [dict exists $::eco_nets_before [$net getName]]
            && [dict get $::eco_nets_before [$net getName]] ne [eco_net_pins $net]} {
            if {![dict exists $touched [$net getName]]} {
                incr pins_changed
            }
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect

    set record [open $::out/$stage.nets w]
    puts $record [join [lsort [dict keys $touched]] \n]
    close $record
    puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized,\
        [dict get $counts moved] moved, [dict get $counts removed] removed,\
        [dict size $touched] nets touched ($pins_changed of them by their pins alone)"
    return [dict merge $counts [dict create locked [llength $locked] nets_touched [dict size $touched]]]
}

# The touched nets are routed in a scratch copy of the placed database, in which every other
# signal wire and port pin is an obstruction of its own shape, and then copied back. Each step
# keeps its database and log beside the stage's.
#
# The scratch copy parts a held net from its pins. A bare macro pin then has end-of-line edges
# that its pin and wire together do not have, and M4's end-of-line keep-out stops a routed wire
# that passes them (two markers at rdata_out[22] and [23] of a DAT staging macro, left after 64
# iterations). So the held signal nets on macro pins within 1 um of a routed net's macro pin are
# routed too. Should a route still leave violations, the held nets at them are freed and it runs
# again.
proc eco_route {stage} {
    set python [list openroad -python -no_init -no_splash -exit $::env(FLOW_LIB)/eco_route.py]
    set base $::out/$stage
    set routed {}
    foreach name [split [string trim [read [open $base.nets]]] \n] {
        dict set routed $name 1
    }
    set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
    set beside {}
    foreach name [dict keys $routed] {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $routed [$net getName]]} {
                    continue
                }
                set near [$other getBBox]
                if {[$near xMin] <= [$box xMax] + $reach && [$box xMin] - $reach <= [$near xMax]
                    && [$near yMin] <= [$box yMax] + $reach && [$box yMin] - $reach <= [$near yMax]} {
                    dict set beside [$net getName] 1
                }
            }
        }
    }
    puts "eco: [dict size $beside] held nets on macro pins beside routed ones freed"
    set record [open $base.routed_nets w]
    puts $record [join [lsort [concat [dict keys $routed] [dict keys $beside]]] \n]
    close $record
    for {set attempt 1} {1} {incr attempt} {
        exec {*}$python hold ${base}_placed.odb ${base}_scratch.odb $base.routed_nets \
            > ${base}_hold.log 2>@ stderr
        puts [exec tail -n 1 ${base}_hold.log]

        set started [clock seconds]
        set failed [catch {exec env ECO_SCRATCH_DB=${base}_scratch.odb ECO_ROUTED_DB=${base}_scratch_routed.odb \
            openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log ${base}_route.log \
            $::env(FLOW_LIB)/eco_route.tcl > /dev/null 2>@ stderr}]
        regexp {.*Number of violations = (\d+)} [read [open ${base}_route.log]] -> violations
        puts "eco: route $attempt of the scratch copy took [expr {[clock seconds] - $started}] s,\
            $violations violations"
        if {!$failed} {
            break
        }
        if {$attempt == 3} {
            error "eco: $violations violations left after $attempt routes, see $::out/eco_route_drc.rpt"
        }
        file copy -force $::out/eco_route_drc.rpt ${base}_route$attempt.drc.rpt
        exec {*}$python blocking ${base}_placed.odb ${base}_route$attempt.drc.rpt $base.routed_nets \
            $base.routed_nets > ${base}_blocking$attempt.log 2>@ stderr
        puts [exec cat ${base}_blocking$attempt.log]
    }
    set ::eco_route_attempts $attempt
    set ::eco_route_violations $violations

    exec {*}$python splice ${base}_placed.odb ${base}_scratch_routed.odb $base.odb $base.routed_nets \
        > ${base}_splice.log 2>@ stderr
    puts [exec tail -n 1 ${base}_splice.log]
}

# Pins of each signal net, to find nets whose connections an edit changed
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
