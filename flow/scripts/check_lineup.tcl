# Pin line-up between tiles

set read_constraints 0
source flow/scripts/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set grid [$tech getManufacturingGrid]
set channel_limit [expr {round(10 * $micron)}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc microns {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "svu_tile"} {
        lappend tiles $inst
    }
}

# Stop unless there are eight tiles
if {[llength $tiles] != 8} {
    set message "[llength $tiles] tiles, the floorplan has two rows of four"
    set channel [open $::env(STAGE_OUTPUT) w]
    puts $channel "FAIL $message"
    close $channel
    puts "FAIL $message"
    exit 1
}

# Order the tiles along the activation chain
# The chain runs west to east along the south row (t0 to t3), then east to
# west along the north row (t4 to t7). The four lowest tiles form the south
# row, so that a misplaced tile still takes its place in the chain.
set by_height [lsort -integer -index 0 [lmap tile $tiles {list [[$tile getBBox] yMin] $tile}]]
set south_row [lmap member [lrange $by_height 0 3] {lindex $member 1}]
set north_row [lmap member [lrange $by_height 4 7] {lindex $member 1}]
set chain {}
foreach row [list $south_row $north_row] direction {-increasing -decreasing} {
    set members [lmap tile $row {list [[$tile getBBox] xMin] $tile}]
    foreach member [lsort -integer -index 0 $direction $members] {
        lappend chain [lindex $member 1]
    }
}
set index 0
foreach tile $chain {
    puts "t$index [$tile getName] [$tile getOrient] at [microns [[$tile getBBox] xMin]] [microns [[$tile getBBox] yMin]]"
    incr index
}

# Find the side of one tile that faces another
# The larger offset between their centers decides it.
proc facing_side {tile other} {
    set box [$tile getBBox]
    set other_box [$other getBBox]
    set dx [expr {([$other_box xMin] + [$other_box xMax]) - ([$box xMin] + [$box xMax])}]
    set dy [expr {([$other_box yMin] + [$other_box yMax]) - ([$box yMin] + [$box yMax])}]
    if {abs($dy) > abs($dx)} {
        return [expr {$dy > 0 ? "north" : "south"}]
    }
    return [expr {$dx > 0 ? "east" : "west"}]
}

proc opposite {side} {
    return [dict get {north south south north east west west east} $side]
}

# Name a placed side in the tile's own frame
proc local_side {tile side} {
    set orient [$tile getOrient]
    if {$orient in {MY R180} && $side in {east west}} {
        return [opposite $side]
    }
    if {$orient in {MX R180} && $side in {north south}} {
        return [opposite $side]
    }
    return $side
}

# Find the shape of a pin on a placed side of its tile
proc edge_shape {iterm side} {
    set box [[$iterm getInst] getBBox]
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set touches [dict create \
            north [expr {[$rect yMax] == [$box yMax]}] \
            south [expr {[$rect yMin] == [$box yMin]}] \
            east [expr {[$rect xMax] == [$box xMax]}] \
            west [expr {[$rect xMin] == [$box xMin]}]]
        if {[dict get $touches $side]} {
            return [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return {}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Check one connection between neighboring tiles
# The net must join exactly the two pins, and the pins must face each
# other across the channel at the same coordinate along it.
set checked 0
set checked_nets [dict create]
set crossed_layers 0
proc check_pair {iterm partner side} {
    incr ::checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[pin_name $iterm] is not connected, it must meet [pin_name $partner]"
        return
    }
    dict set ::checked_nets [$net getId] 1
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $others] != 1 || [lindex $others 0] ne $partner || [llength [$net getBTerms]]} {
        set names [lmap other $others {pin_name $other}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        fail "net [$net getName] from [pin_name $iterm] reaches [join $names {, }], not [pin_name $partner] alone"
        return
    }
    set shape [edge_shape $iterm $side]
    set partner_shape [edge_shape $partner [opposite $side]]
    if {![llength $shape]} {
        fail "[pin_name $iterm] is not on the $side edge of its tile"
        return
    }
    if {![llength $partner_shape]} {
        fail "[pin_name $partner] is not on the [opposite $side] edge of its tile"
        return
    }
    lassign $shape layer x_min y_min x_max y_max
    lassign $partner_shape partner_layer partner_x_min partner_y_min partner_x_max partner_y_max
    switch $side {
        north {
            set gap [expr {$partner_y_min - $y_max}]
        }
        south {
            set gap [expr {$y_min - $partner_y_max}]
        }
        east {
            set gap [expr {$partner_x_min - $x_max}]
        }
        west {
            set gap [expr {$x_min - $partner_x_max}]
        }
    }
    if {$side in {north south}} {
        set offset [expr {abs(($x_min + $x_max) - ($partner_x_min + $partner_x_max)) / 2.0}]
        set overlap [expr {min($x_max, $partner_x_max) - max($x_min, $partner_x_min)}]
        set axis x
    } else {
        set offset [expr {abs(($y_min + $y_max) - ($partner_y_min + $partner_y_max)) / 2.0}]
        set overlap [expr {min($y_max, $partner_y_max) - max($y_min, $partner_y_min)}]
        set axis y
    }
    if {$gap < 0 || $gap > $::channel_limit} {
        fail "[pin_name $iterm] and [pin_name $partner] are [microns $gap] um apart across the channel"
    }
    if {$offset >= $::grid} {
        fail "[pin_name $iterm] and [pin_name $partner] differ by [microns $offset] um in $axis"
    }
    if {$layer ne $partner_layer} {
        incr ::crossed_layers
        if {$overlap <= 0} {
            fail "[pin_name $iterm] on $layer and [pin_name $partner] on $partner_layer do not overlap in $axis"
        }
    }
}

# Check the chain hops
# Each hop leaves a tile on its east or north output and enters the next
# tile on its west or south input. Readies run back on the same edges.
puts "checking chain hops"
set used_outputs [dict create]
set used_inputs [dict create]
set hops 0
for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set tile [lindex $chain $index]
    set next [lindex $chain [expr {$index + 1}]]
    set side [facing_side $tile $next]
    set output [local_side $tile $side]
    set input [local_side $next [opposite $side]]
    if {$output ni {east north} || $input ni {west south}} {
        fail "t$index [$tile getName] meets the next tile on its own $output edge and that tile on its own $input edge, which carry no chain output and input"
        continue
    }
    dict set used_outputs $index $output
    dict set used_inputs [expr {$index + 1}] $input
    set before $checked
    foreach iterm [$tile getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match chain_${output}_* $name]} {
            continue
        }
        set partner_name chain_${input}_[string range $name [string length chain_${output}_] end]
        set partner [$next findITerm $partner_name]
        if {$partner eq "NULL"} {
            fail "[pin_name $iterm] has no partner $partner_name"
            continue
        }
        check_pair $iterm $partner $side
    }
    puts "t$index $output to t[expr {$index + 1}] $input: [expr {$checked - $before}] nets"
    incr hops
}

# Check the feedthroughs
# Every ft_north_* pin of a south tile meets a pin of the north tile in
# its column.
puts "checking feedthroughs"
set columns 0
foreach tile $south_row {
    set above ""
    set nearest ""
    foreach other $north_row {
        set offset [expr {abs([[$other getBBox] xMin] - [[$tile getBBox] xMin])}]
        if {$nearest eq "" || $offset < $nearest} {
            set above $other
            set nearest $offset
        }
    }
    set before $checked
    foreach iterm [$tile getITerms] {
        if {![string match ft_north_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set partner ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other getInst] eq $above} {
                    set partner $other
                }
            }
        }
        if {$partner eq ""} {
            incr checked
            fail "[pin_name $iterm] does not reach [$above getName]"
            continue
        }
        check_pair $iterm $partner north
    }
    puts "[$tile getName] to [$above getName]: [expr {$checked - $before}] nets"
    incr columns
}

# Look for other nets between tiles
# A net that joins tile pins alone must be one of the connections above.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [dict exists $checked_nets [$net getId]]} {
        continue
    }
    set only_tiles 1
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] getName] ne "svu_tile"} {
            set only_tiles 0
            break
        }
    }
    if {$only_tiles} {
        fail "net [$net getName] joins [join [lmap iterm $iterms {pin_name $iterm}] {, }] outside the chain and feedthroughs"
    }
}

# Check the tie-offs of unused chain ports
# The first tile takes its chunks from the feeder in the strip below. Every
# other chain input is idle, with its valid tied low, and every unused
# output is ready, with its ready tied high (design review, DR-7).
puts "checking tie-offs"

# Find the driver of a pin's net
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [list [[[$other getInst] getMaster] getName] [pin_name $other]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Take the first tile's input from the strip
dict set used_inputs 0 [local_side [lindex $chain 0] south]
set ties 0
set index 0
foreach tile $chain {
    if {$index < [llength $chain] - 1 && ![dict exists $used_outputs $index]} {
        fail "t$index [$tile getName] has no known chain output, its tie-offs are not checked"
        incr index
        continue
    }
    foreach output {east north} {
        if {[dict exists $used_outputs $index] && [dict get $used_outputs $index] eq $output} {
            continue
        }
        incr ties
        set iterm [$tile findITerm chain_${output}_ready]
        lassign [driver_of $iterm] master driver
        if {![string match TIEHI* $master]} {
            fail "t$index [pin_name $iterm] is driven by [expr {$driver eq "" ? "nothing" : "$driver ($master)"}], not tied high"
        }
    }
    foreach input {west south} {
        set iterm [$tile findITerm chain_${input}_valid]
        lassign [driver_of $iterm] master driver
        if {![dict exists $used_inputs $index]} {
            fail "t$index [$tile getName] has no known chain input, its $input valid is not checked"
            continue
        }
        if {[dict get $used_inputs $index] eq $input} {
            if {$master eq "" || [string match TIE* $master]} {
                fail "t$index [pin_name $iterm] is the chain input but is driven by [expr {$driver eq "" ? "nothing" : "$driver ($master)"}]"
            }
            continue
        }
        incr ties
        if {![string match TIELO* $master]} {
            fail "t$index [pin_name $iterm] is driven by [expr {$driver eq "" ? "nothing" : "$driver ($master)"}], not tied low"
        }
    }
    incr index
}
puts "$ties tie-offs checked"

# Write the verdict
if {$checked == 0} {
    fail "no connection between tiles was checked"
}
set summary "$checked nets in $hops chain hops and $columns feedthrough columns, $crossed_layers pin pairs on different layers, $ties tie-offs"
set channel [open $::env(STAGE_OUTPUT) w]
if {[llength $failures]} {
    puts $channel "FAIL $summary\n[join $failures \n]"
    close $channel
    puts "FAIL [llength $failures] failures, $summary"
    exit 1
}
puts $channel "PASS $summary"
close $channel
puts "PASS $summary"
