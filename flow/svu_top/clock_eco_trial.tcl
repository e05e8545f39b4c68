# Clock balance on routed wires

source flow/svu_top/clock_tree.tcl

# Tile insertion and balance settings
# The tile's own insertion, from its clock pin to the mean of its
# registers, is as in the clock tree stage. Leaves within the tolerance
# of the target are left alone.
set tile_insertion {slow 174.8 fast 113.1}
set tolerance 4.0
set window 60.0
set tile_spread 26.0
set delay_cells {BUFx4_ASAP7_75t_SL 24 BUFx2_ASAP7_75t_SL 20}

# Collect the leaves of the core clock
# A top leaf is a register clock net with its registers' mean latency, a
# tile leaf the net at a tile's clock pin with the pin's latency plus the
# tile's insertion. Each entry holds the net, SS and FF latency (ps), its
# register count, and its earliest and latest register at SS.
proc clock_leaves {} {
    global block tile_insertion
    set latencies [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}]
    set sums {}
    dict for {pin corners} [dict get $latencies core_clk] {
        dict lappend sums [[sta::sta_to_db_pin $pin] getNet] \
            [list [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
    }
    set leaves {}
    dict for {net values} $sums {
        set slow [lmap value $values {lindex $value 0}]
        set fast [lmap value $values {lindex $value 1}]
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
            [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [llength $slow] \
            [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "svu_tile"} {
            continue
        }
        set latency [pin_latency [sta_pin $inst core_clk] core_clk]
        set slow [expr {[dict get $latency slow] + [dict get $tile_insertion slow]}]
        lappend leaves [list [[$inst findITerm core_clk] getNet] $slow \
            [expr {[dict get $latency fast] + [dict get $tile_insertion fast]}] 0 $slow $slow]
    }
    return $leaves
}

# Print the spread of the top's registers and of the tile leaves
proc report_clock {label leaves} {
    set top_slow {}
    set top_fast {}
    set tiles {}
    foreach leaf $leaves {
        lassign $leaf net slow fast count low high
        if {$count > 0} {
            lappend top_slow $low $high
            lappend top_fast $fast
        } else {
            lappend tiles $slow
        }
    }
    puts [format "clock ECO %s: top registers %.1f to %.1f ps at SS (leaf means at FF %.1f to %.1f), tile leaves %.1f to %.1f ps at SS" \
        $label [tcl::mathfunc::min {*}$top_slow] [tcl::mathfunc::max {*}$top_slow] \
        [tcl::mathfunc::min {*}$top_fast] [tcl::mathfunc::max {*}$top_fast] \
        [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}

# Choose the target
# The target is the latest leaf mean, counted by registers, that leaves
# out the latest 2% of the top's registers, so that a few late leaves do
# not pull the whole tree up. Those few are sped up by taking out delay
# cells above them where every leaf below can spare it.
proc clock_target {leaves} {
    set weighted {}
    set total 0
    foreach leaf $leaves {
        lassign $leaf net slow fast count
        set weight [expr {$count > 0 ? $count : 1}]
        lappend weighted [list $slow $weight]
        incr total $weight
    }
    set seen 0
    foreach entry [lsort -real -index 0 $weighted] {
        incr seen [lindex $entry 1]
        if {$seen >= 0.98 * $total} {
            return [lindex $entry 0]
        }
    }
    return [lindex [lsort -real -index 0 $weighted] end 0]
}

# Take out delay cells above late leaves
# A delay cell goes when every leaf below it lies later than the target
# by more than the cell's own delay at SS. Cells are taken from the root
# down, and the leaves below a removed cell count that cell's delay off.
proc trim_delay {leaves target} {
    global block tolerance
    lassign [tree_minimum [lmap leaf $leaves {list [lindex $leaf 0] [expr {[lindex $leaf 1] - $target}]}]] \
        surplus parents ordered
    set removed {}
    set taken 0
    foreach net $ordered {
        set above [taken_above $net $parents $removed]
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(HB|BUFx2_)} $master] || ![string match clock_delay* [$driver getName]]} {
            continue
        }
        set input [sta_pin $driver A]
        set output [sta_pin $driver Y]
        set delay [expr {[dict get [pin_latency $output core_clk] slow] - [dict get [pin_latency $input core_clk] slow]}]
        if {[dict get $surplus $net] - $above < $delay + $tolerance} {
            continue
        }
        set upstream [[$driver findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $driver} {
                $iterm disconnect
                $iterm connect $upstream
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set removed $net $delay
        incr taken
    }
    return $taken
}

# Drive late leaves harder
# A top leaf later than the target by more than the tolerance gets the
# next stronger buffer as its driver. Sizing keeps the leaf's net, whose
# wire the route ECO then lays again.
set stronger_clock {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
proc speed_late {leaves target} {
    global stronger_clock tolerance
    set count 0
    foreach leaf $leaves {
        lassign $leaf net slow fast registers
        if {$registers == 0 || $slow <= $target + $tolerance} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![dict exists $stronger_clock $master]} {
            continue
        }
        replace_cell [get_cells -of_objects [sta_pin $driver Y]] [dict get $stronger_clock $master]
        incr count
    }
    return $count
}

# Lift the early leaves
# Only leaves whose earliest register lies more than the window before
# the latest register at SS get delay, up to the window's floor; a tile
# leaf counts its mean less half its own register spread. Every other
# leaf keeps its wire. In run R21 lifting every leaf to near the latest
# added delay on 368 nets, and the reroute of 1,187 nets did not settle.
proc lift_early {leaves} {
    global window tile_spread
    set highest 0.0
    set lows {}
    foreach leaf $leaves {
        lassign $leaf net slow fast count low high
        if {$count == 0} {
            set low [expr {$slow - $tile_spread / 2}]
            set high [expr {$slow + $tile_spread / 2}]
        }
        set highest [expr {max($highest, $high)}]
        lappend lows [list $net $low]
    }
    set floor [expr {$highest - $window}]
    puts [format "clock ECO: latest register %.1f ps at SS, floor %.1f ps" $highest $floor]
    return [balance $lows $floor]
}

# Balance the core clock
set leaves [clock_leaves]
report_clock routed $leaves
set target [clock_target $leaves]
puts [format "clock ECO: target %.1f ps at SS" $target]
puts "clock ECO: [trim_delay $leaves $target] delay cells taken out"
set leaves [clock_leaves]
puts "clock ECO: [speed_late $leaves $target] late leaves driven harder"
set leaves [clock_leaves]
report_clock trimmed $leaves
puts "clock ECO: delay added on [lift_early $leaves] nets"
report_clock balanced [clock_leaves]
