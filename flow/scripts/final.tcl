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

# Rename nets that share an instance's name
# insert_buffer numbers its buffers and their nets from one counter, so a
# delay buffer of the top's clock tree can drive a net of its own name.
# Verilog keeps nets and instances in one name space, and such a netlist
# does not read.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "final: $renamed nets renamed apart from instances"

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
