# Route ECO markers

# Read the constraints after the parasitics, as in the route ECO
set ::clock_tree_built 1
set read_constraints 0
source flow/scripts/load.tcl
source flow/scripts/hold.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set started [clock seconds]

# Read the route ECO's markers
set input_report $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt
if {![file exists $input_report]} {
    error "route markers: $input_report is missing, run the route ECO stage again"
}
lassign [read_markers $input_report] markers marked

# Add the wires over other cells' shapes
set cell_report $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_cell_shorts.rpt
if {![file exists $cell_report]} {
    error "route markers: $cell_report is missing, the cell short check did not run"
}
lassign [read_markers $cell_report] cell_markers cell_marked
incr markers $cell_markers
foreach name $cell_marked {
    if {$name ni $marked} {
        lappend marked $name
    }
}
puts "route markers: $cell_markers wires over other cells' shapes"
puts "route markers: $markers markers before, on [llength $marked] signal nets: $marked"
if {$markers > 0 && [llength $marked] == 0} {
    error "route markers: no marker of $input_report names a signal net"
}

# Route the marked nets again
# Every other net is held as special wiring, so the router rips up only
# the marked nets, from the guides that they already have.
file delete $reports/${stage}_drc.rpt
if {$markers > 0} {
    set marked_nets [lmap name $marked {$block findNet $name}]
    set others {}
    foreach net [$block getNets] {
        if {$net ni $marked_nets} {
            lappend others $net
        }
    }
    set held [detach_nets $others]
    hold_nets $held
    puts "route markers: [expr {[llength $held] / 3}] nets held as special wiring"

    foreach net $marked_nets {
        if {[llength [$net getGuides]] == 0} {
            error "route markers: [$net getName] has no route guides"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    set routing [clock seconds]
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
    puts "route markers: detailed route took [expr {[clock seconds] - $routing}] s"
    release_nets $held
} else {
    close [open $reports/${stage}_drc.rpt w]
}

# Count what is left
if {![file exists $reports/${stage}_drc.rpt]} {
    error "route markers: the router wrote no marker report"
}
lassign [read_markers $reports/${stage}_drc.rpt] markers_left marked_left
set unrouted {}
foreach name $marked {
    set net [$block findNet $name]
    if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
puts "route markers: $markers_left markers left on [llength $marked_left] nets, [llength $unrouted] nets unrouted"

# Write the database before extraction
# Extraction drops the router's minimum-area patches from the database.
write_db $::env(STAGE_OUTPUT)

# Report the routed design
check_antennas -report_file $reports/${stage}_antennas.rpt
source flow/scripts/extract.tcl
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/scripts/report.tcl
puts "route markers: [expr {[clock seconds] - $started}] s"

# Fail on what is left
# The database is renamed, so that no later stage takes it up.
if {$markers_left > 0 || [llength $unrouted] > 0} {
    file rename -force $::env(STAGE_OUTPUT) [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "route markers: $markers_left markers left and [llength $unrouted] nets unrouted, see $reports/${stage}_drc.rpt"
}
