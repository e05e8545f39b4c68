# Flat array in OpenSTA

# Quiet the kit's known library warnings
suppress_msg 1212 1111
sta::set_thread_count $flat_threads

# Read the libraries of one corner
# The tile is read as a netlist, so its own Liberty view stays out.
puts "== reading the $flat_corner libraries and the typical SRAM views"
foreach liberty $flat_libraries {
    read_liberty $liberty
}

# Link the top with the tile as a module
puts "== linking svu_top flat"
read_verilog $flat_top_netlist
read_verilog $flat_tile_netlist
link_design svu_top

# Read the top's parasitics and the tile's once for each copy
puts "== reading the parasitics"
read_spef $flat_top_spef
set tile_names [lsort [lmap cell [get_cells -filter "ref_name == svu_tile" *] {get_full_name $cell}]]
if {[llength $tile_names] != 8} {
    error "found [llength $tile_names] svu_tile instances, the array has 8"
}
foreach tile $tile_names {
    read_spef -path $tile $flat_tile_spef
}

# Stop on a driver that no SPEF covers
# OpenSTA times such a net as if it had no wire, and says nothing. Drivers
# without a load (dummy clock loads, unused outputs and input ports) have
# no net in a SPEF, so only drivers with a load count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated]} {
    error "unexpected annotation report: [lindex $annotation 0]"
}
set partial_line [lsearch -glob $annotation "Found * partially unannotated drivers."]
if {$partial_line < 0 || ![regexp {(\d+)} [lindex $annotation $partial_line] -> partial]} {
    error "unexpected annotation report: no count of partially annotated drivers"
}
set missing 0
foreach line [lrange $annotation 1 [expr {$partial_line - 1}]] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "unannotated driver $name not found"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
        if {$missing <= 10} {
            puts "RESULT unannotated $name"
        }
    }
}
puts "RESULT annotation drivers $unannotated loaded $missing partial $partial"
if {$missing || $partial} {
    error "$missing loaded drivers have no parasitics and $partial have part of them"
}

# Name the tile copy that holds an instance or pin
proc owner {name} {
    foreach tile $::tile_names {
        if {[string first "$tile/" $name] == 0} {
            return $tile
        }
    }
    return top
}

# Read the constraints
# The SDC measures the mean clock arrival only once clock_tree_built is set.
puts "== reading the constraints"
if {$flat_propagated} {
    set ::clock_tree_built 1
}
read_sdc $flat_sdc

# Read the functional mode's exceptions, as sign-off does
if {$::env(SIGNOFF_MODE) eq "func"} {
    read_sdc [file join [file dirname $flat_sdc] svu_top_func.sdc]
}
if {$flat_propagated} {
    set_propagated_clock [all_clocks]
}
