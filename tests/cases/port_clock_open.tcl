# A copy of the block with the clock pin of the register behind phy_tx_valid taken off its net,
# for make port-clock-fails

read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set bterm [$block findBTerm phy_tx_valid]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "phy_tx_valid is on no net"
}

# Back from the port through the output buffers to the register
set net [$bterm getNet]
set register ""
for {set step 0} {$step < 8 && $register eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "net [$net getName] has no driver"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
        break
    }
    set net ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    if {$net eq ""} {
        error "[$driver getName] has no input on a net"
    }
}
if {$register eq ""} {
    error "no register found behind phy_tx_valid"
}

[$register findITerm CLK] disconnect
write_db $::env(OPEN_DB)
puts "opened [$register getName]/CLK"
