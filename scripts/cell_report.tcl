# Hold-buffer share, SLVT share, utilization and outline of the final block

source $::env(FLOW_LIB)/kit.tcl
source $::env(BLOCK_DIR)/setup.tcl

set database $::env(MEASURE_DB)
set report_file $::env(MEASURE_DIR)/cells.rpt

# limits, with MEASURE_LIMITS="name=value ..." to override
set limits [dict create hold_share 0.10 slvt_share 0.35 outline_ratio 2.0]
if {[info exists ::env(MEASURE_LIMITS)]} {
    foreach override $::env(MEASURE_LIMITS) {
        lassign [split $override =] name value
        if {[dict exists $limits $name]} {
            dict set limits $name $value
            puts "limit $name overridden to $value"
        }
    }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Cells by kind. repair_timing -hold names each buffer it inserts holdN, and later resizing
# keeps the name, so the name and a buffer master together mark a hold cell.
set count [dict create cells 0 hold 0 slvt 0 taps 0 fill 0 macros 0]
set cell_area 0.0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr count macros
        set macro_area [expr {$macro_area + [area $master]}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr count taps
        set tap_area [expr {$tap_area + [area $master]}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr count fill
        continue
    }
    dict incr count cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $name]} {
            error "[$inst getName] is a $name, not a buffer or delay cell"
        }
        dict incr count hold
        dict incr hold_masters $name
        set hold_area [expr {$hold_area + [area $master]}]
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        error "[$inst getName]: no threshold voltage in the master name $name"
    }
    if {$vt eq "SL"} {
        dict incr count slvt
    }
}
if {![dict get $count cells]} {
    error "$database holds no standard cells"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]

# figures
set lines {}
proc figure {name value unit limit_name kind} {
    upvar limits limits lines lines
    if {$limit_name eq ""} {
        set limit -
        set verdict -
    } else {
        set limit [dict get $limits $limit_name]
        switch $kind {
            max { set ok [expr {$value <= $limit}] }
            below { set ok [expr {$value < $limit}] }
            equal { set ok [expr {abs($value - $limit) < 0.001}] }
        }
        set verdict [expr {$ok ? "PASS" : "MISS"}]
    }
    set digits [dict get {ratio %.4f um %.3f um2 %.1f count %.0f} $unit]
    lappend lines [list figure $name - [format $digits $value] $unit $limit $verdict -]
}
set cells [dict get $count cells]
set hold_share [expr {$hold_area / $cell_area}]
set slvt_share [expr {double([dict get $count slvt]) / $cells}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set tap_utilization [expr {$tap_area / $core_area}]
set outline_ratio [expr {$die_width / $die_height}]
figure hold_share $hold_share ratio hold_share below
figure slvt_share $slvt_share ratio slvt_share max
figure outline_ratio $outline_ratio ratio outline_ratio equal
figure utilization $utilization ratio "" ""
figure tap_utilization $tap_utilization ratio "" ""
figure core_aspect [expr {$core_width / $core_height}] ratio "" ""
figure die_width $die_width um "" ""
figure die_height $die_height um "" ""
figure core_width $core_width um "" ""
figure core_height $core_height um "" ""
figure cells $cells count "" ""
figure hold_cells [dict get $count hold] count "" ""
figure cell_area $cell_area um2 "" ""
figure hold_area $hold_area um2 "" ""
figure macro_area $macro_area um2 "" ""

set file [open $report_file w]
puts $file "Cells, hold buffers, threshold voltages and outline"
puts $file ""
puts $file "database    $database"
puts $file "cells       $cells standard cells, [dict get $count macros] macros; taps ([dict get $count taps]) and fill ([dict get $count fill]) are left out"
puts $file [format "hold        %d cells (%s), %.1f of %.1f um2 of standard-cell area, share %.2f%%" \
    [dict get $count hold] [expr {[dict size $hold_masters] ? $hold_masters : "none"}] $hold_area $cell_area [expr {100 * $hold_share}]]
puts $file [format "SLVT        %d of %d cells, share %.2f%%" [dict get $count slvt] $cells [expr {100 * $slvt_share}]]
puts $file [format "die         %.3f x %.3f um, aspect %.3f" $die_width $die_height $outline_ratio]
puts $file [format "core        %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts $file [format "utilization %.1f%% (cells %.1f um2 and macros %.1f um2 over the core), taps add %.1f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $tap_utilization}]]
puts $file ""
puts $file "The floorplan started at 46% utilization. The final figure includes what placement,"
puts $file "the clock tree and timing repair added, so it is reported without a limit."
puts $file ""
puts $file "figure name corner value unit limit verdict note"
foreach line $lines {
    puts $file [join $line " "]
}
close $file

set misses [llength [lsearch -all -index 6 $lines MISS]]
puts "cell report: [llength $lines] figures, $misses missed, see $report_file"
