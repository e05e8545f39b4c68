# Detailed routing

# Time the built tree
set ::clock_tree_built 1
source flow/scripts/load.tcl

set reports $::env(BUILD)/reports
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]

# Route the guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
# A level may end the router's passes early with ROUTE_END_ITERATION: at the
# top, one spacing marker outlived more than 30 passes (run R07), and such a
# leftover is mended by an ECO on the routed database instead.
set end_iteration [setting ROUTE_END_ITERATION]
set end_arguments [expr {$end_iteration eq "" ? {} : [list -droute_end_iter $end_iteration]}]
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -or_seed 1 -verbose 1 {*}$end_arguments

# Write the database before extraction
# Extraction drops the router's minimum-area patches from the database.
write_db $::env(STAGE_OUTPUT)

# Report the routed design
check_antennas -report_file $reports/${stage}_antennas.rpt
set_propagated_clock [all_clocks]
source flow/scripts/extract.tcl
source flow/scripts/report.tcl
