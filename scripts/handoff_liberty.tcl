# Timing model of the final block at one corner and mode, and the constraints that go with it

source $::env(FLOW_LIB)/common.tcl

set corner $::env(CORNER)
set database $::env(MEASURE_DB)
set parasitics $::env(MEASURE_PARASITICS)
set handoff $::env(HANDOFF_DIR)

# The functional model keeps its names without the mode. Shift holds scan_en at 1, as
# sign-off and the hand-off constraints do.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch -- $mode {
    func {
        set library clb_$corner
        set slew_file $handoff/port_slack_$corner.csv
        set title Functional
    }
    shift {
        set library clb_shift_$corner
        set slew_file $handoff/port_slack_shift_$corner.csv
        set title Shift
        set ::scan_enable_free 0
    }
    default {error "MODE is $mode, not func or shift"}
}
set liberty $handoff/$library.lib
set model_sdc $handoff/clb_${mode}_$corner.sdc
file delete $liberty $liberty.partial $model_sdc

# One corner a session. With both loaded, the fast model gets the slow clock-to-output.
foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1

# Parasitics go first, as sign-off and the hand-off constraints take them, so that
# at_mean_arrival picks the port budgets' reference register from the extracted tree. They
# are read again once the constraints are in, whose loads are timed wrongly until then.
proc read_parasitics {} {
    if {$::parasitics eq "extracted"} {
        read_spef $::env(SPEF)
    } else {
        set_wire_parasitics
        estimate_parasitics -placement
    }
}
read_parasitics

# write_timing_model counts an input's driving cell into its arcs, and the clock pin's into
# every arc, and the chip's own drivers come on top of those. set_driving_cell is kept back
# while the SDC is read, and the data inputs' drivers go into the model's constraints instead.
set drivers {}
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
    lappend ::drivers $args
}
set status [catch {read_strict_sdc $constraint_files($mode)} message]
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$status} {
    error $message
}

# Each input takes the slew that the constraints' driving cell gives it in the block's own
# timing, because the model's checks do not depend on the slew at the pin.
set file [open $slew_file]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "port,direction,setup_ps,hold_ps,setup_nominal_ps,hold_nominal_ps,slew_rise_ps,slew_fall_ps"} {
    error "$slew_file: unexpected header '[lindex $lines 0]'"
}
set slewed 0
foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name direction setup hold setup_nominal hold_nominal rise fall
    if {$direction ne "input"} {
        continue
    }
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "$slew_file: can't read the slews of '$line'"
    }
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    incr slewed
}
if {!$slewed} {
    error "$slew_file gives no input slew"
}

read_parasitics

# The model is renamed only once its constraints are written, so that make never takes a model
# without them for finished.
write_timing_model -library_name $library -cell_name clb $liberty.partial

# model constraints
set resolved $handoff/clb_${mode}_$corner.resolved.sdc
write_sdc -no_timestamp $resolved
set file [open $resolved]
set lines [split [read $file] \n]
close $file
file delete $resolved

# The model has no pin inside the block, so each port delay counts from the clock pin instead of
# the reference register, with that register's early or late arrival at this corner added, as
# OpenSTA takes it for -min and -max delays. The register is the one that the constraints
# name, read from their resolved form: at_mean_arrival, asked again after the SPEF is read a
# second time, can name another register than the one it gave while the constraints were read
# (release 1.0: a register 1.5 ps earlier at FF, which made the model's hold at the PHY outputs
# that much better than the block's).
set reference_pins {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} \
             $line -> kind clock pin]} {
        if {![dict exists $reference_pins $clock] || $pin ni [dict get $reference_pins $clock]} {
            dict lappend reference_pins $clock $pin
        }
    }
}
set references {}
foreach clock {clk reg_clk} {
    if {![dict exists $reference_pins $clock] || [llength [dict get $reference_pins $clock]] != 1} {
        error "$resolved: the port delays of $clock count from [expr {[dict exists $reference_pins $clock] ? [dict get $reference_pins $clock] : "no register"}], not from one reference register"
    }
    set pin [get_pins [lindex [dict get $reference_pins $clock] 0]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "reference register [get_full_name $pin] of $clock has no arrival ($time)"
        }
    }
    dict set references $clock [dict create pin [get_full_name $pin] min $early max $late]
}

set sram_cells [lmap master $macro_masters {string cat $master / $master}]
set shifted 0
set output {}
foreach line $lines {
    # The input slews belong to the making of the model, and the drivers below replace them
    if {[string match "current_design *" $line] || [string match "set_input_transition *" $line]} {
        continue
    }

    # The SRAMs' own derates act inside the model
    if {[regexp {\[get_lib_cells \{([^\}]*)\}\]} $line -> cells]} {
        foreach cell $cells {
            if {$cell ni $sram_cells} {
                error "$resolved: can't write for the model a line on the library cell $cell: $line"
            }
        }
        continue
    }

    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])$} \
             $line -> kind value clock side options ports]} {
        if {![dict exists $references $clock]} {
            error "$resolved: a port delay counts from $clock, which has no reference register"
        }
        set arrival [dict get $references $clock $side]
        set value [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" $kind $value $clock $side $options $ports]
        incr shifted
    }
    if {[regexp {get_pins|get_cells|get_nets|reference_pin} $line]} {
        error "$resolved: can't write for the model a line that names an object inside the block: $line"
    }
    lappend output $line
}
if {!$shifted} {
    error "$resolved: no port delay counts from a reference register"
}

# Data inputs keep the constraints' drivers. The clock pins take an ideal edge, as the model
# and the reference arrivals above were timed.
set clock_sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_sources [get_full_name $pin]
    }
}
set driven 0
foreach call $drivers {
    set ports [lindex $call end]
    set options [lrange $call 0 end-1]
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_sources} {
            continue
        }
        lappend output "set_driving_cell $options \[get_ports {$name}\]"
        incr driven
    }
}

# write_timing_model takes every clock-to-output table from the latest path to the output, at
# any corner (OpenSTA's model maker reads the late side only). The fast model is the hold view,
# so each of its clock-to-output tables is moved to the earliest path, by the difference between
# the early and the late arrival at the output's driver, timed as the model was: without
# derates (the port paths touch no SRAM, whose derates the model keeps) and without the port's
# load. Before this, reg_ack, which two registers launch, read 15 ps more hold at the top than
# in the block (run release-7), and ports launched by one register 6 to 12 ps more.
set early_shifts {}
if {$corner eq "ff"} {
    unset_timing_derate
    set_load 0 [all_outputs]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set shift {}
        foreach edge {rise fall} {
            set late [get_property $driver arrival_max_$edge]
            set early [get_property $driver arrival_min_$edge]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                set shift {}
                break
            }
            if {$early > $late + 0.001} {
                error "[$bterm getName]: early $edge arrival $early ps after the late one, $late ps"
            }
            dict set shift $edge [expr {$early - $late}]
        }
        if {[llength $shift]} {
            dict set early_shifts [$bterm getName] $shift
        }
    }
    if {![dict size $early_shifts]} {
        error "no output with a clocked arrival for the hold view"
    }

    set file [open $liberty.partial]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set clocked 0
    set moved {}
    set edited {}
    set table_edge ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clocked 0
            set table_edge ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clocked 0
            set table_edge ""
        } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
            if {![dict exists $early_shifts $pin]} {
                error "$liberty.partial: $pin has a clock-to-output arc but no early arrival in the block"
            }
            if {[dict exists $moved $pin]} {
                error "$liberty.partial: $pin has more than one clock-to-output arc"
            }
            dict set moved $pin 1
            set clocked 1
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
            set table_edge [expr {$clocked ? $edge : ""}]
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && $clocked && $table_edge ne ""} {
            set delta [dict get $early_shifts $pin $table_edge]
            set line "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] {,}]$tail"
            set table_edge ""
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table_edge ""
        }
        lappend edited $line
    }
    if {![dict size $moved]} {
        error "$liberty.partial: no clock-to-output arc found to move to the early path"
    }
    set file [open $liberty.partial w]
    puts -nonewline $file [join $edited \n]
    close $file
    set largest 0.0
    set largest_pin ""
    dict for {name shift} $early_shifts {
        if {[dict exists $moved $name]} {
            foreach edge {rise fall} {
                if {-[dict get $shift $edge] > $largest} {
                    set largest [expr {-[dict get $shift $edge]}]
                    set largest_pin $name
                }
            }
        }
    }
    puts [format "hold view: %d clock-to-output arcs moved to the early path, by up to %.1f ps (%s)" \
              [dict size $moved] $largest $largest_pin]
}

set file [open $model_sdc w]
puts $file "# $title constraints for $library.lib, written by scripts/handoff_liberty.tcl"
foreach clock {clk reg_clk} {
    set reference [dict get $references $clock]
    puts $file [format "# %s: port delays count from the clock pin plus %.1f ps early and %.1f ps late (%s)" \
        $clock [dict get $reference min] [dict get $reference max] [dict get $reference pin]]
}
puts $file [join $output \n]
close $file
file rename -force $liberty.partial $liberty
puts "timing model, corner $corner, mode $mode, $parasitics parasitics: $liberty"
puts "model constraints, corner $corner, mode $mode: $slewed input slews, $shifted port delays shifted, $driven input drivers, $model_sdc"
