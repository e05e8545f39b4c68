# Vector unit clock tree

source flow/scripts/cts.tcl

# Find the mean insertion of a clock at the top's own registers
proc mean_insertion {clock corner} {
    set latencies [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}]
    if {![dict exists $latencies $clock]} {
        error "$clock reaches no register"
    }
    set total 0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
    }
    return [expr {$total / $count * 1e12}]
}

# Delay lite_clk to the core tree's insertion
# The crossing registers of both clocks are the top's own, and the SDC
# times the crossings from the clocks' common source. Buffers at the root
# of lite_clk bring its mean insertion up to core_clk's.
set core_insertion [mean_insertion core_clk slow]
for {set added 0} {$added < 60} {incr added} {
    set gap [expr {$core_insertion - [mean_insertion lite_clk slow]}]
    if {$gap < 12} {
        break
    }
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets lite_clk] \
        -buffer_name lite_delay_$added -net_name lite_clk_delayed_$added
    estimate_parasitics -placement
}
puts [format "lite_clk: %d root buffers, insertion %.1f ps against %.1f ps for core_clk" \
    $added [mean_insertion lite_clk slow] $core_insertion]

# Repair the crossings again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
source flow/scripts/report.tcl
write_db $::env(STAGE_OUTPUT)
