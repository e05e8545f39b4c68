# Clock tree measures and delay

# Find the sta pin of an odb instance
proc sta_pin {inst terminal} {
    set pin [sta::find_pin "[string map {\\ {}} [$inst getName]]/$terminal"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin [$inst getName]/$terminal"
    }
    return $pin
}

# Measure each branch of a clock
# A branch is the net at a register clock pin. The result maps each
# branch to its count of registers and its mean latency (ps) by corner.
proc branch_latencies {clock} {
    set latencies [::clock_arrival::latencies {svu_tile fakeram_256x128 fakeram_256x64}]
    set sums {}
    dict for {pin corners} [dict get $latencies $clock] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend sums $net $corners
    }
    set branches {}
    dict for {net list} $sums {
        set slow 0.0
        set fast 0.0
        foreach corners $list {
            set slow [expr {$slow + [dict get $corners slow]}]
            set fast [expr {$fast + [dict get $corners fast]}]
        }
        set count [llength $list]
        dict set branches $net [list count $count slow [expr {1e12 * $slow / $count}] fast [expr {1e12 * $fast / $count}]]
    }
    return $branches
}

# Measure the latency of one clock pin (ps) by corner
proc pin_latency {pin clock} {
    sta::worst_slack_cmd max
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict map {corner time} [dict get $at $clock] {expr {1e12 * $time}}]
}

# Put delay cells ahead of an instance's clock input
# The largest cells that fit the gap go first, then the one nearest the
# rest. The delays are what each cell added at SS ahead of a clock
# buffer, its slow edge into that buffer included, rounded up so that a
# round falls short rather than overshoots.
set delay_cells {HB4xp67_ASAP7_75t_SL 62 HB3xp67_ASAP7_75t_SL 52 HB2xp67_ASAP7_75t_SL 42 HB1xp67_ASAP7_75t_SL 33 BUFx2_ASAP7_75t_SL 22}
set delay_count 0
proc delay_input {inst terminal gap} {
    set location [$inst getLocation]
    return [delay_pins [list [sta_pin $inst $terminal]] [expr {[lindex $location 0] / 1000.0}] \
        [expr {[lindex $location 1] / 1000.0}] $gap]
}

# Put delay cells ahead of a set of load pins on one net
proc delay_pins {pins x y gap} {
    global delay_cells delay_count
    set chosen {}
    set left $gap
    foreach {cell delay} $delay_cells {
        while {$left >= $delay} {
            lappend chosen $cell
            set left [expr {$left - $delay}]
        }
    }
    set best ""
    set best_error $left
    foreach {cell delay} $delay_cells {
        if {abs($left - $delay) < $best_error} {
            set best $cell
            set best_error [expr {abs($left - $delay)}]
        }
    }
    if {$best ne ""} {
        lappend chosen $best
    }
    set added 0.0
    foreach cell $chosen {
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $cell \
            -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net
        incr delay_count
        set added [expr {$added + [dict get $delay_cells $cell]}]
    }
    return $added
}

# Find the driver and clock input of a branch
proc branch_input {net} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    return [list $driver [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

# Find the net at the clock input of a net's driver
# The clock port's own net has none.
proc parent_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return ""
    }
    lassign [branch_input $net] driver terminal
    return [[$driver findITerm $terminal] getNet]
}

# Take the smallest value of the leaves below each net of the tree
# Each leaf is a net and a value. The result holds that smallest value
# and the parent of every net above a leaf, and those nets from the root
# down.
proc tree_minimum {leaves} {
    set least {}
    set parents {}
    foreach leaf $leaves {
        lassign $leaf net value
        while {$net ne "" && [llength [$net getBTerms]] == 0} {
            if {![dict exists $least $net] || $value < [dict get $least $net]} {
                dict set least $net $value
            }
            set parent [parent_net $net]
            dict set parents $net $parent
            set net $parent
        }
    }
    set ordered {}
    dict for {net value} $least {
        set depth 0
        for {set up [dict get $parents $net]} {[dict exists $parents $up]} {set up [dict get $parents $up]} {
            incr depth
        }
        lappend ordered [list $depth $net]
    }
    return [list $least $parents [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]]
}

# Sum what the nets above a net already took
proc taken_above {net parents taken} {
    set above 0.0
    for {set up [dict get $parents $net]} {[dict exists $parents $up]} {set up [dict get $parents $up]} {
        if {[dict exists $taken $up]} {
            set above [expr {$above + [dict get $taken $up]}]
        }
    }
    return $above
}

# Delay branches up to a target latency
# Each leaf is a net and its latency at the slow corner. Every net of the
# tree takes the smallest gap of the leaves below it, less what its
# ancestors already took, so common delay goes as high as it can.
proc balance {leaves target} {
    lassign [tree_minimum [lmap leaf $leaves {list [lindex $leaf 0] [expr {$target - [lindex $leaf 1]}]}]] \
        gaps parents ordered
    set added {}
    foreach net $ordered {
        set gap [expr {[dict get $gaps $net] - [taken_above $net $parents $added]}]
        if {$gap > 10.0} {
            lassign [branch_input $net] driver terminal
            dict set added $net [delay_input $driver $terminal $gap]
        }
    }
    return [dict size $added]
}
