# Block views

set ::clock_tree_built 1
source flow/scripts/load.tcl

# Write the timing view of the loaded corner
# Each corner is written in a session of its own, because with several
# loaded every view gets the slow clock-to-output. The SDC leaves out the
# driving cell here, since the model would count it into every arc.
set corner [lindex $corners 0]
set view $::env(BUILD)/$::env(DESIGN_NAME)_$corner.lib
# Take the parasitics from extraction, or from an earlier stage for an
# early start of the top
switch [setting ABSTRACT_PARASITICS extracted] {
    global-route {
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        source flow/scripts/extract.tcl
    }
}
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view
puts "wrote $view"

# Write the layout view with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(DESIGN_NAME).lef
}
