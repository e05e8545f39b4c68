# Held wiring for incremental routes

# Put nets' wires and guides aside
# Returns each net with its detached wire and its guides.
proc detach_nets {nets} {
    set entries {}
    foreach net $nets {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $wire detach
        lappend entries $net $wire $guides
    }
    return $entries
}

# Box a held shape as special wiring
# The router reads a special box as a path along one side, whose width
# must be even.
proc hold_box {swire layer x1 y1 x2 y2} {
    set direction [expr {($y2 - $y1) % 2 == 0 && ($x2 - $x1 >= $y2 - $y1 || ($x2 - $x1) % 2)
        ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
}

# Hold nets as special wiring
# On routed nets the router still runs its first passes over the whole
# die (over 6 minutes for 30% of the first pass at the top, run R11). A
# special net is a fixed obstacle that it neither reads guides for nor
# rips up, so only the other nets are routed.
proc hold_nets {entries} {
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set decoder [odb::new_dbWireDecoder]
    foreach {net wire guides} $entries {
        set swire [odb::dbSWire_create $net ROUTED]

        # Copy the segments and vias
        odb::dbWirePathItr_begin $path_iterator $wire
        while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
            while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[odb::dbShape_isVia $shape]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [odb::dbShape_getTechVia $shape]
                    if {$via eq "NULL"} {
                        set via [odb::dbShape_getVia $shape]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
                } else {
                    hold_box $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                        [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]
                }
            }
        }

        # Copy the patches
        # The path iterator skips the router's patches. Each is a rectangle
        # relative to the last point, and its four offsets are read from the
        # wire's codes (opcode 14 under mask 31), since the decoder's getRect
        # is not callable from Tcl.
        set index 0
        odb::dbWireDecoder_begin $decoder $wire
        while {[set opcode [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                lassign [odb::dbWireDecoder_getPoint $decoder] x y
            } elseif {$opcode == $odb::dbWireDecoder_RECT} {
                while {([$wire getOpcode $index] & 31) != 14} {
                    incr index
                }
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] left bottom right top
                incr index 4
                hold_box $swire [odb::dbWireDecoder_getLayer $decoder] [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]
            }
        }
        $net clearGuides
        $net setSpecial
    }
}
# Give held nets back their wires and guides
proc release_nets {entries} {
    foreach {net wire guides} $entries {
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "route ECO: the router wired the held net [$net getName]"
        }
        $wire attach $net
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $to_term
        }
    }
}

# Read a marker report
# Returns the number of markers and the signal nets that they name.
proc read_markers {report} {
    set block [ord::get_db_block]
    set markers 0
    set names {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend names $name
                    }
                }
            }
        }
    }
    close $channel
    return [list $markers $names]
}
