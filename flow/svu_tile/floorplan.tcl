# Lane tile floorplan

source flow/scripts/load.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Size the core
# The die width is an odd multiple of 0.216 um. Then both W - x and x sit
# on the 48 nm M5 track grid, so a mirrored pin lands on a track, and the
# core stays a whole number of 54 nm sites.
set margin $::env(CORE_MARGIN)
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set die_width [expr {(2 * round(($core_width + 2 * $margin) / 0.432 - 0.5) + 1) * 0.216}]
set core_height [expr {0.27 * round($core_area / ($die_width - 2 * $margin) / 0.27)}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, die %.3f x %.3f um, utilization %.1f%%" $cell_area $die_width $die_height \
    [expr {100 * $cell_area / ($die_width - 2 * $margin) / $core_height}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place a group of pins along an edge
# South and north pins sit on M5 tracks, west and east pins on M4 tracks.
# A north pin may mirror a south pin at W - x.
proc place_group {names edge start step} {
    global die_width die_height pin_positions
    set position $start
    foreach name $names {
        switch $edge {
            south { place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $position $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
            west { place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $die_width $position] -pin_size {0.192 0.024} -force_to_die_boundary }
        }
        dict set pin_positions $name $position
        set position [expr {$position + $step}]
    }
    return $position
}

# List a group's port names in bus order
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Mirror a south group onto another edge
proc mirror_group {names sources edge} {
    global die_width pin_positions
    foreach name $names source $sources {
        set position [expr {$die_width - [dict get $pin_positions $source]}]
        place_group [list $name] $edge $position 0
    }
}

# Set the south pin pitch
# The west half of the south edge holds the tile's own ports, with a gap of
# ten tracks between groups. The pitch is the widest whole number of M5
# tracks that fits them.
set track 0.048
set gap [expr {10 * $track}]
set chain_south [ports chain_south_valid chain_south_data* chain_south_ready]
set weight [ports weight_valid weight_data* weight_credit]
set control [ports control_start control_segments* control_rows*]
set reset [ports core_rst_n]
set scan [ports scan_en scan_in* scan_out*]
set result [ports result_valid result_data*]
set own_count [llength [concat $chain_south $weight $control $reset $scan $result]]
set half_tracks [expr {int(($die_width / 2 - $margin - 7 * $gap) / $track)}]
set step [expr {$track * max(2, $half_tracks / $own_count)}]
puts [format "south pin pitch %.3f um for %d pins" $step $own_count]

# Place the south pins of the tile's own ports
set position [expr {0.012 + $track * ceil($margin / $track)}]
foreach group [list $chain_south $weight $control $reset $scan $result] {
    set position [expr {[place_group $group south $position $step] + $gap}]
}

# Place the clock pin at the middle of the south edge
place_group [ports core_clk] south [expr {0.012 + $track * round($die_width / 2 / $track)}] 0

# Place the feedthrough pins
# Each feedthrough runs straight up the tile: its south and north pins sit
# at W - x, where x is the pin that it feeds, or is fed by, in the tile
# above. The tile above is mirrored, so W - x is where that pin lands.
mirror_group [ports ft_south_weight_valid ft_south_weight_data* ft_south_weight_credit] $weight south
mirror_group [ports ft_north_weight_valid ft_north_weight_data* ft_north_weight_credit] $weight north
mirror_group [ports ft_south_result_valid ft_south_result_data*] $result south
mirror_group [ports ft_north_result_valid ft_north_result_data*] $result north
mirror_group [ports ft_north_control_start ft_north_control_segments* ft_north_control_rows*] $control north
mirror_group [ports ft_north_rst_n] $reset north
mirror_group [ports ft_south_scan_in* ft_south_scan_out*] [ports scan_in* scan_out*] south
mirror_group [ports ft_north_scan_en ft_north_scan_in* ft_north_scan_out*] $scan north

# Place the chain output to the tile above
# chain_north feeds chain_south of the mirrored tile above, so it sits at
# W - x of chain_south.
mirror_group [ports chain_north_valid chain_north_data* chain_north_ready] $chain_south north

# Place the west and east chain pins at the same heights
set west [ports chain_west_valid chain_west_data* chain_west_ready]
set east [ports chain_east_valid chain_east_data* chain_east_ready]
set side_step [expr {4 * $track}]
set side_start [expr {0.012 + $track * round(($die_height - [llength $west] * $side_step) / 2 / $track)}]
place_group $west west $side_start $side_step
place_group $east east $side_start $side_step

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

write_db $::env(STAGE_OUTPUT)
