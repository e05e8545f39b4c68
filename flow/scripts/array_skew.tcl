# Clock arrival across the array

set clock_name core_clk
set clock [get_clocks $clock_name]


puts "RESULT clock $clock_name propagated [get_property $clock is_propagated]"
sta::worst_slack_cmd max

# Count the buffers and inverters of the clock network
# A placed database before clock tree synthesis has none, and its
# propagated arrivals are those of one unbuffered net, not of a tree.
puts "== counting clock buffers and inverters"
set tree [dict create top 0]
foreach tile $tile_names {
    dict set tree $tile 0
}
foreach cell [get_cells -hierarchical * -filter "is_buffer == 1 || is_inverter == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin] && $clock_name in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
            dict incr tree [owner [get_full_name $cell]]
        }
    }
}
dict for {group count} $tree {
    puts "RESULT tree $group buffers $count"
}

# Find the active edge of a register's clock pin
proc active_edge {vertex} {
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# Take the clock latency at a pin
# The latency is the arrival less the time of the source edge that caused
# it, taken early and late. Their mean is returned, so that the early and
# late derates of the SDC cancel.
proc latency {pin {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set edge [active_edge $vertex]
    }
    if {$edge eq ""} {
        error "[get_full_name $pin] has no clock-to-output arc"
    }
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} {
                continue
            }
            if {$name ne $::clock_name} {
                continue
            }
            set source [$::clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set value [expr {1e12 * ([$path arrival] - $source)}]
            if {$side eq "min"} {
                lappend early $value
            } else {
                lappend late $value
            }
        }
        $paths finish
    }
    if {![llength $early] || ![llength $late]} {
        error "[get_full_name $pin] has no arrival of $::clock_name"
    }
    return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}

# Take the latency at each tile's clock pin
# The pin is hierarchical and has no timing node of its own, so its
# latency is taken at the earliest cell input behind it. That adds the
# tile's short wire from its pin, which is the same in every copy. A pin
# that the top leaves unconnected has no arrival and is reported missing.
puts "== taking the $clock_name latency at the tiles' clock pins"
set tile_clock_port core_clk
foreach tile $tile_names {
    set name $tile/$tile_clock_port
    set hierarchical [get_pins -quiet $name]
    set inside [get_nets -quiet $name]
    if {![llength $hierarchical] || ![llength $inside]} {
        puts "RESULT tile_pin $name missing no such pin"
        continue
    }
    set earliest ""
    foreach load [get_pins -quiet -of_objects $inside -filter "direction == input"] {
        if {[sta::Pin_is_hierarchical $load] || [catch {latency $load rise} value]} {
            continue
        }
        if {$earliest eq "" || $value < [lindex $earliest 0]} {
            set earliest [list $value [get_full_name $load]]
        }
    }
    if {$earliest eq ""} {
        puts "RESULT tile_pin $name missing no $clock_name arrival behind the pin"
        continue
    }
    puts [format "RESULT tile_pin %s latency %.1f at %s" $name {*}$earliest]
}

# Take the latency at every register clock pin
puts "== taking the $clock_name latency at every register"
set groups [dict create]
set memories {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set value [latency $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        lappend memories [get_full_name $pin] $value
        continue
    }
    dict lappend groups [owner [get_full_name $cell]] [list $value [get_full_name $pin]]
}

# Summarize each group and the array
proc summary {label members} {
    set sorted [lsort -real -index 0 $members]
    set total 0.0
    foreach member $sorted {
        set total [expr {$total + [lindex $member 0]}]
    }
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    puts [format "RESULT group %s registers %d min %.1f max %.1f mean %.1f skew %.1f earliest %s latest %s" \
        $label [llength $sorted] $low $high [expr {$total / [llength $sorted]}] [expr {$high - $low}] $low_pin $high_pin]
}

set everything {}
foreach group [concat top $tile_names] {
    if {![dict exists $groups $group]} {
        error "no $clock_name register found in $group"
    }
    summary $group [dict get $groups $group]
    lappend everything {*}[dict get $groups $group]
}
summary array $everything
foreach {pin value} $memories {
    puts [format "RESULT memory %s latency %.1f" $pin $value]
}
puts "== done"
