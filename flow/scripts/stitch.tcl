# Scan chain stitching

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin
# The walk passes clock gates and buffers back to the port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Group the scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
}

# Order one chain's flops
# The chain climbs the west half of its band and comes down the east
# half, in rows of ten cell rows, so that it starts and ends at the south
# edge beside its scan pins.
proc chain_order {flops} {
    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set row_height [expr {int(2.7 * $::micron)}]
    set ordered {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set keyed {}
        foreach entry $part {
            lassign $entry flop x y
            set row [expr {$y / $row_height}]
            set across [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $flop $row $across]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $keyed]
        foreach entry $keyed {
            lappend ordered [lindex $entry 0]
        }
    }
    return $ordered
}

# Find or make the net on a port
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Stitch the chains
# SCAN_CHAINS lists index:clock pairs. The flops of one clock are split
# among its chains into bands of equal count from west to east. The RTL
# ties scan_out low, and the tie is dropped once nothing else uses it.
set chains_by_clock {}
foreach chain $::env(SCAN_CHAINS) {
    lassign [split $chain :] index clock
    dict lappend chains_by_clock $clock $index
}
dict for {clock indexes} $chains_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flop on $clock"
    }
    set flops {}
    foreach flop [dict get $flops_by_clock $clock] {
        lappend flops [list $flop [lindex [$flop getLocation] 0]]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $indexes]
    set total [llength $flops]
    foreach index $indexes {
        set position [lsearch $indexes $index]
        set first [expr {$position * $total / $count}]
        set last [expr {($position + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $flops $first $last] {
            lappend members [lindex $entry 0]
        }
        set previous [port_net "scan_in\[$index\]"]
        foreach flop [chain_order $members] {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
        puts "chain $index on $clock: [llength $members] flops"
    }
}
dict for {clock flops} $flops_by_clock {
    if {![dict exists $chains_by_clock $clock]} {
        error "[llength $flops] scan flops on $clock have no chain"
    }
}
