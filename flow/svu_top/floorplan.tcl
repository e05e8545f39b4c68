# Vector unit floorplan

source flow/scripts/load.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc dbu {microns} {
    return [expr {round($microns * $::micron)}]
}

# Round up to the 0.432 um grid
# Tiles on this grid keep their M4 and M5 pins on the top's tracks, also
# when mirrored, and their corners on whole sites.
proc on_grid {microns} {
    return [expr {0.432 * ceil($microns / 0.432 - 1e-6)}]
}

# Measure the tile and the SRAMs
set tile_master [[ord::get_db] findMaster svu_tile]
set tile_width [expr {double([$tile_master getWidth]) / $micron}]
set tile_height [expr {double([$tile_master getHeight]) / $micron}]
set sram_width [expr {double([[[ord::get_db] findMaster fakeram_256x128] getWidth]) / $micron}]
set small_sram_height [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight]) / $micron}]

# Size the die
# Two rows of four tiles stand on the strip that holds the SRAMs and the
# top's own logic. Channels are TILE_CHANNEL wide, and the same width
# again, halved, frames the array on the west, east and north.
set channel $::env(TILE_CHANNEL)
set frame [on_grid [expr {$channel / 2}]]
set strip [on_grid $::env(STRIP_HEIGHT)]
set pitch_x [expr {$tile_width + $channel}]
set pitch_y [on_grid [expr {$tile_height + $channel}]]
set die_width [expr {2 * $frame + 4 * $tile_width + 3 * $channel}]
set die_height [expr {$strip + $pitch_y + $tile_height + $frame}]
set margin $::env(CORE_MARGIN)
puts [format "die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um" $die_width $die_height \
    [expr {$die_width / $die_height}] $tile_width $tile_height]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place and fix a macro by its RTL path
# The corner given is the lower left of the placed outline. Names from the
# flat netlist keep their brackets escaped.
proc place_block {path x y orientation} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $path]]
    if {$inst eq "NULL"} {
        error "no instance $path"
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
        error "$path landed at [$box xMin] [$box yMin]"
    }
}

# Place the tiles
# Column c holds tile c in the south row, placed R0, and tile 7 - c in the
# north row, mirrored (MY), so that every neighbor connection runs pin to
# pin across a channel.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$frame + $column * $pitch_x}]
    place_block g_column\[$column\].u_south $x $strip R0
    place_block g_column\[$column\].u_north $x [expr {$strip + $pitch_y}] MY
}

# Place the SRAMs upright in the strip
# Each tile column holds an SRAM at both ends with its pin edge facing
# the logic between them: MY at the west end, R0 at the east end. The two
# activation SRAMs stand stacked at the west end under tile 0, where the
# activation feeder drives the chain.
set sram_y [on_grid [expr {$margin + 2}]]
set west_ends {}
set east_ends {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$frame + $column * $pitch_x}]
    lappend west_ends [on_grid $x]
    lappend east_ends [expr {[on_grid [expr {$x + $tile_width - $sram_width}]] - 0.432}]
}
place_block g_activation_memory\[0\].u_sram.u_macro [lindex $west_ends 0] $sram_y MY

# Stack the second activation SRAM one M4 track above the first
# Its first read-data pin lies 0.048 um above its lower edge, and the kit
# keeps M4 wires 0.072 um from wide metal such as the lower SRAM's
# obstruction. Abutted, the wire on that pin left one router marker in
# runs R07 and R11. The gap of one track keeps the pins on M4 tracks and
# takes no more than that track from the channel under tile 0.
set upper_sram_y [expr {$sram_y + $small_sram_height + 0.048}]
place_block g_activation_memory\[1\].u_sram.u_macro [lindex $west_ends 0] $upper_sram_y MY

# Place the weight SRAMs
set slots [list [list [lindex $east_ends 0] R0] \
    [list [lindex $west_ends 1] MY] [list [lindex $east_ends 1] R0] \
    [list [lindex $west_ends 2] MY] [list [lindex $east_ends 2] R0] \
    [list [lindex $west_ends 3] MY]]
for {set memory 0} {$memory < 6} {incr memory} {
    lassign [lindex $slots $memory] x orientation
    place_block g_weight_memory\[$memory\].u_sram.u_macro $x $sram_y $orientation
}

# Keep a corridor free of logic along each SRAM's pin edge
# In run R14 the port slices crowded the channels between the SRAMs' pin
# edges, the global router needed 35 extra passes, and read-data nets of
# weight SRAM 2 took five times their length in detours. A soft blockage
# keeps the placer's cells out of a 5 um corridor beside the pins, and
# repair buffers may still go there.
set corridor [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set left [$box xMax]
        set right [expr {[$box xMax] + $corridor}]
    } else {
        set left [expr {[$box xMin] - $corridor}]
        set right [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
}

# Keep logic out of the channels between the backs of two SRAMs
# Each pair of weight SRAMs at a column boundary stands back to back with
# the pin edges facing away, and over an SRAM only M5 to M7 are free. A
# cell in the 10 um channel between their backs reaches anything only
# across an SRAM, where M6 is the one horizontal layer. In run R21 the
# placer put 553 to 861 cells into each of these channels, and the root
# nets of the result collector's twelve gated clocks for tile 3 crossed
# weight SRAM 5 on M6: the global route needed 47
# extra passes and 36% more wire than release 1.0's top
# (runs/r22_top_route.rst). A soft blockage keeps the placer's cells out,
# as along the pin edges.
set backs {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend backs [list [[$inst getBBox] xMin] $inst]
    }
}
set backs [lsort -integer -index 0 $backs]
foreach west [lrange $backs 0 end-1] east [lrange $backs 1 end] {
    set west [lindex $west 1]
    set east [lindex $east 1]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY"} {
        continue
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] \
        [expr {min([$west_box yMin], [$east_box yMin])}] [$east_box xMin] \
        [expr {max([$west_box yMax], [$east_box yMax])}]]
    $blockage setSoft
    puts [format "soft blockage between the backs of %s and %s: %.3f um wide" \
        [$west getName] [$east getName] [expr {double([$east_box xMin] - [$west_box xMax]) / $micron}]]
}

# Place the ports on the south edge
# The order follows the data flow from west to east: scan, the fill
# stream into the SRAMs, the core clock and reset, the result stream from
# the collector, and the AXI4-Lite port with its clock and reset.
set groups {}
foreach patterns {
    {scan_*}
    {fill_*}
    {core_clk core_rst_n}
    {result_*}
    {lite_clk lite_rst_n axil_* irq}
} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    lappend groups $names
}
set count [llength [concat {*}$groups]]
set track 0.048
set gap [expr {20 * $track}]
set step [expr {$track * floor(($die_width - 2 * $margin - 5 * $gap) / $count / $track)}]
set position [expr {0.012 + $track * ceil($margin / $track)}]
foreach names $groups {
    foreach name $names {
        place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary
        set position [expr {$position + $step}]
    }
    set position [expr {$position + $gap}]
}
puts [format "%d south pins at a pitch of %.3f um" $count $step]

write_db $::env(STAGE_OUTPUT)
