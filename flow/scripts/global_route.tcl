# Global routing and repair

# Time the built tree
set ::clock_tree_built 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTING_ADJUSTMENT) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}

# Find access points on every pin
pin_access

# Route globally
# Congestion is allowed so that the run ends with its overflow report.
global_route -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion -verbose

# Repair slew, load and fanout on routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion_design.rpt

# Repair setup and hold on routed parasitics
# The kit's hold buffers (HB) are freed as in the clock tree stage.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
estimate_parasitics -global_routing
# Hold repair may not spend setup slack here: at the ports the two budgets
# meet, and delay cells that fix hold at FF cost three times that at SS.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion_timing.rpt
check_placement -verbose
global_connect

# Count the macro nets that the router reached
set routed 0
set unrouted {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[llength [$net getGuides]] > 0} {
            incr routed
        } else {
            lappend unrouted [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts "macro pins on a routed net: $routed, on an unrouted net: [llength $unrouted]"

# Report timing with global-route parasitics
estimate_parasitics -global_routing
set parasitics global-route
source flow/scripts/report.tcl
set channel [open $reports/${stage}_timing.txt a]
puts $channel "\nmacro pins on a routed net: $routed, on an unrouted net: [llength $unrouted]"
foreach pin $unrouted {
    puts $channel "  unrouted: $pin"
}
close $channel
write_db $::env(STAGE_OUTPUT)
