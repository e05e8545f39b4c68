# Clock ECO on routed wires: the tile branch's threshold voltage
#
# The clock pass of the route ECO sources this script after the layer
# stage, the last reroute, with that stage's SPEF read at both corners.
# The clock tree stage balances the tiles against the top's registers on
# estimated wires. Routed, the top's deep register tree comes out later
# than the tile branch: in R22 the top's registers moved from a mean of
# 411.0 ps at SS after the clock tree stage to 444.4 ps on sign-off's
# parasitics, the tile clock pins from 228.5 to 238.5 ps, and the tiles'
# earliest register lay 34.5 ps before the top's earliest (runs/r22_top_route.rst).
#
# The tile branch is an H-tree of 13 buffers, all SLVT: a root at the
# port, one in the middle channel, one in each side channel and one below
# each tile pin (flow/svu_top/cts.tcl). A buffer swapped to LVT or RVT
# keeps its footprint and every pin shape, so its nets keep their routed
# wires and the SPEF still holds for them: the lift of each choice is
# timed here on the routed wires, not estimated, and no net is routed
# again. The four levels each take SLVT, LVT or RVT; every one of the 81
# choices is timed, and the one with the smallest array spread over both
# corners is kept, with the tile clock pin window within its limit.

source flow/svu_top/clock_tree.tcl

# The tiles' own insertion
# From a tile's clock pin to the mean of its registers, with its registers
# within 14 ps either side, as in the clock tree stage (flow/svu_top/cts.tcl).
set tile_insertion {slow 174.8 fast 113.1}
set tile_half 14.0
set pin_window_limit 30.0
set tile_levels {root tile_clock_root* middle tile_clock_middle* side {tile_clock_left* tile_clock_right*}
    leaf tile_clock_leaf*}

# Find the tile branch's buffers by level
set level_cells {}
set flavor_master {}
dict for {level patterns} $tile_levels {
    set names {}
    foreach pattern $patterns {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                lappend names [$inst getName]
                dict set flavor_master [$inst getName] [[$inst getMaster] getName]
            }
        }
    }
    if {[llength $names] == 0} {
        error "clock ECO: no buffer of the tile branch's $level level"
    }
    dict set level_cells $level $names
}
dict for {name master} $flavor_master {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
        error "clock ECO: $name is a $master, which has no threshold-voltage twins"
    }
    if {$flavor ne "SL"} {
        error "clock ECO: $name is a $master; the clock tree stage builds the tile branch on SLVT"
    }
}

# Measure the top's registers and the tile clock pins
proc top_bounds {} {
    set bounds {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}] core_clk] {
        foreach corner {slow fast} {
            dict lappend bounds $corner [expr {1e12 * [dict get $corners $corner]}]
        }
    }
    return [dict map {corner values} $bounds {list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}]
}
proc tile_pin_bounds {} {
    global block
    set values {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "svu_tile"} {
            dict for {corner value} [pin_latency [sta_pin $inst core_clk] core_clk] {
                dict lappend values $corner $value
            }
        }
    }
    if {[llength [dict get $values slow]] != 8} {
        error "clock ECO: [llength [dict get $values slow]] tile clock pins, not 8"
    }
    return [dict map {corner list} $values {list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]}]
}

# Predict the array's spread at a corner
# The tiles' registers lie from the earliest pin plus the insertion less
# the half span to the latest pin plus the insertion and the half span.
proc array_spread {top pins corner} {
    global tile_insertion tile_half
    lassign [dict get $top $corner] top_low top_high
    lassign [dict get $pins $corner] pin_low pin_high
    set insertion [dict get $tile_insertion $corner]
    set low [expr {min($top_low, $pin_low + $insertion - $tile_half)}]
    set high [expr {max($top_high, $pin_high + $insertion + $tile_half)}]
    return [expr {$high - $low}]
}

# Set each level's flavor
proc set_flavors {choice} {
    global level_cells flavor_master
    foreach level {root middle side leaf} flavor $choice {
        foreach name [dict get $level_cells $level] {
            regexp {^(.*_ASAP7_75t_)SL$} [dict get $flavor_master $name] -> stem
            set cell [get_cells $name]
            if {[get_property $cell ref_name] ne "$stem$flavor"} {
                replace_cell $cell $stem$flavor
            }
        }
    }
}

set top [top_bounds]
set pins [tile_pin_bounds]
puts [format "clock ECO: top registers %.1f to %.1f ps (SS), %.1f to %.1f ps (FF)" \
    {*}[dict get $top slow] {*}[dict get $top fast]]
puts [format "clock ECO: tile pins %.1f to %.1f ps (SS), %.1f to %.1f ps (FF); array %.1f ps (SS), %.1f ps (FF) as built" \
    {*}[dict get $pins slow] {*}[dict get $pins fast] [array_spread $top $pins slow] [array_spread $top $pins fast]]

# Time every choice
# The worse corner's spread decides; within half a picosecond the smaller
# sum of both corners, and then the fewer swapped buffers.
set best {SL SL SL SL}
set best_spread [expr {max([array_spread $top $pins slow], [array_spread $top $pins fast])}]
set best_sum [expr {[array_spread $top $pins slow] + [array_spread $top $pins fast]}]
set best_swapped 0
foreach root {SL L R} {
    foreach middle {SL L R} {
        foreach side {SL L R} {
            foreach leaf {SL L R} {
                set choice [list $root $middle $side $leaf]
                set_flavors $choice
                set pins [tile_pin_bounds]
                set windows [lmap corner {slow fast} {expr {[lindex [dict get $pins $corner] 1] - [lindex [dict get $pins $corner] 0]}}]
                set spread [expr {max([array_spread $top $pins slow], [array_spread $top $pins fast])}]
                set sum [expr {[array_spread $top $pins slow] + [array_spread $top $pins fast]}]
                set swapped 0
                foreach level {root middle side leaf} flavor $choice {
                    if {$flavor ne "SL"} {
                        incr swapped [llength [dict get $level_cells $level]]
                    }
                }
                puts [format "clock ECO: %-2s %-2s %-2s %-2s tile pins %.1f to %.1f ps (SS), %.1f to %.1f ps (FF), array %.1f / %.1f ps" \
                    {*}$choice {*}[dict get $pins slow] {*}[dict get $pins fast] \
                    [array_spread $top $pins slow] [array_spread $top $pins fast]]
                if {[tcl::mathfunc::max {*}$windows] > $pin_window_limit} {
                    continue
                }
                if {$spread > $best_spread + 0.5} {
                    continue
                }
                if {$spread < $best_spread - 0.5 || $sum < $best_sum - 0.5
                    || ($sum < $best_sum + 0.5 && $swapped < $best_swapped)} {
                    set best $choice
                    set best_spread $spread
                    set best_sum $sum
                    set best_swapped $swapped
                }
            }
        }
    }
}

# Keep the best choice
set_flavors $best
set pins [tile_pin_bounds]
set top [top_bounds]
puts [format "clock ECO: kept root %s, middle %s, sides %s, leaves %s (%d buffers swapped)" {*}$best $best_swapped]
puts [format "clock ECO: tile pins %.1f to %.1f ps (SS), %.1f to %.1f ps (FF); top registers %.1f to %.1f ps (SS), %.1f to %.1f ps (FF)" \
    {*}[dict get $pins slow] {*}[dict get $pins fast] {*}[dict get $top slow] {*}[dict get $top fast]]
puts [format "clock ECO: predicted array %.1f ps (SS), %.1f ps (FF)" [array_spread $top $pins slow] [array_spread $top $pins fast]]
