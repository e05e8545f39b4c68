# Route ECO on the routed database

# Time the built tree
# Read the constraints only once the parasitics are in. The port budgets
# count from the register nearest the mean clock arrival, which is chosen
# as the SDC is read, and read before the SPEF it is chosen on timing
# without wires.
set ::clock_tree_built 1
set read_constraints 0
source flow/scripts/load.tcl
source flow/scripts/hold.tcl

set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# Choose the pass
# While the route's SPEF is the source of parasitics, the resizer gives a
# net that it creates no wire at all: on R16's routed top a buffer put
# before a load with 25 fF of wire left that wire on the old net and read
# 0 fF on the new one. Each repair is judged on ideal new wires, and the
# reroute then costs setup (R16: -58.6 ps at SS through a weak repeater on
# core_rst_n's net, which the setup repair had not seen). Each pass
# starts in a session of its own from the previous pass's extracted SPEF.
# The first splits slow clock leaves, puts a repeater halfway along slow
# point-to-point nets, drives slow nets harder and repairs slew, hold and
# setup. The second does the same for what is left, but
# repairs setup by sizing alone, which keeps each net and so its
# extracted wire. Its new slew, hold and clock buffers still read as
# ideal wires (on R16's routed top a second pass read +14.0 ps of setup
# where its reroute gave -13.8 ps), so the third pass adds no buffer but
# hold buffers, and sizes cells for slew and setup. The clock pass runs
# after the layer stage, the last reroute, and balances the clock tree on
# its routed wires by the level's own script, then repairs hold and sizes.
set pass [setting ECO_PASS 1]
set moves [dict get {1 {split repeat drive design hold setup} 2 {split repeat drive design hold size} 3 {drive hold size}
    clock {clock hold size}} $pass]
puts "route ECO: pass $pass: $moves"
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set started [clock seconds]

# Report the worst slack at each corner
proc report_slack {step} {
    foreach corner $::corners {
        set line [format "route ECO %-8s %-4s corner:" $step $corner]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
            append line [format "  %s WNS %.1f ps" $check [get_property [lindex $paths 0] slack]]
        }
        puts $line
    }
}

# List a net's pins by name
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Read the route's parasitics at each corner
# Extraction in this session would strip the router's minimum-area patches
# from every wire before the database is written, so the timing starts from
# the SPEF that the route stage wrote beside its database. Read once for
# all corners, it left fast-corner hold several picoseconds off sign-off's.
set input_spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $input_spef]} {
    error "route ECO: $input_spef is missing, run the route stage again"
}
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_slack routed

# Collect the nets of the route's markers
# A marker names its nets as net:NAME on its srcs line. A marker without a
# signal net cannot be mended here and is counted as left.
set input_report $reports/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt
if {![file exists $input_report]} {
    error "route ECO: $input_report is missing, run the previous stage again"
}
set marked {}
set markers 0
set netless 0
set channel [open $input_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    # Split on blanks, since the names keep their escaped brackets
    set found 0
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set found 1
        if {$name ni $marked} {
            lappend marked $name
        }
    }
    if {!$found} {
        incr netless
    }
}
close $channel
puts "route ECO: $markers markers before, on [llength $marked] signal nets"

# Record the cells, connections and routed nets before repair
set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set connections {}
set routed {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set routed [$net getName] 1
    }
}

# Balance the clock tree
# The level's script swaps cells in place, before the global route opens
# for the edits: a cell swapped while it is open loses its nets' wires
# (on R22's routed top the clock pass found all 13 nets of the tile
# branch without wires after its trial swaps), and the nets would be
# routed again on wires that the choice was not timed on.
if {"clock" in $moves} {
    source $::env(CLOCK_ECO_SCRIPT)
}

# Open the global route for the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
foreach adjustment $::env(ROUTING_ADJUSTMENT) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental

# Split slow clock leaves
# A leaf whose registers lie on both sides of an SRAM is routed around the
# SRAM's end. In R15 one such leaf ran 120 um down and back, and its
# registers saw 228 ps of clock slew at TT against 60 ps. The registers
# across the macro from the leaf's driver, or else the farther half, get
# a clock buffer of their own at their center.
proc crosses_macro {macros x1 y1 x2 y2} {
    foreach box $macros {
        lassign $box left bottom right top
        if {min($y1, $y2) > $bottom && max($y1, $y2) < $top
            && min($x1, $x2) < $left && max($x1, $x2) > $right} {
            return 1
        }
        if {min($x1, $x2) > $left && max($x1, $x2) < $right
            && min($y1, $y2) < $bottom && max($y1, $y2) > $top} {
            return 1
        }
    }
    return 0
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# The flow reads the worst of SS and FF, and the slew of a long leaf is
# mostly its wire's, so 50 ps leaves a margin to the 60 ps limit at TT.
set split_slew 50.0
set split 0
foreach net [expr {"split" in $moves ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }

    # Take leaves that drive registers only
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        } else {
            set sinks {}
            break
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        continue
    }

    # Measure the clock slew at the registers
    set slew 0.0
    set registers {}
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lassign [$iterm getAvgXY] found x y
        lappend registers [list $pin $x $y $iterm]
    }
    if {$slew <= $split_slew} {
        continue
    }

    # Choose the far registers
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    set distances {}
    foreach register $registers {
        lassign $register pin x y
        if {[crosses_macro $macros $x0 $y0 $x $y]} {
            lappend far $register
        }
        lappend distances [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    if {[llength $far] == 0} {
        set order [lsort -real -indices $distances]
        set far [lmap index [lrange $order [expr {[llength $registers] / 2}] end] {lindex $registers $index}]
    }

    # Buffer them at their center
    # Pass the pins as objects, since a list of names with escaped
    # brackets finds none.
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach register $far {
        lassign $register pin x y
        incr sum_x $x
        incr sum_y $y
        lappend pins $pin
    }
    set count [llength $far]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]

    # Hang a split leaf's far registers on the leaf above it
    # A second buffer in series put one register of run R25 about 35 ps
    # after every other split register, which set the array's skew, so the
    # new buffer goes on the net that feeds the earlier split instead.
    set split_net $net
    set driver_inst [$driver getInst]
    if {[string match clock_split* [$driver_inst getName]]} {
        set split_net [[$driver_inst findITerm A] getNet]
        foreach register $far {
            set iterm [lindex $register 3]
            $iterm disconnect
            $iterm connect $split_net
        }
    }
    insert_buffer -net [get_nets [$split_net getName]] -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
        -location $location -buffer_name clock_split -net_name clock_split_net
    puts [format "route ECO: split %s, %d of %d registers behind a buffer on %s, %.0f ps of clock slew" \
        [$net getName] $count [llength $sinks] [$split_net getName] $slew]
    if {[llength [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]]]] != $count + 1} {
        error "route ECO: the buffer of [$net getName] did not take its registers"
    }
    incr split
}
puts "route ECO: $split clock leaves split[expr {"split" in $moves ? {} : {, as the earlier passes split them}}]"

# Put a repeater halfway along slow point-to-point nets
# The first pass of R17 showed the resizer's slew repair on the slowest
# setup path: core_rst_n's route runs 129 um from one buffer to the next
# with 253 ps of slew at SS, and the repair put its repeater near the
# driver, so the wire after it still took 100 ps and setup fell from +4.9
# to -31.2 ps. A net with one load whose slew is over the limit less the
# margin gets a strong buffer halfway between its driver and its load,
# which halves the wire's length on each side. A midpoint inside a macro
# moves along the net's longer side to the nearer of the macro's two edges
# there, 1 um outside it; one that still lies in a macro is left to the
# slew repair below.
set repeat_limit 225.0
set repeated 0
if {"repeat" in $moves} {
    set slow {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
            continue
        }
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $repeat_limit} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[llength [get_pins -of_objects $net]] == 2 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            dict set slow [get_full_name $net] [list $net $pin]
        }
    }
    dict for {name entry} $slow {
        lassign $entry net pin
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set points {}
        foreach end [list $driver $pin] {
            set iterm [sta::sta_to_db_pin $end]
            if {$iterm eq "NULL"} {
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend points $x $y
        }
        if {[llength $points] != 4} {
            puts "route ECO: no repeater on $name, its pins were not found"
            continue
        }
        lassign $points x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set clear [ord::microns_to_dbu 1.0]
        foreach box $macros {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                if {abs($x2 - $x1) >= abs($y2 - $y1)} {
                    set moves_out [list [expr {$x - $left}] [list [expr {$left - $clear}] $y] \
                        [expr {$right - $x}] [list [expr {$right + $clear}] $y]]
                } else {
                    set moves_out [list [expr {$y - $bottom}] [list $x [expr {$bottom - $clear}]] \
                        [expr {$top - $y}] [list $x [expr {$top + $clear}]]]
                }
                set nearest [lindex [lsort -integer -stride 2 -index 0 $moves_out] 1]
                lassign $nearest x y
                break
            }
        }
        set inside 0
        foreach box $macros {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set inside 1
            }
        }
        if {$inside} {
            puts "route ECO: no repeater on $name, its midpoint lies in a macro"
            continue
        }
        insert_buffer -net $net -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_SL \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_repeater -net_name eco_repeater_net
        puts [format "route ECO: repeater halfway along %s, %.0f um from driver to load" $name \
            [ord::dbu_to_microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]]
        incr repeated
    }
}
puts "route ECO: $repeated repeaters put halfway along slow nets"

# Drive slow nets harder
# The resizer's slew repair places its buffers by a Steiner estimate of
# the wire and left nets alone whose routed wire runs around an SRAM: on
# R16's routed top a BUFx5_ASAP7_75t_L drove 12 result collector
# registers at 361 ps of slew through two passes of repair_design. A
# buffer or inverter that drives a pin over the limit less the margin is
# replaced by the strongest of its kind. Sizing keeps the net, so the
# extracted wire still holds for it.
set drive_limit 225.0
set strongest {BUF BUFx16f_ASAP7_75t_SL INV INVx13_ASAP7_75t_SL}
set driven 0
if {"drive" in $moves} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
            continue
        }
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $drive_limit} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV)x} $master -> kind] || $master eq [dict get $strongest $kind]} {
            continue
        }
        replace_cell $cell [dict get $strongest $kind]
        puts "route ECO: drive $name with [dict get $strongest $kind], was $master"
        incr driven
    }
}
puts "route ECO: $driven drivers of slow nets made stronger"

# Repair slew and capacitance on the routed wires
# The global route's repair judged estimated wires, and R15's routed top
# then broke the 250 ps slew limit on 131 pins at SS. The margin covers
# the difference between the route's SPEF and sign-off's extraction.
# A repeater drives the wire that the router will lay, but the resizer
# picks the weakest buffer that meets the limit on an ideal new wire: in
# R16 a BUFx2_ASAP7_75t_L on core_rst_n's 25 fF wire slewed at 138 ps and
# cost the next buffer 142 ps. The two weakest sizes are kept out of this
# repair.
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
if {"design" in $moves} {
    set_dont_use $weak_buffers
    repair_design -slew_margin 10
    unset_dont_use $weak_buffers
}

# Repair setup and hold at both corners
# The kit's hold buffers (HB) are freed as in the earlier stages. Hold
# repair keeps 20 ps of setup slack, since it too judges its buffers'
# new wires as ideal. The later passes size cells for setup with 20 ps of
# margin, the closure margin of 10 ps and as much again for the gap to
# sign-off's count, and add no buffer, pin swap or clone, each of which
# makes a net that the SPEF does not have. They size ahead of the hold
# repair, since on the tile's routed database sizing after it sped up
# port paths that the repair had just delayed (hold at FF from +7.0 to
# +1.5 ps).
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
if {"size" in $moves} {
    repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffering -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal
}
if {"hold" in $moves} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 20
}
if {"setup" in $moves} {
    repair_timing -setup -repair_tns 100
}

# Mend the hold misses that the repair left
# On the tile's routed database the repair left port paths at FF short of
# the margin and inserted nothing (RSZ-0064), although their setup slack
# at SS was 200 ps, because a buffer on the shared net would also have
# delayed loads with little setup slack. Each such register gets a delay
# cell ahead of its data pin alone, when its own setup slack at SS covers
# the pass's setup margin and the cell's delay there.
set mend_cell HB1xp67_ASAP7_75t_R
set mend_setup 60.0
set mended 0
for {set round 0} {"hold" in $moves && $round < 3} {incr round} {
    set short {}
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $::env(HOLD_MARGIN)] {
            set pin [get_property $path endpoint]
            dict set short [get_full_name $pin] $pin
        }
    }
    set added 0
    dict for {name pin} $short {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
        if {$setup < $mend_setup} {
            puts [format "route ECO: hold at %s left, setup slack %.1f ps" $name $setup]
            continue
        }
        insert_buffer -load_pins $pin -buffer_cell $mend_cell \
            -buffer_name hold_mend -net_name hold_mend_net
        incr added
    }
    incr mended $added
    if {$added == 0} {
        break
    }
}
puts "route ECO: $mended delay cells put ahead of registers that the hold repair left"
report_slack mended

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} {
        continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# List a master's pin and obstruction shapes on routing and cut layers
# The kit's threshold-voltage twins differ only in their implant
# obstructions (SLVTN against RVTN, for example), which the router does
# not read.
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Find the cells whose pins are new or moved
# A cell that changed only its threshold voltage keeps every shape of its
# pins, so its nets keep their wires.
set changed {}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set now [list [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
    } elseif {[dict get $cells $name] eq $now} {
        continue
    } elseif {[lrange [dict get $cells $name] 1 end] eq [lrange $now 1 end]
              && [master_shapes [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]] eq [master_shapes $master]} {
        incr swapped
        continue
    } else {
        incr resized
    }
    dict set changed $name 1
}
puts "route ECO: $added cells added, $resized resized or moved, $swapped swapped in place"

# Collect the nets to reroute
# The resizer rebuilds some nets that it only tried to change, and these
# come back without their wires.
set touched {}
set rebuilt 0
set spread 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set reroute [expr {$name in $marked || ![dict exists $connections $name]}]
    if {!$reroute && [dict get $connections $name] ne [net_pins $net]} {
        set reroute 1
    }
    if {!$reroute && [dict exists $routed $name] && [$net getWire] eq "NULL"} {
        incr rebuilt
        set reroute 1
    }
    foreach iterm [$net getITerms] {
        if {$reroute} {
            break
        }
        set reroute [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$reroute} {
        lappend touched $net
        set span [$net getTermBBox]
        set spread [expr {$spread + [$span dx] + [$span dy]}]
    }
}
puts [format "route ECO: %d nets to reroute (%d rebuilt by the resizer) over %.0f um of half-perimeter, %d s into the stage" \
    [llength $touched] $rebuilt [expr {$spread / 1000.0}] [expr {[clock seconds] - $started}]]

# Route the touched nets again
# A pass that touched no net, as the clock pass does when it only swaps
# threshold voltages and finds no hold to repair, writes an empty marker
# report, since the router stops with an error on an empty list.
if {[llength $touched] == 0} {
    set channel [open $reports/${stage}_drc.rpt w]
    close $channel
    puts "route ECO: no net to route again"
} else {
    # Remove the touched nets' wires
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Put every other net's wire and guides aside
    # The global router destroys the wire of each net that it routes again,
    # and it takes more nets than were touched. The detailed router rewrites
    # every attached wire. Detached ahead of the repair, the wires did not
    # survive the detailed router, so the resizer must see them in place.
    set held [detach_nets [$block getNets]]

    # Route the touched nets globally
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt
    foreach net $touched {
        if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
            error "route ECO: [$net getName] has no route guides"
        }
    }

    # Hold every other net as special wiring
    hold_nets $held
    puts "route ECO: [expr {[llength $held] / 3}] nets held as special wiring"

    # Drop the stored access points
    # The router crashes writing its own access points over stored ones when
    # most pins are on special nets.
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }

    # Route the touched nets
    # A marker that the router leaves against a held net is left to the next
    # stage, which routes the marked nets again in a session of its own. A
    # second detailed_route in this session lost the pin access of a net
    # released from the held wiring (DRT-0215, DRT-0218).
    set end_iteration [setting ROUTE_END_ITERATION]
    set end_arguments [expr {$end_iteration eq "" ? {} : [list -droute_end_iter $end_iteration]}]
    set routing [clock seconds]
    file delete $reports/${stage}_drc.rpt
    detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1 {*}$end_arguments
    puts "route ECO: detailed route took [expr {[clock seconds] - $routing}] s"
    release_nets $held
}

# Count what is left
set unrouted {}
foreach net $touched {
    if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {![file exists $reports/${stage}_drc.rpt]} {
    error "route ECO: the router wrote no marker report"
}
lassign [read_markers $reports/${stage}_drc.rpt] markers_left marked_nets
puts "route ECO: [llength $touched] nets rerouted, $markers_left markers left on [llength $marked_nets] nets, [llength $unrouted] nets unrouted"

# Write the database before extraction
# Extraction drops the router's minimum-area patches from the database.
write_db $::env(STAGE_OUTPUT)

# Report the routed design
check_antennas -report_file $reports/${stage}_antennas.rpt
source flow/scripts/extract.tcl
foreach corner $corners {
    read_spef -corner $corner $spef
}
source flow/scripts/report.tcl
report_slack repaired
puts "route ECO: [expr {[clock seconds] - $started}] s"

# Fail on unrouted nets
# The database is renamed, so that no later stage takes it up.
if {$netless > 0 || [llength $unrouted] > 0} {
    file rename -force $::env(STAGE_OUTPUT) [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    foreach name $unrouted {
        puts "route ECO: unrouted $name"
    }
    error "route ECO: [llength $unrouted] nets unrouted and $netless markers of the route without a signal net"
}
