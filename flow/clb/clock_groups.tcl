# Grouping of clock sinks by placement, shared by the leaf and tree stages

# Split a list of {iterm x y} into groups of at most limit sinks, each within a box of at
# most span (half perimeter, database units), by halving the longer side. A wide clock net
# is slow even with few sinks, because its wire dominates the load.
proc split_sinks {sinks limit span} {
    set count [llength $sinks]
    if {$count <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set cut [expr {max(1, $count * ($groups / 2) / $groups)}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                   [split_sinks [lrange $sorted $cut end] $limit $span]]
}

proc sink_list {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    return $sinks
}

proc place_at_centroid {inst group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}

# Middle of the group's box, which keeps the longest wire to a sink short
proc place_at_centre {inst group} {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}
