# Repair and detailed placement

source flow/scripts/load.tcl

# Buffer the ports
# This follows the stitching, which moves scan_out off its tie cell.
buffer_ports
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
repair_timing -setup -repair_tns 100

# Hold the SLVT share under the specification's 35%
# Synthesis can map more than that to SLVT. The SLVT cells with the most
# slack, and at least 150 ps, go back to LVT until 34% are left, and
# setup is repaired again.
set slvt_cells [get_cells -filter "ref_name =~ *_SL"]
set cells [llength [get_cells -filter "ref_name !~ TAPCELL*"]]
set excess [expr {[llength $slvt_cells] - int(0.34 * $cells)}]
puts "SLVT cells [llength $slvt_cells] of $cells, $excess over 34%"
if {$excess > 0} {
    set ranked {}
    foreach cell $slvt_cells {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack >= 150} {
            lappend ranked [list [sta::sta_to_db_inst $cell] $slack]
        }
    }
    set chosen [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]]
    foreach entry $chosen {
        set inst [lindex $entry 0]
        $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-1]]
    }
    puts "swapped [llength $chosen] SLVT cells to LVT"
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
source flow/scripts/report.tcl
write_db $::env(STAGE_OUTPUT)
