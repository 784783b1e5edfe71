# Clock arrival at the port registers and slack at each port, final block, one corner and mode

source $::env(FLOW_LIB)/common.tcl

set corner $::env(CORNER)
set database $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set handoff $::env(HANDOFF_DIR)

# The functional files keep their names without the mode. Shift holds scan_en at 1, as
# sign-off and the hand-off constraints do, rather than timing it as the flow does.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch -- $mode {
    func {set stem $corner}
    shift {
        set stem shift_$corner
        set ::scan_enable_free 0
    }
    default {error "MODE is $mode, not func or shift"}
}
set table_file $handoff/port_clock_$stem.csv
set slack_file $handoff/port_slack_$stem.csv
set report_file $handoff/port_clock_$stem.rpt
file delete $table_file $slack_file $report_file

foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
# Parasitics go first, as sign-off and the hand-off constraints take them, so that
# at_mean_arrival picks the port budgets' reference register from the extracted tree: read
# before them, it picked another (release 1.1: 13.3 ps before the mean at SS). They are read
# again after the SDC, whose loads are timed wrongly until then.
proc read_parasitics {} {
    if {$::parasitics eq "extracted"} {
        read_spef $::env(SPEF)
    } elseif {$::parasitics eq "estimate"} {
        set_wire_parasitics
        estimate_parasitics -placement
    } else {
        error "MEASURE_PARASITICS is $::parasitics, not extracted or estimate"
    }
}
read_parasitics
read_strict_sdc $constraint_files($mode)
read_parasitics
if {$parasitics eq "extracted"} {
    set source "extracted from the layout ([file tail $::env(SPEF)])"
} else {
    set source "placement estimate, not the routed layout"
}

proc bounded {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Midway between the early and the late arrival of the rising edge, as the port budgets'
# reference is taken
proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![bounded $early] || ![bounded $late]} {
        error "clock pin [get_full_name $pin] has no arrival ($early, $late)"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        error "port register clock pin [get_full_name $pin] is reached by [expr {[llength $clocks] ? $clocks : "no clock"}]"
    }
    return [lindex $clocks 0]
}

# Arrival at the inputs that each clock port drives. This is the delay of the driving cell
# that the constraints put in front of the port, with the few microns of wire to the first
# buffer, and it is taken off, so that arrivals count from the block's own clock pin.
set block [ord::get_db_block]
foreach clock {clk reg_clk} {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        error "clock $clock has [llength $sources] source pins"
    }
    set port_name [get_full_name [lindex $sources 0]]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port_name is on no net"
    }
    set times {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend times [midway [get_pins [$iterm getName]]]
    }
    if {![llength $times]} {
        error "clock port $port_name drives nothing"
    }
    dict set clock_ports $clock $port_name
    dict set pin_arrival $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Port registers: every register that captures a path from an input port, or launches a path
# to an output port, under a port budget. Path delays (the resets' crossing bound) are no
# budget, and ends at a clock gate count apart, because a gate is no sink of the tree. A few
# paths per end are kept, so that every port that shares an end with others is seen.
set register_pins {}
set gate_pins {}
set budget_ports {}
set delayed_ports {}
set many 1000000
set register_of {}
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_of [get_full_name $pin] 1
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay min_max -group_path_count $many \
              -endpoint_path_count 20 -unique_paths_to_endpoint]
foreach end $ends {
    set start [get_full_name [lindex [[$end path] pins] end]]
    if {[$end is_path_delay]} {
        dict set delayed_ports $start 1
        continue
    }
    set capture [$end target_clk_path]
    if {$capture in {NULL {}}} {
        error "path from $start to [get_full_name [$end pin]] has no capturing clock"
    }
    set pin [$capture pin]
    set name [get_full_name $pin]
    if {![$end is_check] && ![$end is_gated_clock]} {
        error "can't classify the path from $start to [get_full_name [$end pin]]"
    }
    if {[dict exists $register_of $name]} {
        dict set register_pins $name $pin
    } else {
        dict set gate_pins $name $pin
    }
    dict set budget_ports $start 1
}
set ends [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count $many \
              -endpoint_path_count 20 -unique_paths_to_endpoint]
foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![$end is_output_delay]} {
        error "path to $name is no output delay check"
    }
    set start [[[$end path] start_path] pin]
    set instance [get_full_name [$start instance]]
    if {![dict exists $clock_pin_of $instance]} {
        error "path to $name starts at [get_full_name $start], which is on no register"
    }
    set pin [dict get $clock_pin_of $instance]
    dict set register_pins [get_full_name $pin] $pin
    dict set budget_ports $name 1
}

# A port outside both sets must be held constant by the mode, or it is an open path. In
# shift it is kept as a port without timing instead. With scan_en held at 1, OpenSTA disables
# the ICG arc that carries the rising edge from CLK to GCLK (report_disabled_edges: constant
# SE=1), so the gated registers capture and launch nothing. The integrator check fails on them.
set asynchronous {}
set constant {}
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $budget_ports $name]} {
        continue
    }
    if {[dict exists $delayed_ports $name]} {
        lappend asynchronous $name
    } elseif {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        lappend constant $name
    } elseif {$mode eq "shift"} {
        lappend untimed $name
    } else {
        error "port $name reaches no clocked register, and no mode setting holds it"
    }
}
set budget_ports [dict keys $budget_ports]
if {![dict size $register_pins]} {
    error "no port register found"
}

# Arrivals per clock, counted from the block's own clock pin
set falling [lmap pin [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]] {get_full_name $pin}]
set arrivals {}
foreach {name pin} $register_pins {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
        error "port register $name is an SRAM, which this measure does not count"
    }
    if {$name in $falling} {
        error "port register $name takes the falling edge, which this measure does not count"
    }
    set clock [clock_of $pin]
    dict lappend arrivals $clock [list [expr {[midway $pin] - [dict get $pin_arrival $clock]}] $name]
}

set rows {}
foreach clock {clk reg_clk} {
    if {![dict exists $arrivals $clock]} {
        error "no port register is clocked by $clock"
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    set times [lmap entry $sorted {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set summary $clock [dict create mean $mean count [llength $times] \
        first [lindex $sorted 0] last [lindex $sorted end]]
    lappend rows [format "%s,%s,%.1f,%.1f,%.1f,%d" $clock $corner $mean \
        [lindex $times 0] [lindex $times end] [llength $times]]
}

# Reference of the port budgets: the register that the constraints name, as their resolved
# form gives it. at_mean_arrival chose it nearest the mean when the constraints were read; asked
# again now that the SPEF is read, it can name another register.
set resolved $handoff/port_clock_$stem.resolved.sdc
write_sdc -no_timestamp $resolved
set file [open $resolved]
set resolved_lines [split [read $file] \n]
close $file
file delete $resolved
set reference_pins {}
foreach line $resolved_lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} \
             $line -> kind clock pin]} {
        if {![dict exists $reference_pins $clock] || $pin ni [dict get $reference_pins $clock]} {
            dict lappend reference_pins $clock $pin
        }
    }
}
foreach clock {clk reg_clk} {
    if {![dict exists $reference_pins $clock] || [llength [dict get $reference_pins $clock]] != 1} {
        error "the port delays of $clock count from [expr {[dict exists $reference_pins $clock] ? [dict get $reference_pins $clock] : "no register"}], not from one reference register"
    }
    set reference [get_pins [lindex [dict get $reference_pins $clock] 0]]
    dict set summary $clock reference [get_full_name $reference]
    dict set summary $clock reference_arrival [expr {[midway $reference] - [dict get $pin_arrival $clock]}]
    dict set summary $clock all_mean [expr {[mean_clock_arrival $clock] - [dict get $pin_arrival $clock]}]
}

# The block's own slack at each budgeted port, and the slew at each input, which the timing
# model takes in place of the constraints' driving cell
proc input_slews {port} {
    if {[get_property $port direction] ne "input"} {
        return {- -}
    }
    set pin [sta::get_port_pin $port]
    set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    foreach slew $slews {
        if {![bounded $slew]} {
            error "input [get_full_name $port] has no slew ($slews)"
        }
    }
    return $slews
}

set figures {}
foreach name $budget_ports {
    set port [get_ports $name]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![bounded $setup] || ![bounded $hold]} {
        error "port $name has a budget but no slack ($setup, $hold)"
    }
    set direction [get_property $port direction]
    dict set figures $name [list $direction $setup $hold [input_slews $port]]
}

# The same without OCV derates, which the timing model can't carry
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sram_cells [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]
set_timing_derate -cell_delay -early 1.0 $sram_cells
set_timing_derate -cell_delay -late 1.0 $sram_cells

set slack_rows {}
set worst {}
foreach name [lsort -dictionary $budget_ports] {
    lassign [dict get $figures $name] direction setup hold slews
    set port [get_ports $name]
    set setup_nominal [get_property $port slack_max]
    set hold_nominal [get_property $port slack_min]
    if {![bounded $setup_nominal] || ![bounded $hold_nominal]} {
        error "port $name has no slack without derates ($setup_nominal, $hold_nominal)"
    }
    lappend slack_rows [join [list $name $direction [format %.2f $setup] [format %.2f $hold] \
        [format %.2f $setup_nominal] [format %.2f $hold_nominal] \
        {*}[lmap slew $slews {if {$slew eq "-"} {set slew} else {format %.2f $slew}}]] ,]
    set group [regsub {\[\d+\]$} $name {}]
    foreach kind {setup hold} {
        set value [set $kind]
        if {![dict exists $worst $group $kind] || $value < [lindex [dict get $worst $group $kind] 0]} {
            dict set worst $group $kind [list $value $name]
        }
    }
}

# Ports without timing keep their row, with no slack, so that the check can't pass over them
set untimed_groups {}
foreach name [lsort -dictionary $untimed] {
    set port [get_ports $name]
    lappend slack_rows [join [list $name [get_property $port direction] none none none none \
        {*}[lmap slew [input_slews $port] {if {$slew eq "-"} {set slew} else {format %.2f $slew}}]] ,]
    dict incr untimed_groups [regsub {\[\d+\]$} $name {}]
}

set file [open $table_file w]
puts $file "clock,corner,mean_ps,min_ps,max_ps,registers"
puts $file [join $rows \n]
close $file

set file [open $slack_file w]
puts $file "port,direction,setup_ps,hold_ps,setup_nominal_ps,hold_nominal_ps,slew_rise_ps,slew_fall_ps"
puts $file [join $slack_rows \n]
close $file

set file [open $report_file w]
puts $file "Clock arrival at the port registers, corner [string toupper $corner], mode $mode"
puts $file ""
puts $file "database    $database"
puts $file "parasitics  $source"
puts $file "ports       [llength $budget_ports] with a budget, asynchronous [join $asynchronous { }], constant [join $constant { }]"
if {$mode ne "func"} {
    set unclocked 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        incr unclocked [expr {![bounded [get_property $pin arrival_max_rise]]}]
    }
    puts $file "untimed     [llength $untimed] ports reach no register that a rising clock edge reaches in this mode:"
    puts $file "            [join [lmap {group count} $untimed_groups {string cat $group " " $count}] {, }]"
    puts $file "unclocked   $unclocked register clock pins get no rising edge in this mode"
    set gate_outputs [get_pins -quiet */GCLK]
    set falling_only 0
    foreach pin $gate_outputs {
        if {![bounded [get_property $pin arrival_max_rise]] && [bounded [get_property $pin arrival_max_fall]]} {
            incr falling_only
        }
    }
    puts $file "            $falling_only of [llength $gate_outputs] clock gate outputs (GCLK) pass only the falling edge"
}
set gate_masters {}
foreach {name pin} $gate_pins {
    dict incr gate_masters [get_property [$pin instance] ref_name]
}
puts $file "registers   [dict size $register_pins] on port paths"
puts $file "gates       [dict size $gate_pins] other cells that port paths end at, not counted: [join [dict keys $gate_masters] { }]"
puts $file "arrival     midway between early and late arrival of the rising edge, with the OCV derates,"
puts $file "            counted from the clock pin of the block (the pin's own arrival, which is the"
puts $file "            constraints' input driver, taken off)"
puts $file ""
puts $file [format "%-8s %9s %9s %9s %6s  %9s %9s" clock mean min max count all_mean reference]
foreach clock {clk reg_clk} {
    set found [dict get $summary $clock]
    puts $file [format "%-8s %9.1f %9.1f %9.1f %6d  %9.1f %9.1f" $clock [dict get $found mean] \
        [lindex [dict get $found first] 0] [lindex [dict get $found last] 0] [dict get $found count] \
        [dict get $found all_mean] [dict get $found reference_arrival]]
}
puts $file ""
puts $file "all_mean is the mean over every register of the clock and reference the arrival at the register"
puts $file "from which the constraints count the port budgets, chosen nearest the mean as they were read."
foreach clock {clk reg_clk} {
    set found [dict get $summary $clock]
    puts $file "  $clock: reference [dict get $found reference], clock pin [dict get $clock_ports $clock]\
        at [format %.1f [dict get $pin_arrival $clock]] ps"
    puts $file "  $clock: earliest [lindex [dict get $found first] 1], latest [lindex [dict get $found last] 1]"
}
puts $file ""
puts $file "worst slack per port group, ps"
puts $file [format "%-20s %9s %9s  %s" group setup hold "worst ports"]
dict for {group kinds} $worst {
    puts $file [format "%-20s %9.1f %9.1f  %s %s" $group [lindex [dict get $kinds setup] 0] \
        [lindex [dict get $kinds hold] 0] [lindex [dict get $kinds setup] 1] [lindex [dict get $kinds hold] 1]]
}
close $file

puts "port clock, corner $corner, mode $mode: [join $rows {; }], [llength $untimed] ports without timing, see $report_file"
