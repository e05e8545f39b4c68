# Clock tree

source flow/scripts/load.tcl

# Estimate clock wires on M5
# The kit's estimate for clock nets is far above M5's resistance, which
# the tree's trunks use.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked
# well before the registers. They join the register tree after it is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        lappend sram_clocks $iterm $net
        $iterm disconnect
    }
}

# Build the tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load {*}[setting CTS_ARGS]

# Find the clock port above a net through buffers alone
# A net below a clock gate or an inverter gives an empty name.
proc free_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# List the leaf nets of the register tree
# Each entry holds a leaf net that clocks scan flops, its driver's place
# and the clock port above it, found once for all SRAMs.
set leaves {}
foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || ![string match clknet_* [$candidate getName]]} {
        continue
    }
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set clocks_flops 0
    foreach other [$candidate getITerms] {
        if {[$other isInputSignal] && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
            set clocks_flops 1
            break
        }
    }
    if {!$clocks_flops} {
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    lappend leaves [list $candidate $dx $dy [free_root $candidate]]
}

# Hang the SRAM clock pins on the nearest leaf net
# Each SRAM takes the leaf net of the register tree whose driver is
# nearest its clock pin, so it is clocked with the feeder registers. Only
# leaf nets that reach the SRAM's own clock port through buffers alone
# qualify: a leaf below a clock gate would stop the SRAM's clock (run R11).
foreach {iterm net} $sram_clocks {
    set root [free_root $net]
    if {$root eq ""} {
        error "[[$iterm getInst] getName]/clk is not on a clock port's net"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf candidate dx dy leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net found for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/clk on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints against the built tree
# Port budgets now count from the tree's mean arrival, so the SDC is read
# again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# Free the delay cells for hold repair
# The kit's hold buffers (HB) fall under the ban on its weakest cells, and
# plain buffers take three times as many cells for the same delay.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]

# Repair setup and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
repair_timing -setup -repair_tns 100
detailed_placement

# Repair what legalization moved
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
source flow/scripts/report.tcl
write_db $::env(STAGE_OUTPUT)
