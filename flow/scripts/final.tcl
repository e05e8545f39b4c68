# Final views

set read_constraints 0
source flow/scripts/load.tcl

# Fill the rows
# Fill goes in after routing, so that the router keeps every free site
# for access. Each threshold flavor has its own implant layer, so every
# flavor's fillers are offered. Decaps stay out, because their M1 shapes
# can break spacing to wires that the router laid without them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout and the netlist
# The netlist leaves out fillers and taps, which have no logic.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_def $::env(BUILD)/final.def
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final.v
write_db $::env(STAGE_OUTPUT)
