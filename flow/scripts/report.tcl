# Timing report at the slow corner

set stage [setting REPORT_STAGE [file rootname [file tail $::env(STAGE_OUTPUT)]]]
set report $::env(BUILD)/reports/${stage}_timing.txt
set block [ord::get_db_block]

# Count the scan flops, clock gates and SLVT cells
set scan_flops 0
set clock_gates 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[string match ICG* [$master getName]]} {
        incr clock_gates
    }
}

# Write the summary
set channel [open $report w]
if {![info exists parasitics]} {
    set parasitics placement
}
set clocks [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
puts $channel "stage $stage, slow corner (SS, 0.63 V, 100 C) with 5% derates, $parasitics parasitics, $clocks clocks"
puts $channel "scan flops $scan_flops, clock gates $clock_gates"
puts $channel [format "cells %d without taps, SLVT %d (%.1f%%)" $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold WNS %.1f ps at both corners, %s clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]] $clocks]
close $channel

# List the worst endpoints with their start points
# Names keep the RTL hierarchy, so each line points at a module.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
set channel [open $report a]
puts $channel "\nworst setup paths (slack ps, start point, end point)"
foreach path [lrange $paths 0 59] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $channel [format "%8.1f  %s  ->  %s" [get_property $path slack] $start $end]
}

# Count the failing endpoints by the modules at both ends
set pairs {}
foreach path $paths {
    if {[get_property $path slack] >= 0} {
        break
    }
    set from [join [lrange [split [get_full_name [get_property $path startpoint]] /] 0 end-2] /]
    set to [join [lrange [split [get_full_name [get_property $path endpoint]] /] 0 end-2] /]
    dict incr pairs "[expr {$from eq "" ? "(top)" : $from}]  ->  [expr {$to eq "" ? "(top)" : $to}]"
}
puts $channel "\nfailing endpoints among the worst 400, by start and end module"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts $channel [format "%6d  %s" $count $pair]
}
close $channel

# List the worst hold endpoints at the fast corner
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set channel [open $report a]
puts $channel "\nworst hold paths at the fast corner (slack ps, start point, end point)"
foreach path $paths {
    puts $channel [format "%8.1f  %s  ->  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

# Append the worst full paths and the electrical checks
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -5 $report]
