# Clock nets whose global-route guides run far beyond their pins' bounding box
# DETOUR_DB=ODB [DETOUR_REPORT=FILE] [DETOUR_RATIO=R] [DETOUR_EXCESS_UM=L] openroad -exit scripts/clock_detours.tcl

set database $::env(DETOUR_DB)
set report_file [expr {[info exists ::env(DETOUR_REPORT)] ? $::env(DETOUR_REPORT) : "[file rootname $database].clock_detours.rpt"}]

# A net fails when its guides are longer than the ratio times its half-perimeter and longer
# than that by the excess too. A leaf net of 17 pins within 28 um takes up to twice its
# half-perimeter and 27 um beyond it as a Steiner tree, while the detours seen added 90 um
# and more, so the excess is 50 um.
set ratio_limit [expr {[info exists ::env(DETOUR_RATIO)] ? $::env(DETOUR_RATIO) : 2.0}]
set excess_limit [expr {[info exists ::env(DETOUR_EXCESS_UM)] ? $::env(DETOUR_EXCESS_UM) : 50.0}]

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "no global route in $database"
}
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

set directions {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set directions [$layer getName] [$layer getDirection]
    }
}

# Guide length: on each layer the gcells that the guides cover, in runs along the layer's
# direction, each run counting one gcell less than its length. M1 guides only reach pins.
proc guide_length {net} {
    set tiles {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer eq "M1"} {
            continue
        }
        set box [$guide getBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $::gcell} {
            for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::gcell} {
                dict set tiles $layer [expr {$x / $::gcell}] [expr {$y / $::gcell}] 1
            }
        }
    }
    set lengths {}
    dict for {layer columns} $tiles {
        set count 0
        set runs 0
        if {[dict get $::directions $layer] eq "HORIZONTAL"} {
            set lines {}
            dict for {x column} $columns {
                foreach y [dict keys $column] {
                    dict lappend lines $y $x
                }
            }
        } else {
            set lines [dict map {x column} $columns {dict keys $column}]
        }
        dict for {line places} $lines {
            set places [lsort -integer -unique $places]
            incr count [llength $places]
            set previous ""
            foreach place $places {
                if {$previous eq "" || $place != $previous + 1} {
                    incr runs
                }
                set previous $place
            }
        }
        dict set lengths $layer [expr {($count - $runs) * $::gcell / $::dbu}]
    }
    return $lengths
}

proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [llength $xs] [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]]
}

# Every clock net with two pins or more
set rows {}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![llength [$net getGuides]]} {
        lappend unrouted [$net getName]
        continue
    }
    lassign [pin_box $net] pins half_perimeter
    set lengths [guide_length $net]
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set ratio [expr {$length / max($half_perimeter, $gcell / $dbu)}]
    set failed [expr {$ratio > $ratio_limit && $length - $half_perimeter > $excess_limit}]
    lappend rows [list [$net getName] $pins $half_perimeter $length $ratio $lengths $failed]
}
if {[llength $unrouted]} {
    error "[llength $unrouted] clock nets without guides in $database, first [lindex $unrouted 0]"
}
if {![llength $rows]} {
    error "no clock nets in $database"
}
set rows [lsort -real -decreasing -index 4 $rows]

set report [open $report_file w]
puts $report "clock detours: $database"
puts $report "limit: guide length above $ratio_limit times the half-perimeter and $excess_limit um beyond it"
puts $report [format "%-44s %5s %9s %9s %6s  %s" net pins hpwl_um guide_um ratio "guide by layer (um)"]
set failures 0
set listed 0
foreach row $rows {
    lassign $row name pins half_perimeter length ratio lengths failed
    if {!$failed && $listed >= 20} {
        continue
    }
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
        if {[dict get $lengths $layer] > 0} {
            lappend layers [format "%s %.1f" $layer [dict get $lengths $layer]]
        }
    }
    set layers [join $layers ", "]
    puts $report [format "%-44s %5d %9.1f %9.1f %6.2f  %s%s" $name $pins $half_perimeter $length $ratio $layers \
                      [expr {$failed ? "  FAIL" : ""}]]
    incr failures $failed
    incr listed
}
set summary "clock detours: [llength $rows] clock nets, $failures above the limit"
puts $report $summary
close $report
puts $summary
puts "clock detours: report in $report_file"
if {$failures} {
    error "$failures clock nets detour, see $report_file"
}
