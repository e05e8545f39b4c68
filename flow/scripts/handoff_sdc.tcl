# Mode constraints for the hand-off

if {![llength $::env(HANDOFF_SDC)]} {
    puts "FAIL no SDC file for mode $::env(HANDOFF_MODE)"
    exit 1
}

set ::clock_tree_built 1
set read_constraints 0
source flow/scripts/load.tcl

# Read the final parasitics
# The port budgets count from the mean clock arrival, which at_mean_arrival
# finds on the extracted tree, so the parasitics come before the SDC.
read_spef $::env(HANDOFF_SPEF)

# Read the mode's SDC files
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}

# Write them as one file
write_sdc -no_timestamp $::env(STAGE_OUTPUT)
puts "wrote $::env(STAGE_OUTPUT) for mode $::env(HANDOFF_MODE)"
