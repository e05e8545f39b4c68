# Slack on the flow's and on sign-off's parasitics

set ::clock_tree_built 1
set read_constraints 0
source flow/scripts/load.tcl

# Read one source of parasitics at each corner
# GAP_PARASITICS is one SPEF for every corner or corner=file pairs. The
# SDC follows the SPEF, so that the port budgets count from the register
# nearest the mean arrival on these wires.
foreach pair [setting GAP_PARASITICS] {
    if {[string match *=* $pair]} {
        lassign [split $pair =] corner file
        read_spef -corner $corner $file
    } else {
        foreach corner $corners {
            read_spef -corner $corner $pair
        }
    }
}
foreach sdc [setting GAP_SDC $::env(SDC_FILE)] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the worst endpoints of each check
set channel [open $::env(GAP_REPORT) w]
puts $channel "parasitics [setting GAP_PARASITICS], constraints [setting GAP_SDC $::env(SDC_FILE)]"
foreach {check delay corner} {setup max slow setup max fast hold min slow hold min fast} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    puts $channel [format "\n%s at %s: worst %.1f ps" $check $corner [get_property [lindex $paths 0] slack]]
    foreach path $paths {
        puts $channel [format "  %8.1f  %s  ->  %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
puts "wrote $::env(GAP_REPORT)"
