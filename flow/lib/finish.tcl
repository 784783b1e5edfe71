# Fill and the final views

source $::env(FLOW_LIB)/common.tcl

open_stage 5_4_swap

filler_placement $kit_fill_cells
global_connect

# A signal wire's end that faces an M3 pad of the supply via stacks closer than 25 nm breaks
# M3.S.2 of the design rule manual, since the pads are 38 nm across (flow/lib/pdn.tcl) and the
# router keeps 18 nm. flow/lib/pad_gaps.py finds such pads on the routed block, and each is cut
# back on that side to leave 25 nm, no further than 37 nm across.
write_db $out/6_final.pads.odb
exec openroad -python -no_init -no_splash -exit $::env(FLOW_LIB)/pad_gaps.py $out/6_final.pads.odb M3 \
    $out/6_final.pad_trims.txt > $out/6_final.pad_gaps.log 2>@1
puts [exec tail -n 1 $out/6_final.pad_gaps.log]
set pad_file [open $out/6_final.pad_trims.txt]
set pad_lines [split [string trim [read $pad_file]] "\n"]
close $pad_file
set pad_layer [[ord::get_db_tech] findLayer M3]
set trimmed 0
foreach line $pad_lines {
    if {$line eq "" || [lindex $line 0] eq "cannot"} {
        continue
    }
    lassign $line net_name x0 y0 x1 y1 low high
    set found 0
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $pad_layer && [$box xMin] == $x0 && [$box yMin] == $y0
                    && [$box xMax] == $x1 && [$box yMax] == $y1} {
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $pad_layer $x0 $low $x1 $high $type
                set found 1
                break
            }
        }
        if {$found} {
            break
        }
    }
    if {!$found} {
        error "6_final: no M3 pad of $net_name at $x0 $y0 $x1 $y1"
    }
    incr trimmed
}
puts "6_final: $trimmed M3 pads cut back, [llength [lsearch -all $pad_lines cannot*]] left as they were"
file delete $out/6_final.pads.odb
check_placement -verbose
require_supplies 6_final
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_final
write_def $out/6_final.def
write_verilog $out/6_final.v
