# Vector unit clock tree

source flow/scripts/load.tcl
source flow/svu_top/clock_tree.tcl

set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked
# well before the registers. They join the register tree after it is built.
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

# Take the tile clock pins off the tree
# The tree builder balances the tiles' insertion, read from their views,
# with delay buffers in every gated branch of the top. The tiles get a
# branch of their own after the tree is built.
set tile_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "svu_tile"} {
        continue
    }
    set iterm [$inst findITerm core_clk]
    lappend tile_clocks $iterm
    $iterm disconnect
}

# Estimate clock wires on M5
# The kit's estimate for clock nets is far above M5's resistance, which
# the tree's trunks use.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -dont_use_dummy_load {*}[setting CTS_ARGS]

# Build the tile branch
# The eight tile pins get an H-tree of their own: a buffer in the middle
# channel, one in each side channel, and one just below every pin. The
# buffers sit between the tiles, level with the middle of the two pin rows.
set port_net [[$block findBTerm core_clk] getNet]
set columns {}
set rows {}
set tile_pins {}
foreach iterm $tile_clocks {
    $iterm connect $port_net
    lassign [$iterm getAvgXY] found x y
    lappend columns [expr {$x / 1000.0}]
    lappend rows [expr {$y / 1000.0}]
    lappend tile_pins [list [sta_pin [$iterm getInst] core_clk] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set columns [lsort -real -unique $columns]
set rows [lsort -real -unique $rows]
set middle_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2.0}]
set middle_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
insert_buffer -net [get_nets -of_objects [lindex $tile_pins 0 0]] -load_pins [lmap pin $tile_pins {lindex $pin 0}] \
    -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $middle_x $middle_y] \
    -buffer_name tile_clock_middle -net_name core_clk_tiles
foreach side {left right} first {0 2} {
    set side_x [expr {([lindex $columns $first] + [lindex $columns [expr {$first + 1}]]) / 2.0}]
    set pins {}
    foreach pin $tile_pins {
        if {($side eq "left") == ([lindex $pin 1] < $middle_x)} {
            lappend pins [lindex $pin 0]
        }
    }
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $side_x $middle_y] \
        -buffer_name tile_clock_$side -net_name core_clk_tiles_$side
}
foreach pin $tile_pins {
    lassign $pin sta_pin x y
    insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
        -buffer_cell BUFx8_ASAP7_75t_SL -location [list $x [expr {$y - 2.0}]] \
        -buffer_name tile_clock_leaf -net_name core_clk_tile_leaf
}

# Buffer the clock port
# The port drives the tile branch and the register tree's root, both far
# from it. A strong buffer at the port for each keeps those wires off the
# port's own driver, and delay can go ahead of either.
set port_box [[$block findBTerm core_clk] getBBox]
set port_place [list [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] [expr {[$port_box yMax] / 1000.0 + 1.0}]]
set tile_loads [get_pins -of_objects [get_cells tile_clock_middle*] -filter "direction == input"]
set register_loads {}
foreach pin [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    if {$pin ne $tile_loads} {
        lappend register_loads $pin
    }
}
insert_buffer -net [get_nets core_clk] -load_pins $tile_loads -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location $port_place -buffer_name tile_clock_root -net_name core_clk_tiles_root
insert_buffer -net [get_nets core_clk] -load_pins $register_loads -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location $port_place -buffer_name register_clock_root -net_name core_clk_registers_root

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
# Parasitics of clock nets are estimated only once the clocks propagate.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the leaves of the core clock
# Top branches count their registers' mean latency, tiles their pin's
# latency plus the tile's own insertion, from the tile's clock pin to the
# mean of its registers in flat timing of the array. The tile of runs R13
# to R20 takes 174.8 ps at SS and 113.1 ps at FF there, as make skew read
# it on a rebuild of commit 47131ae on a second machine; run R11's tile
# took 183 and 118.
set tile_insertion 174.8
set tile_insertion_fast 113.1
proc core_leaves {} {
    global tile_insertion tile_pins
    set leaves {}
    dict for {net branch} [branch_latencies core_clk] {
        lappend leaves [list $net [dict get $branch slow] [dict get $branch fast] [dict get $branch count]]
    }
    foreach pin $tile_pins {
        set sta_pin [lindex $pin 0]
        set latency [pin_latency $sta_pin core_clk]
        lappend leaves [list [[sta::sta_to_db_pin $sta_pin] getNet] \
            [expr {[dict get $latency slow] + $tile_insertion}] [dict get $latency fast] 0]
    }
    return $leaves
}

# Print the spread of a set of leaves
proc report_leaves {label leaves} {
    set values [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
    puts [format "%s: %d leaves at %.1f to %.1f ps (SS)" $label [llength $values] [lindex $values 0] [lindex $values end]]
}

# Give registers on trunk nets a leaf of their own
# The tree builder hangs some registers on nets that also feed deeper
# buffers, where they can't be delayed alone. A buffer at their centre
# takes them over.
proc split_trunk_registers {clock} {
    set count 0
    dict for {net branch} [branch_latencies $clock] {
        set registers {}
        set feeds_tree 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|ICG|INV|CKINV)} $master]} {
                set feeds_tree 1
            } else {
                lappend registers [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        if {!$feeds_tree || ![llength $registers]} {
            continue
        }
        set count_registers [llength $registers]
        insert_buffer -net [get_nets -of_objects [lindex $registers 0]] -load_pins $registers \
            -buffer_cell BUFx8_ASAP7_75t_SL \
            -location [list [expr {$sum_x / $count_registers / 1000.0}] [expr {$sum_y / $count_registers / 1000.0}]] \
            -buffer_name clock_leaf -net_name clock_leaf
        incr count
    }
    return $count
}
puts "registers moved off [split_trunk_registers core_clk] trunk nets of core_clk"
puts "registers moved off [split_trunk_registers lite_clk] trunk nets of lite_clk"
estimate_parasitics -placement

# Give each SRAM clock pin a buffer of its own
# An SRAM clock pin loads 25 fF, which slowed the edge at the registers of
# its leaf net past the limit. The buffer stands at the SRAM's pin.
foreach {iterm net} $sram_clocks {
    set pin [sta_pin [$iterm getInst] clk]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_SL \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name sram_clock -net_name sram_clock
}

# Strengthen the drivers of slow clock edges
# The limit at the register clock pins is 60 ps at TT, about 68 ps at SS
# on these nets, so drivers are taken from 66 ps at SS.
estimate_parasitics -placement
sta::worst_slack_cmd max
set stronger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set resized {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] < 66.0} {
        continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {[dict exists $resized [get_full_name $driver]] || ![dict exists $stronger $master]} {
        continue
    }
    replace_cell $driver [lindex [get_lib_cells */[dict get $stronger $master]] 0]
    dict set resized [get_full_name $driver] $master
}
puts "clock drivers strengthened: [dict size $resized]"
estimate_parasitics -placement

# Split the leaves that are still slow
# Their registers spread too far for one buffer. Each half, taken along
# the longer side, gets a buffer at its centre.
sta::worst_slack_cmd max
set slow_nets {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] >= 66.0} {
        dict set slow_nets [get_nets -of_objects $pin] 1
    }
}
foreach net [dict keys $slow_nets] {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $pin [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    if {[llength $loads] < 4} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set center_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -net $net -load_pins [lmap load $group {lindex $load 0}] -buffer_cell BUFx12f_ASAP7_75t_SL \
            -location [list $center_x $center_y] -buffer_name clock_leaf -net_name clock_leaf
    }
}
puts "slow clock leaves split: [dict size $slow_nets]"
estimate_parasitics -placement

# Balance the core clock
# The target is the latest leaf. Later rounds correct the delay cells'
# estimate against timing.
set leaves [core_leaves]
report_leaves "core_clk before balancing" $leaves
set target [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
for {set round 0} {$round < 5} {incr round} {
    set count [balance $leaves $target]
    puts [format "round %d: delay added on %d nets toward %.1f ps" $round $count $target]
    estimate_parasitics -placement
    set leaves [core_leaves]
    report_leaves "core_clk after round $round" $leaves
    if {$count == 0} {
        break
    }
}

# Share the corners' error between the tiles and the top
# The tile branch is mostly wire, which the fast corner does not speed up,
# so tiles that meet the top's registers at SS come late at FF. Delay at
# the root of the register tree evens the array's spread at both corners.
# Each tile's registers lie within 14 ps of its pin plus its insertion.
set bounds {}
dict for {pin corners} [dict get [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}] core_clk] {
    foreach corner {slow fast} {
        dict lappend bounds top_$corner [expr {1e12 * [dict get $corners $corner]}]
    }
}
foreach pin $tile_pins {
    set latency [pin_latency [lindex $pin 0] core_clk]
    foreach corner {slow fast} insertion [list $tile_insertion $tile_insertion_fast] {
        set arrival [expr {[dict get $latency $corner] + $insertion}]
        dict lappend bounds tile_$corner [expr {$arrival - 14.0}] [expr {$arrival + 14.0}]
    }
}
set top_ratio [expr {[tcl::mathop::+ {*}[dict get $bounds top_fast]] / [tcl::mathop::+ {*}[dict get $bounds top_slow]]}]
proc array_spread {bounds corner shift} {
    set top [dict get $bounds top_$corner]
    set tile [dict get $bounds tile_$corner]
    set low [expr {min([tcl::mathfunc::min {*}$top] + $shift, [tcl::mathfunc::min {*}$tile])}]
    set high [expr {max([tcl::mathfunc::max {*}$top] + $shift, [tcl::mathfunc::max {*}$tile])}]
    return [expr {$high - $low}]
}
set best_shift 0.0
set best_spread 1e9
for {set shift 0.0} {$shift <= 60.0} {set shift [expr {$shift + 2.0}]} {
    set spread [expr {max([array_spread $bounds slow $shift], [array_spread $bounds fast [expr {$shift * $top_ratio}]])}]
    if {$spread < $best_spread - 0.5} {
        set best_shift $shift
        set best_spread $spread
    }
}
puts [format "array spread %.1f ps (SS) and %.1f ps (FF) unshifted, %.1f ps with the register tree %.0f ps later" \
    [array_spread $bounds slow 0] [array_spread $bounds fast 0] $best_spread $best_shift]
if {$best_shift > 10.0} {
    delay_input [sta::sta_to_db_inst [lindex [get_cells register_clock_root*] 0]] A $best_shift
    estimate_parasitics -placement
}

# Bring lite_clk to the core clock's latency
set lite_target [mean_clock_arrival core_clk slow]
puts [format "lite_clk target %.1f ps" $lite_target]
for {set round 0} {$round < 4} {incr round} {
    set leaves {}
    dict for {net branch} [branch_latencies lite_clk] {
        lappend leaves [list $net [dict get $branch slow]]
    }
    report_leaves "lite_clk round $round" $leaves
    if {[balance $leaves $lite_target] == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "clock delay cells: $delay_count"

# Legalize the delay cells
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
