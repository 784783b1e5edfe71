# Port timing of the block as a chip integrator reads it, from the hand-off views alone

set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set out $::env(CHECK_DIR)
set tolerance $::env(CHECK_TOLERANCE_PS)
set kit $::env(FLOW_HOME)/platforms/asap7

# The functional views and results keep their names without the mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch -- $mode {
    func {
        set stem $corner
        set model clb_$corner.lib
    }
    shift {
        set stem shift_$corner
        set model clb_shift_$corner.lib
    }
    default {error "MODE is $mode, not func or shift"}
}
set model_sdc clb_${mode}_$corner.sdc
set slack_file port_slack_$stem.csv
file mkdir $out
set report_file $out/integrator_$stem.rpt
set table_file $out/integrator_$stem.csv
file delete $report_file $table_file

# SS is judged on setup and FF on hold
switch -- $corner {
    ss {set judged setup}
    ff {set judged hold}
    default {error "CORNER is $corner, not ss or ff"}
}
foreach name [list clb.v clb.lef $model $model_sdc $slack_file] {
    if {![file readable $handoff/$name]} {
        error "$handoff/$name is missing"
    }
}

# top netlist: the block alone, every port straight through
set file [open $handoff/clb.v]
set text [read $file]
close $file
if {![regexp {\nmodule clb \(} "\n$text"]} {
    error "$handoff/clb.v holds no module clb"
}
set ports {}
foreach line [split $text \n] {
    if {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
        break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    }
}
if {![llength $ports]} {
    error "$handoff/clb.v: no port declaration read"
}
set top_file $out/clb_top.v
set file [open $top_file w]
puts $file "// Top for the integrator check, written by scripts/integrator_check.tcl"
puts $file "module clb_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $file "  clb u_clb ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file

# kit and block views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff/clb.lef

# The kit holds two dates of the FF SIMPLE RVT library, so every file is named with its date
suppress_message STA 1212
set kit_corner [string toupper $corner]
foreach vt {L R SL} {
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$suffix
    }
}
read_liberty $handoff/$model
read_verilog $top_file
link_design clb_top

# The abstract, the timing model and the netlist must offer the same pins
set master [[ord::get_db] findMaster clb]
if {$master eq "NULL"} {
    error "$handoff/clb.lef holds no macro clb"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set buses [lmap port $ports {expr {[lindex $port 1] eq "" ? [continue] : [lindex $port 2]}}]
set liberty_pins {}
foreach lib_pin [get_lib_pins */clb/*] {
    set name [get_name $lib_pin]
    if {$name in $buses || $name in $supplies} {
        continue
    }
    dict set liberty_pins $name [get_property $lib_pin direction]
}
set netlist_pins {}
foreach port $ports {
    lassign $port direction range name
    if {$range eq ""} {
        dict set netlist_pins $name $direction
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set netlist_pins "$name\[$bit\]" $direction
        }
    }
}
set mismatches {}
foreach {view pins} [list LEF $lef_pins Liberty $liberty_pins] {
    dict for {name direction} $netlist_pins {
        if {![dict exists $pins $name]} {
            lappend mismatches "$name is missing from the $view view"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend mismatches "$name is [dict get $pins $name] in the $view view, $direction in the netlist"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $netlist_pins $name]} {
            lappend mismatches "$name of the $view view is not in the netlist"
        }
    }
}
if {[llength $mismatches]} {
    error "[llength $mismatches] pin mismatches between the views, first: [join [lrange $mismatches 0 4] {; }]"
}

# Constraints of the model. An object query that finds nothing stops the check.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::check_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::check_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set status [catch {read_sdc $handoff/$model_sdc} message]
foreach query $queries {
    rename ::$query {}
    rename ::check_$query ::$query
}
if {$status} {
    error "$handoff/$model_sdc: $message"
}

# The block's own slack at each port, from the routed block and its SPEF, with and without
# the OCV derates. A port whose budget reaches no clocked register in this mode has none.
set file [open $handoff/$slack_file]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "port,direction,setup_ps,hold_ps,setup_nominal_ps,hold_nominal_ps,slew_rise_ps,slew_fall_ps"} {
    error "$handoff/$slack_file: unexpected header '[lindex $lines 0]'"
}
set block {}
set untimed {}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields name direction setup hold setup_nominal hold_nominal
    if {[llength $fields] != 8} {
        error "$handoff/$slack_file: can't read '$line'"
    }
    set values [list $setup $hold $setup_nominal $hold_nominal]
    if {$values eq {none none none none}} {
        lappend untimed $name
        continue
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            error "$handoff/$slack_file: can't read '$line'"
        }
    }
    dict set block $name [dict create setup $setup hold $hold setup_nominal $setup_nominal hold_nominal $hold_nominal]
}
if {![dict size $block]} {
    error "$handoff/$slack_file lists no port with timing"
}

# Top slack at the same ports. The model carries no OCV inside the block, so a port passes when
# its slack lies between the block's own and the block's without derates, each widened by the
# tolerance.
proc top_slack {name} {
    set value [get_property [get_ports $name] [expr {$::judged eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set rows {}
set missing {}
set outside {}
set groups {}
set worst {}
dict for {name figures} $block {
    set top_value [top_slack $name]
    if {$top_value eq ""} {
        lappend missing $name
        continue
    }
    set block_value [dict get $figures $judged]
    set nominal [dict get $figures ${judged}_nominal]
    set band_low [expr {min($block_value, $nominal) - $tolerance}]
    set band_high [expr {max($block_value, $nominal) + $tolerance}]
    set off [expr {$top_value < $band_low || $top_value > $band_high}]
    set deviation [expr {max($band_low - $top_value, $top_value - $band_high) + $tolerance}]
    if {$worst eq "" || $deviation > [lindex $worst 0]} {
        set worst [list $deviation $name]
    }
    set difference [expr {$top_value - $block_value}]
    lappend rows [format "%s,%.2f,%.2f,%.2f,%.2f" $name $block_value $nominal $top_value $difference]
    if {$off} {
        lappend outside [list $name $block_value $nominal $top_value]
    }
    set group [regsub {\[\d+\]$} $name {}]
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create count 0 low $difference high $difference block_min $block_value top_min $top_value misses 0]
    }
    dict with groups $group {
        incr count
        set low [expr {min($low, $difference)}]
        set high [expr {max($high, $difference)}]
        set block_min [expr {min($block_min, $block_value)}]
        set top_min [expr {min($top_min, $top_value)}]
        incr misses $off
    }
}

# A port without timing in the block can't be compared, and one that the model times anyway
# disagrees with the block
set timed_at_top {}
foreach name $untimed {
    if {[top_slack $name] ne ""} {
        lappend timed_at_top $name
    }
}

set file [open $table_file w]
puts $file "port,block_${judged}_ps,block_${judged}_nominal_ps,top_${judged}_ps,difference_ps"
puts $file [join $rows \n]
close $file

set file [open $report_file w]
puts $file "Integrator check, mode $mode, corner [string toupper $corner], $judged slack at the ports"
puts $file ""
puts $file "views       $handoff: clb.lef, $model, clb.v (ports), $model_sdc"
puts $file "kit         $kit: technology and cell LEF, cell Liberty at [string toupper $corner]"
puts $file "block       $slack_file, the routed block with its SPEF"
puts $file "tolerance   $tolerance ps outside the band from the block's slack to its slack without derates"
puts $file ""
puts $file "slack in ps, difference is top minus block"
puts $file [format "%-18s %6s %10s %10s %10s %10s %8s" group ports block_min top_min diff_low diff_high outside]
dict for {group figures} $groups {
    dict with figures {
        puts $file [format "%-18s %6d %10.1f %10.1f %10.1f %10.1f %8d" $group $count $block_min $top_min $low $high $misses]
    }
}
puts $file ""
puts $file "ports unconstrained at the top: [llength $missing] [lrange $missing 0 9]"
puts $file "ports outside the band: [llength $outside]"
foreach entry [lrange $outside 0 19] {
    puts $file [format "  %-24s block %8.1f without derates %8.1f top %8.1f" {*}$entry]
}
set largest [expr {$worst eq "" ? "none" : [format "%.1f ps (%s)" {*}$worst]}]
puts $file "largest deviation from the band before the tolerance: $largest"
if {[llength $untimed]} {
    puts $file "ports without timing in the block: [llength $untimed] [lrange $untimed 0 9]"
    puts $file "ports of those that the model times: [llength $timed_at_top] [lrange $timed_at_top 0 9]"
}
close $file

set verdict [expr {[llength $missing] || [llength $outside] || [llength $untimed] ? "FAIL" : "PASS"}]
puts "integrator check, mode $mode, corner $corner, $judged: $verdict, [llength $rows] ports compared,\
    [llength $missing] unconstrained, [llength $outside] outside the band by more than $tolerance ps,\
    largest deviation $largest, see $report_file"
if {[llength $untimed]} {
    puts "integrator check, mode $mode, corner $corner: [llength $untimed] ports have a budget but no timing in the block,\
        so the model can't be checked at them ([llength $timed_at_top] of them timed by the model), see port_clock_$stem.rpt"
}
if {$verdict eq "FAIL"} {
    exit 1
}
