# Power of every instance in one simulated window, for the breakdown by group
# (scripts/power_breakdown.py). It loads the database, parasitics and activity as
# scripts/power_report.tcl does, then writes:
#   RUN.CORNER.instances.json   internal, switching and leakage power of every instance
#   RUN.CORNER.clockpins.json   the registers again, with every data pin's activity set to
#                               zero, which leaves the power of their clock pins alone
#   RUN.CORNER.netlist.txt      each instance's master, driven nets and read nets, the nets
#                               of the clock network, and the SRAM clock pins' nets and
#                               capacitance

source $::env(FLOW_LIB)/common.tcl

set stage $::env(POWER_STAGE)
set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)
set dir $::env(POWER_DIR)
set activity $dir/$run.vcd

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(POWER_DB)
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
read_strict_sdc $constraint_files(func)

set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    set_wire_parasitics
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
if {![file exists $activity]} {
    error "no activity file $activity"
}
read_vcd -scope power_top/tb/dut $activity

set block [ord::get_db_block]
set cells [get_cells *]
if {![llength $cells]} {
    error "no cells in $::env(POWER_DB)"
}
report_power -instances $cells -digits 9 -format json > $dir/$run.$corner.instances.json

# Nets of the clock network: the clock pins' nets, traced back through buffers, inverters and
# clock gates to the clock ports
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set netlist [open $dir/$run.$corner.netlist.txt w]
puts $netlist "# instance master driven-nets read-nets"
foreach inst [$block getInsts] {
    set out {}
    set in {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend out [$net getName]
        } elseif {[$iterm isInputSignal]} {
            lappend in "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $netlist "inst [$inst getName] [[$inst getMaster] getName] out [join $out ,] in [join $in ,]"
}
foreach name [dict keys $clock_nets] {
    puts $netlist "clocknet $name"
}
# SRAM clock pins, with their capacitance in the SDC's unit (fF), for the estimate of
# their share of the tree's net switching
foreach master $macro_masters {
    foreach cell [get_cells -quiet * -filter "ref_name == $master"] {
        set pins 0
        foreach pin [get_pins -of_objects $cell] {
            set port [get_property $pin lib_pin_name]
            if {$port ni {clk rclk wclk}} {
                continue
            }
            set cap [get_property [get_lib_pins $master/$port] capacitance]
            puts $netlist "sramclk [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $cap"
            incr pins
        }
        if {!$pins} {
            error "[get_full_name $cell]: no clock pin"
        }
    }
}
close $netlist

# Registers again with their data pins held still: what remains is clock-pin power
set registers {}
set data_pins {}
foreach cell $cells {
    set ref [get_property $cell ref_name]
    if {![regexp {^(SDF|DFF|ASYNC)} $ref]} {
        continue
    }
    lappend registers $cell
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        lappend data_pins $pin
    }
}
if {![llength $registers]} {
    error "no registers found"
}
set_power_activity -pins $data_pins -activity 0 -duty 0
report_power -instances $registers -digits 9 -format json > $dir/$run.$corner.clockpins.json
puts "breakdown: [llength $cells] instances, [llength $registers] registers, [llength $data_pins] data pins held, [dict size $clock_nets] clock nets"
