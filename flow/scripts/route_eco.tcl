# Route ECO on the router's last markers

# Time the built tree
set ::clock_tree_built 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Collect the nets of the route's markers
# A marker names its nets as net:NAME on its srcs line. Supply nets and
# blockages are left as they are.
set marked {}
set markers 0
set channel [open $reports/9_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    # Split on blanks, since the names keep their escaped brackets
    foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $marked} {
            lappend marked $name
        }
    }
}
close $channel
puts "route ECO: $markers markers on [llength $marked] nets"

# Remove the signal wires of those nets
# The nets keep their global-route guides, which the router follows again.
set removed 0
foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        puts "route ECO: $name left as it is"
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
        puts "route ECO: rerouting $name"
    }
}
if {$markers > 0 && $removed == 0} {
    error "route ECO: $markers markers but no signal net to reroute"
}

# Route the removed nets and repair the rest
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -or_seed 2 -verbose 1

# Write the database before extraction
write_db $::env(STAGE_OUTPUT)

# Report the routed design
check_antennas -report_file $reports/${stage}_antennas.rpt
set_propagated_clock [all_clocks]
source flow/scripts/extract.tcl
source flow/scripts/report.tcl
