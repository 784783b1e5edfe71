# Edits on a routed database: open the round, then reroute only what the edits touched

proc eco_begin {} {
    remove_fillers
    set ::eco_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
}

# Nets on a new, resized or moved cell lose their detailed wires, so the router redoes them.
proc eco_end {} {
    detailed_placement
    check_placement -verbose
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # The wires go before the incremental route ends, so that it gives the touched nets new
    # guides. An incremental detailed route around the kept wires did not converge on this
    # block, so every other signal wire goes too and the router redoes the block on its guides.
    global_route -end_incremental
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: [dict size $touched] nets touched, $cleared more wires cleared for the route"
    detailed_route -output_drc $::out/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "ECO route left $violations violations"
    }
    global_connect
}
