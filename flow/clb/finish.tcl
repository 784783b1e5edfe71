# Hold by threshold voltage on the routed block. The ECO round can leave a few endpoints just
# under its margin after the reroute. The cell that drives such an endpoint is swapped for its
# LVT flavour, which is slower, has the same footprint and needs no new wire.
set ::clock_tree_built 1
read_constraints {func shift}
read_spef $out/5_3_eco.spef

# Endpoints within 3 ps, as the flow's extraction reads hold up to 0.1 ps kinder than sign-off's
set block [ord::get_db_block]
set swapped {}
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set iterm [$block findITerm $endpoint]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set driver [$other getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> stem flavour]} {
            continue
        }
        if {[$driver getName] in $swapped || [string match clk* [$driver getName]]} {
            continue
        }
        set slower [[ord::get_db] findMaster ${stem}L]
        if {$slower eq "NULL"} {
            continue
        }
        puts [format "finish: %s %s to %s for %s at %.1f ps" [$driver getName] $master [$slower getName] \
                  $endpoint [get_property $path slack]]
        $driver swapMaster $slower
        lappend swapped [$driver getName]
    }
}
puts "finish: [llength $swapped] cells swapped to LVT for hold"
report_worst_slack -min
report_worst_slack -max
