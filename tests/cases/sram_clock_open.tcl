# A copy of the block with one SRAM clock pin taken off its net, for make measure-fails

read_db $::env(MEASURE_DB)
set opened ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            set opened "[$inst getName]/$pin"
            break
        }
    }
    if {$opened ne ""} {
        break
    }
}
if {$opened eq ""} {
    error "no SRAM clock pin on a net"
}
write_db $::env(OPEN_DB)
puts "opened $opened"
