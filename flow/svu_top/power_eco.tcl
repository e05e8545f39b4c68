# Ground lines added to the routed top
#
# The VSS mesh starts 50 um from the die's lower and left edges, so the
# strip's lower edge reached VSS only up M7 straps to the first VSS M8
# bundle 41 um up, and the narrow activation SRAMs at the left edge drew
# their current up two or three such straps (Design review, LR-20). This
# stage adds VSS lines, each 1.6 um wide:
# - three M8 lines along the lower edge, below the first VDD bundle, and
#   three M9 lines along the left edge, left of the first VDD bundle, on
#   the mesh's 4 um pitch;
# - one line in the middle of each gap of M8 and of M9 between a VSS
#   bundle and its VDD neighbour, where the gap leaves 2.4 um on both
#   sides, so that every VSS bundle carries seven lines.
# Each new line joins every VSS M7 strap, M8 line and M9 line that it
# crosses through the grid's own via arrays. Only M8, M9 and the cuts V7
# and V8 change: the top's signals stay on M1 to M7, and each V7 array
# lands on an M7 strap that is already there, so no signal is routed
# again.
#
# EDGE_M8_Y and EDGE_M9_X (centre lines in um, from the die's corner)
# and GAP_LINES (0 or 1) change the lines for a trial.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

set m8_y [expr {[info exists ::env(EDGE_M8_Y)] ? $::env(EDGE_M8_Y) : {3.2 7.2 11.2}}]
set m9_x [expr {[info exists ::env(EDGE_M9_X)] ? $::env(EDGE_M9_X) : {4.4 8.4 12.4}}]
set half [um 0.8]
# Least distance from a new line to another net's shape on its layer
set clearance [um 2.4]

# Read the grid as the power stage built it
set vss [$block findNet VSS]
set wire ""
foreach sw [$vss getSWires] { if {$wire eq ""} { set wire $sw } }
if {$wire eq ""} { error "VSS has no special wire" }
set via78 ""
set via89 ""
foreach via [$block getVias] {
    if {[string match via7_8_544_1600_* [$via getName]]} { set via78 $via }
    if {[string match via8_9_1600_1600_* [$via getName]]} { set via89 $via }
}
if {$via78 eq "" || $via89 eq ""} { error "the grid's M7-M8 or M8-M9 via array is missing" }

# Special-wire shapes of every net on a layer, read once: {net xMin yMin xMax yMax}
proc layer_shapes {layer} {
    set boxes {}
    foreach net [$::block getNets] {
        foreach sw [$net getSWires] {
            foreach box [$sw getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
# The boxes of one net among those shapes
proc net_boxes {shapes net} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq $net} { lappend boxes [lrange $shape 1 end] }
    }
    return $boxes
}
set layer_shapes [dict create]
foreach layer {M7 M8 M9} { dict set layer_shapes $layer [layer_shapes $layer] }
set m7 [net_boxes [dict get $layer_shapes M7] VSS]
set m8 [net_boxes [dict get $layer_shapes M8] VSS]
set m9 [net_boxes [dict get $layer_shapes M9] VSS]
if {![llength $m7] || ![llength $m8] || ![llength $m9]} { error "VSS has no M7, M8 or M9 lines" }
# The new lines span the existing VSS lines of their layer
set m8_x0 [tcl::mathfunc::min {*}[lmap b $m8 {lindex $b 0}]]
set m8_x1 [tcl::mathfunc::max {*}[lmap b $m8 {lindex $b 2}]]
set m9_y0 [tcl::mathfunc::min {*}[lmap b $m9 {lindex $b 1}]]
set m9_y1 [tcl::mathfunc::max {*}[lmap b $m9 {lindex $b 3}]]

# Middle of each gap between a VSS line and the next supply line of the other net
# Lines are {low high net} along the axis across them.
proc gap_lines {layer axis} {
    set lines {}
    foreach shape [dict get $::layer_shapes $layer] {
        lassign $shape name x0 y0 x1 y1
        set type [[$::block findNet $name] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        lappend lines [expr {$axis eq "y" ? [list $y0 $y1 $name] : [list $x0 $x1 $name]}]
    }
    set lines [lsort -integer -index 0 [lsort -unique $lines]]
    set centres {}
    set need [expr {2 * $::half + 2 * $::clearance}]
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        lassign [lindex $lines $i] lo0 hi0 net0
        lassign [lindex $lines [expr {$i + 1}]] lo1 hi1 net1
        if {$net0 eq $net1 || "VSS" ni [list $net0 $net1]} continue
        if {$lo1 - $hi0 < $need} continue
        lappend centres [expr {($hi0 + $lo1) / 2}]
    }
    return $centres
}
if {[info exists ::env(GAP_LINES)] && !$::env(GAP_LINES)} {
    set gap8 {}
    set gap9 {}
} else {
    set gap8 [gap_lines M8 y]
    set gap9 [gap_lines M9 x]
}
puts "gap lines: [llength $gap8] on M8, [llength $gap9] on M9"
set m8_y [concat [lmap y $m8_y {um $y}] $gap8]
set m9_x [concat [lmap x $m9_x {um $x}] $gap9]

# Stop if a new line comes nearer than the clearance to another net
proc clear {layer box} {
    lassign $box x0 y0 x1 y1
    foreach shape [dict get $::layer_shapes $layer] {
        lassign $shape name sx0 sy0 sx1 sy1
        if {$name eq "VSS"} continue
        if {$sx0 < $x1 + $::clearance && $sx1 > $x0 - $::clearance &&
            $sy0 < $y1 + $::clearance && $sy1 > $y0 - $::clearance} {
            error "new $layer line $box lies within [ord::dbu_to_microns $::clearance] um of $name at $sx0 $sy0 $sx1 $sy1"
        }
    }
}

# A via array goes where a strap covers the crossing fully
proc covers {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1}]
}

set added {M8 0 M9 0 V7 0 V8 0}
set new8 {}
foreach yc $m8_y {
    set box [list $m8_x0 [expr {$yc - $half}] $m8_x1 [expr {$yc + $half}]]
    clear M8 $box
    odb::dbSBox_create $wire [$tech findLayer M8] {*}$box STRIPE
    lappend new8 $box
    dict incr added M8
    foreach strap $m7 {
        set xc [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
        set w [expr {[lindex $strap 2] - [lindex $strap 0]}]
        if {$w != [um 0.544]} continue
        if {![covers $strap [lindex $strap 0] [lindex $box 1] [lindex $strap 2] [lindex $box 3]]} continue
        if {$xc - $w / 2 < $m8_x0 || $xc + $w / 2 > $m8_x1} continue
        odb::dbSBox_create $wire $via78 $xc $yc STRIPE
        dict incr added V7
    }
    foreach line $m9 {
        set xc [expr {([lindex $line 0] + [lindex $line 2]) / 2}]
        if {![covers $line [expr {$xc - $half}] [lindex $box 1] [expr {$xc + $half}] [lindex $box 3]]} continue
        if {$xc - $half < $m8_x0 || $xc + $half > $m8_x1} continue
        odb::dbSBox_create $wire $via89 $xc $yc STRIPE
        dict incr added V8
    }
}
foreach xc $m9_x {
    set box [list [expr {$xc - $half}] $m9_y0 [expr {$xc + $half}] $m9_y1]
    clear M9 $box
    odb::dbSBox_create $wire [$tech findLayer M9] {*}$box STRIPE
    dict incr added M9
    foreach line [concat $m8 $new8] {
        set yc [expr {([lindex $line 1] + [lindex $line 3]) / 2}]
        if {![covers $line [lindex $box 0] [expr {$yc - $half}] [lindex $box 2] [expr {$yc + $half}]]} continue
        if {$yc - $half < $m9_y0 || $yc + $half > $m9_y1} continue
        odb::dbSBox_create $wire $via89 $xc $yc STRIPE
        dict incr added V8
    }
}
puts "edge lines added: [dict get $added M8] on M8, [dict get $added M9] on M9, [dict get $added V7] V7 and [dict get $added V8] V8 arrays"
if {[llength $m8_y] && ![dict get $added V7]} { error "no V7 array joins the new M8 lines" }

write_db $::env(STAGE_OUTPUT)
