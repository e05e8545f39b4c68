# Flat timing of the array

set search_limit 200000

# Find the tile copies
set tile_cells [get_cells -filter "ref_name == svu_tile" *]

# Collect the tiles' registers and output pins
puts "== sorting registers by tile"
set registers [dict create]
foreach cell [all_registers -cells] {
    dict lappend registers [owner [get_full_name $cell]] $cell
}
set tile_registers {}
foreach tile $tile_names {
    if {![dict exists $registers $tile]} {
        error "$tile holds no register"
    }
    lappend tile_registers {*}[dict get $registers $tile]
}
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]

# Report the clocks
foreach clock [all_clocks] {
    puts "RESULT clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# Report all paths
foreach check {max min} name {setup hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    set failing [sta::endpoint_violation_count $check]
    puts [format "RESULT all %s wns %.1f tns %.1f failing %d" $name $wns $tns $failing]
}

# Name the failing endpoints, worst first
foreach check {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
        puts [format "RESULT failing %s slack %.1f from %s to %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Find the worst path to every endpoint
# Each path is read at once, because the next search frees it. A search
# that fills its limit may have left endpoints out, so it stops the run
# instead of reporting a count that is too low.
proc search {check keep_ports args} {
    set paths [find_timing_paths -path_delay $check -group_path_count $::search_limit \
        -endpoint_path_count 1 {*}$args]
    if {[llength $paths] >= $::search_limit} {
        error "a search returned $::search_limit paths, the limit, so some endpoints may be missing"
    }
    set found {}
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {!$keep_ports && [get_property $end is_port]} {
            continue
        }
        lappend found [list [get_property $path slack] $start $end]
    }
    return $found
}

# Print a class's count and worst path, and append that path's report
proc report_class {class check found} {
    set name [dict get {max setup min hold} $check]
    if {![llength $found]} {
        puts "RESULT class $class $name paths 0 worst none"
        return
    }
    lassign [lindex [lsort -real -index 0 $found] 0] slack start end
    puts [format "RESULT class %s %s paths %d worst %.1f from %s to %s" \
        $class $name [llength $found] $slack [get_full_name $start] [get_full_name $end]]
    set from $start
    if {![get_property $start is_port]} {
        set from [get_cells -of_objects $start]
    }
    set channel [open $::paths_file a]
    puts $channel "\n==== $class, $name, worst of [llength $found]"
    close $channel
    report_checks -path_delay $check -from $from -to $end -format full_clock_expanded -digits 1 >> $::paths_file
}

set channel [open $paths_file w]
puts $channel "Worst path of each class"
close $channel

foreach check {max min} {
    # Tile to tile
    # A path from a register in one tile to a register or clock gate in
    # another leaves its tile through an output pin. One that comes back
    # into its own tile would hide such paths at its endpoint, so it stops
    # the run.
    puts "== [dict get {max setup min hold} $check] paths between tiles"
    set paths {}
    foreach record [search $check 1 -from $tile_registers -through $tile_outputs] {
        lassign $record slack start end
        set from [owner [get_full_name $start]]
        set to [owner [get_full_name $end]]
        if {$to eq "top"} {
            continue
        }
        if {$to eq $from} {
            error "a path from [get_full_name $start] leaves $from and returns to [get_full_name $end]"
        }
        lappend paths $record
    }
    report_class tile_to_tile $check $paths

    # Feedthroughs of the south tiles
    puts "== [dict get {max setup min hold} $check] paths through the south tiles' feedthrough ports"
    set through [get_pins -quiet {g_column[*].u_south/ft_*}]
    if {![llength $through]} {
        error "no ft_ pin found on the south tiles"
    }
    report_class feedthrough $check [search $check 1 -through $through]

    # Clock crossings between registers
    foreach from {core_clk lite_clk} to {lite_clk core_clk} {
        puts "== [dict get {max setup min hold} $check] paths from $from to $to"
        set starts [all_registers -cells -clock $from]
        if {![llength $starts]} {
            error "no register is clocked by $from"
        }
        report_class [string map {_clk ""} ${from}_to_$to] $check [search $check 0 -from $starts -to [get_clocks $to]]
    }
}
puts "== done"
