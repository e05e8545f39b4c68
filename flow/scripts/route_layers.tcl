# Slow nets on upper layers

# Read the constraints after the parasitics, as in the route ECO
set ::clock_tree_built 1
set read_constraints 0
source flow/scripts/load.tcl
source flow/scripts/hold.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set started [clock seconds]

# Read the last ECO pass's parasitics
set input_spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $input_spef]} {
    error "route layers: $input_spef is missing, run the route ECO again"
}
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Find the slow nets
# A result collector net that serves both sides of a weight SRAM runs
# around the SRAM's end on M2 and M3, since the SRAM blocks M1 to M4. In
# R17 such nets kept 250 to 434 ps of slew through every repair, however
# strong their driver, because the wire's resistance dominates.
# A register clock pin counts at 50 ps, as in the route ECO's leaf split.
set slew_limit 225.0
set clock_slew_limit 50.0
set slow {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set is_clock [get_property $pin is_clock]
    if {$slew <= ($is_clock ? $clock_slew_limit : $slew_limit)} {
        continue
    }
    if {$is_clock && ![string match {*/CLK} [get_full_name $pin]]} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net isSpecial] || [$net getSigType] ne ($is_clock ? "CLOCK" : "SIGNAL")} {
        continue
    }
    set name [$net getName]
    if {![dict exists $slow $name] || [dict get $slow $name] < $slew} {
        dict set slow $name $slew
    }
}
dict for {name slew} $slow {
    puts [format "route layers: %s at %.0f ps of slew" $name $slew]
}
puts "route layers: [dict size $slow] nets over [format %.0f $slew_limit] ps"

# Take the last pass's markers along
# Their nets are routed again on the usual layers.
set input_report $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt
if {![file exists $input_report]} {
    error "route layers: $input_report is missing, run the route ECO again"
}
lassign [read_markers $input_report] markers marked
set further {}
foreach name $marked {
    if {![dict exists $slow $name]} {
        lappend further $name
    }
}
set marked $further
puts "route layers: $markers markers before, on [llength $marked] further nets"

file delete $reports/${stage}_drc.rpt
set unrouted {}
if {[dict size $slow] + [llength $marked] > 0} {
    set nets [lmap name [dict keys $slow] {$block findNet $name}]
    set marked_nets [lmap name $marked {$block findNet $name}]
    set types [lmap net $nets {$net getSigType}]

    # Route them globally on M5 to M7
    # Incremental global routing takes only the nets that the resizer
    # changed, so the slow signal nets are typed as clock nets for it, and
    # clock nets here take M5 to M7. They are routed alone, with every other
    # net put aside.
    # Over an SRAM they then cross on M5 and M6.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
    foreach adjustment $::env(ROUTING_ADJUSTMENT) {
        lassign [split $adjustment :] layer value
        set_global_routing_layer_adjustment $layer $value
    }
    foreach net $nets {
        $net setSigType CLOCK
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net $marked_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held [detach_nets [$block getNets]]

    # Pass the nets as objects, since set_nets_to_route looks names up in
    # the timer, where escaped brackets match nothing.
    foreach net [concat $nets $marked_nets] {
        grt::add_net_to_route $net
    }
    global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
    foreach net $nets type $types {
        $net setSigType $type
        if {[llength [$net getGuides]] == 0} {
            error "route layers: [$net getName] has no route guides"
        }
    }

    # Route them with every other net held
    hold_nets $held
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    set routing [clock seconds]
    set end_iteration [setting ROUTE_END_ITERATION]
    set end_arguments [expr {$end_iteration eq "" ? {} : [list -droute_end_iter $end_iteration]}]
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$end_arguments
    puts "route layers: detailed route took [expr {[clock seconds] - $routing}] s"
    release_nets $held

    foreach net [concat $nets $marked_nets] {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
} else {
    close [open $reports/${stage}_drc.rpt w]
}

# Count what is left
if {![file exists $reports/${stage}_drc.rpt]} {
    error "route layers: the router wrote no marker report"
}
lassign [read_markers $reports/${stage}_drc.rpt] markers_left marked_nets
puts "route layers: [expr {[dict size $slow] + [llength $marked]}] nets rerouted, $markers_left markers left on [llength $marked_nets] nets, [llength $unrouted] nets unrouted"

# Write the database before extraction
# Extraction drops the router's minimum-area patches from the database.
write_db $::env(STAGE_OUTPUT)

# Report the routed design
check_antennas -report_file $reports/${stage}_antennas.rpt
source flow/scripts/extract.tcl
foreach corner $corners {
    read_spef -corner $corner $spef
}
source flow/scripts/report.tcl
puts "route layers: [expr {[clock seconds] - $started}] s"

# Fail on unrouted nets
# The database is renamed, so that no later stage takes it up.
if {[llength $unrouted] > 0} {
    file rename -force $::env(STAGE_OUTPUT) [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "route layers: [llength $unrouted] nets unrouted: $unrouted"
}
