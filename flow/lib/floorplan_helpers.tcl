# Macro and pin placement procedures for the block floorplan scripts

# Instances of one macro master whose names match a pattern, in natural name order
proc find_macros {master pattern} {
    set named {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend named [list [$inst getName] $inst]
        }
    }
    set found {}
    # The SNP queue names its two macros low and high
    foreach pair [lsort -dictionary -index 0 [string map {_low _0 _high _1} $named]] {
        lappend found [lindex $pair 1]
    }
    return $found
}

# Put a macro's lower-left corner at x, y (um) and fix it there
proc put_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a coordinate (um) down onto a grid of the given pitch
proc snap_down {value pitch {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Spread pins evenly along one die edge, in the given order, from one coordinate to another.
# North and south pins go on the vertical pin layer, west and east ones on the horizontal one.
proc place_edge_pins {names edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {$edge in {north south}} {
        set layer $::pin_layer_vertical
    } else {
        set layer $::pin_layer_horizontal
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length [expr {4 * $width + 0.1}]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set origin [expr {[lindex $lines 0] / double($dbu)}]
    set pitch [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]

    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    if {abs($step) < 2 * $pitch && $count > 1} {
        error "place_edge_pins: [lindex $names 0] and [expr {$count - 1}] more do not fit between $from and $to on $edge"
    }
    set index 0
    foreach name $names {
        set along [snap_down [expr {$from + $index * $step}] $pitch $origin]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list $width $length] }
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list $width $length] }
            west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $along]; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along]; set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Port names of a bus, from the high bit down
proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
