# Global routing

source flow/scripts/load.tcl

set block [ord::get_db_block]
set congestion $::env(BUILD)/reports/7_global_route_congestion.rpt

# Set the routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Find access points on every pin
pin_access

# Route globally
# Congestion is allowed so that the run ends with its overflow report.
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Count the macro nets that the router reached
# The detailed router's pin access above prints its own count of macro
# pins without an access point (macroNoAp). Here every net on a macro pin
# must have a global route.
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
source flow/scripts/report.tcl
set channel [open $::env(BUILD)/reports/7_global_route_timing.txt a]
puts $channel "\nmacro pins on a routed net: $routed, on an unrouted net: [llength $unrouted]"
foreach pin $unrouted {
    puts $channel "  unrouted: $pin"
}
close $channel
write_db $::env(STAGE_OUTPUT)
