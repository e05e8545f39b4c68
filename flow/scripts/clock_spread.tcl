# Clock spread of the top by branch

set ::clock_tree_built 1
source flow/scripts/load.tcl

set block [ord::get_db_block]
set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set_propagated_clock [all_clocks]

# Read the stage's parasitics
# SPREAD_PARASITICS is placement, global-route, or one SPEF for every
# corner, or corner=file pairs (sign-off writes one SPEF per corner).
set parasitics [setting SPREAD_PARASITICS placement]
switch -glob -- $parasitics {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global-route {
        estimate_parasitics -global_routing
    }
    *=* {
        foreach pair $parasitics {
            lassign [split $pair =] corner file
            read_spef -corner $corner $file
        }
    }
    default {
        foreach corner $corners {
            read_spef -corner $corner $parasitics
        }
    }
}

# Find the clock gates above a net
# Returns the gates from the register up and the net below the port.
proc gates_above {net} {
    set gates {}
    set below_port $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set terminal A
        if {[string match ICG* $master]} {
            lappend gates [$inst getName]
            set terminal CLK
        }
        set below_port $net
        set net [[$inst findITerm $terminal] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return [list $gates [$below_port getName]]
}

# Sort the register clock pins into branches
# A leaf is the net at a register's clock pin. Registers behind a clock
# gate are gated, the others free, and each counts under its clock.
set leaves {}
set latencies [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}]
dict for {clock pins} $latencies {
    dict for {pin times} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            lassign [gates_above $net] gates trunk
            set kind [expr {[llength $gates] ? "gated" : "free"}]
            dict set leaves $name [list clock $clock kind $kind trunk $trunk slow {} fast {}]
        }
        foreach corner {slow fast} {
            dict with leaves $name {
                lappend $corner [expr {1e12 * [dict get $times $corner]}]
            }
        }
    }
}

# Measure the SRAM and tile clock pins
proc pin_latency {pin} {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict map {corner time} [dict get $at core_clk] {expr {1e12 * $time}}]
}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "svu_tile"} {
        set kind tile
        set terminal core_clk
    } elseif {[string match fakeram* $master]} {
        set kind sram
        set terminal clk
    } else {
        continue
    }
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$terminal"]
    dict set macro_pins [$inst getName] [list kind $kind latency [pin_latency $pin]]
}

# Summarize a list of values
proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%7.1f %7.1f %7.1f %7.1f" $low $high $mean [expr {$high - $low}]]
}

# Report each branch kind at both corners
set report $::env(SPREAD_REPORT)
set channel [open $report w]
puts $channel "clock spread at stage $stage, parasitics $parasitics"
puts $channel [format "\n%-18s %6s %-6s %7s %7s %7s %7s" group pins corner min max mean spread]
foreach clock {core_clk lite_clk} {
    foreach kind {free gated all} {
        foreach corner {slow fast} {
            set values {}
            set count 0
            dict for {name leaf} $leaves {
                if {[dict get $leaf clock] eq $clock && ($kind eq "all" || [dict get $leaf kind] eq $kind)} {
                    lappend values {*}[dict get $leaf $corner]
                }
            }
            if {[llength $values]} {
                puts $channel [format "%-18s %6d %-6s %s" "$clock $kind" [llength $values] $corner [summary $values]]
            }
        }
    }
}
foreach kind {sram tile} {
    foreach corner {slow fast} {
        set values {}
        dict for {name entry} $macro_pins {
            if {[dict get $entry kind] eq $kind} {
                lappend values [dict get $entry latency $corner]
            }
        }
        if {[llength $values]} {
            puts $channel [format "%-18s %6d %-6s %s" "$kind pins" [llength $values] $corner [summary $values]]
        }
    }
}

# List every leaf and pin
# One line each, so that two stages can be compared leaf by leaf.
puts $channel [format "\n%-8s %-6s %-60s %5s %7s %7s %7s %7s  %s" clock kind leaf pins "SS min" "SS max" "SS mean" "FF mean" trunk]
dict for {name leaf} $leaves {
    set slow [dict get $leaf slow]
    set fast [dict get $leaf fast]
    puts $channel [format "%-8s %-6s %-60s %5d %7.1f %7.1f %7.1f %7.1f  %s" [dict get $leaf clock] [dict get $leaf kind] \
        $name [llength $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
        [dict get $leaf trunk]]
}
dict for {name entry} $macro_pins {
    set latency [dict get $entry latency]
    puts $channel [format "%-8s %-6s %-60s %5d %7.1f %7.1f %7.1f %7.1f  -" core_clk [dict get $entry kind] $name 1 \
        [dict get $latency slow] [dict get $latency slow] [dict get $latency slow] [dict get $latency fast]]
}
close $channel
puts "wrote $report"
