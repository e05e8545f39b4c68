# Floorplan and scan targets

set read_constraints 0
source flow/scripts/load.tcl

set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc microns {value} {
    return [expr {$value / $::micron}]
}

# Targets of the specification
set targets [dict create \
    svu_tile {utilization 57 top_layer M6 supply_layer M6} \
    svu_top {utilization 52 top_layer M7 supply_layer M9}]
set target [dict get $targets $::env(DESIGN_NAME)]

# Check the flow's settings
puts "checking settings"
if {$::env(MAX_ROUTING_LAYER) ne [dict get $target top_layer]} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the target is [dict get $target top_layer]"
}
if {[setting CORE_UTILIZATION [dict get $target utilization]] != [dict get $target utilization]} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is [dict get $target utilization]"
}

# Check that no pin or wire lies above the top routing layer
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && $level > $top_level} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fail "net [$net getName] is routed above [dict get $target top_layer]"
            break
        }
    }
}

# Measure utilization
# The tile's core holds its own cells. The top's figure counts its own
# cells and SRAMs over the strip below the tiles, since the tiles are
# blocks of their own.
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set tile_rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "svu_tile"} {
        lappend tile_rows [microns [[$inst getBBox] yMin]]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {[llength $tile_rows]} {
    set core_height [expr {[tcl::mathfunc::min {*}$tile_rows] - [microns [$core yMin]]}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros over %.1f x %.1f um)" \
    $utilization $cell_area $macro_area $core_width $core_height]
if {$utilization < [dict get $target utilization] - 1} {
    fail [format "utilization %.1f%% is under the target of %s%%" $utilization [dict get $target utilization]]
}

# Measure the SLVT share
# Fillers, decaps and taps carry no logic and are left out of the count.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
set slvt_limit [setting SLVT_LIMIT 35]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt_cells $logic_cells $slvt_share]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_share $slvt_limit]
}

# Check the supply pins
if {$::env(DESIGN_NAME) eq "svu_tile"} {
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            fail "supply $name has no pins"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
                    fail "supply pin of $name on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}

# Find the edge of a pin
set die [$block getDieArea]
proc pin_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_center {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Check the pin sides
puts "checking pin sides"
set sides [dict create \
    svu_tile {
        chain_north_* north ft_north_* north chain_west_* west chain_east_* east
        weight_* south control_* south result_* south core_clk south core_rst_n south
        scan_* south ft_south_* south chain_south_* south
    } \
    svu_top {
        * south
    }]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set edge [pin_edge $bterm]
    foreach {pattern side} [dict get $sides $::env(DESIGN_NAME)] {
        if {[string match $pattern $name]} {
            if {$edge ne $side} {
                fail "pin $name is on the $edge edge, the floorplan puts it on the $side edge"
            }
            break
        }
    }
}

# Check the tile's mirrored and facing pins
# A north pin sits at W - x of the south pin that it meets in the mirrored
# tile above, and the west and east chain pins share their heights.
if {$::env(DESIGN_NAME) eq "svu_tile"} {
    set width [expr {[$die xMax] - [$die xMin]}]
    set pairs {
        ft_north_weight_* weight_* ft_north_result_* result_* ft_north_control_* control_*
        ft_north_rst_n core_rst_n ft_north_scan_en scan_en ft_north_scan_in* scan_in* ft_north_scan_out* scan_out*
        chain_north_* chain_south_* ft_south_weight_* weight_* ft_south_result_* result_*
        ft_south_scan_in* scan_in* ft_south_scan_out* scan_out*
    }
    set mirrored 0
    foreach {pattern source_pattern} $pairs {
        set prefix [string map {* ""} $pattern]
        set source_prefix [string map {* ""} $source_pattern]
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} {
                continue
            }
            set source $source_prefix[string range $name [string length $prefix] end]
            if {[$block findBTerm $source] eq "NULL"} {
                fail "pin $name has no partner $source"
                continue
            }
            set x [lindex [pin_center $name] 0]
            set source_x [lindex [pin_center $source] 0]
            if {abs($x - ($width - $source_x)) > 1} {
                fail [format "pin %s is at x = %.3f um, W - x of %s is %.3f um" $name [microns $x] $source [microns [expr {$width - $source_x}]]]
            }
            incr mirrored
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match chain_west_* $name]} {
            set partner [string map {chain_west_ chain_east_} $name]
            if {[$block findBTerm $partner] eq "NULL"} {
                set partner [string map {chain_west_ chain_east_ valid ready ready valid} $name]
            }
            if {[lindex [pin_center $name] 1] != [lindex [pin_center $partner] 1]} {
                fail "pins $name and $partner are at different heights"
            }
        }
    }
    puts "$mirrored mirrored pins checked"
}

# Check the macros
# ASAP7 rows are FinFET rows, so no macro may be turned a quarter turn.
# The north row of tiles is mirrored, and every channel is 10 um or less.
puts "checking macros"
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        fail "macro [$inst getName] is placed $orient"
    }
    if {[$master getName] eq "svu_tile"} {
        lappend tiles $inst
    }
}
if {$::env(DESIGN_NAME) eq "svu_top"} {
    if {[llength $tiles] != 8} {
        fail "[llength $tiles] tiles, the floorplan has 8"
    }
    set rows [lsort -unique -integer [lmap tile $tiles {[$tile getBBox] yMin}]]
    if {[llength $rows] != 2} {
        fail "the tiles stand in [llength $rows] rows, the floorplan has 2"
    }
    foreach tile $tiles {
        set expected [expr {[[$tile getBBox] yMin] == [lindex $rows 0] ? "R0" : "MY"}]
        if {[$tile getOrient] ne $expected} {
            fail "tile [$tile getName] is placed [$tile getOrient], its row is placed $expected"
        }
    }
    foreach tile $tiles {
        set box [$tile getBBox]
        set nearest_x ""
        set nearest_y ""
        foreach other $tiles {
            set other_box [$other getBBox]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
                set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
                if {$nearest_x eq "" || $gap < $nearest_x} { set nearest_x $gap }
            }
            if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]} {
                set nearest_y [microns [expr {[$other_box yMin] - [$box yMax]}]]
            }
        }
        foreach gap [list $nearest_x $nearest_y] {
            if {$gap ne "" && $gap > 10} {
                fail [format "tile %s has a channel of %.2f um" [$tile getName] $gap]
            }
        }
    }
}

# Check the scan chains
# Every flop is a scan flop, and each chain runs from its scan_in pin
# through SI and QN to its scan_out pin, through any buffers that port
# buffering and repair put in.
puts "checking scan chains"
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
if {$scan_flops == 0} {
    fail "no scan flop"
}

# Find the next scan flop or the scan output behind a net
proc chain_step {net out} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out} {
                return [list out $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return {}
}

set chained 0
foreach chain $::env(SCAN_CHAINS) {
    set index [lindex [split $chain :] 0]
    set out "scan_out\[$index\]"
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [chain_step $net $out] kind object
        if {$kind eq "out"} {
            set reached 1
            break
        } elseif {$kind eq "flop"} {
            incr length
            set net [[$object findITerm QN] getNet]
        } else {
            break
        }
    }
    if {!$reached} {
        fail "chain $index does not reach $out"
    }
    incr chained $length
    puts "chain $index: $length flops"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}

# Write the verdict
set channel [open $::env(STAGE_OUTPUT) w]
if {[llength $failures]} {
    puts $channel "FAIL\n[join $failures \n]"
    close $channel
    puts "[llength $failures] checks failed"
    exit 1
}
puts $channel [format "PASS settings, layers, utilization %.1f%%, SLVT %.1f%%, pins, macros and %d scan flops on chains" $utilization $slvt_share $scan_flops]
close $channel
puts "all checks passed"
