# Gate-level netlist of one stage database, for the power simulations

read_db $::env(POWER_DB)

# Taps and fillers have no signal pins and no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical || [info exists signal_masters($name)]} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins} {
        set signal_masters($name) 1
    } else {
        lappend physical $name
    }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(POWER_DIR)/clb.v
