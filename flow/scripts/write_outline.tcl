# Outline and pin order

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Read the settings
# OUTLINE_FILE names the outline tables, PIN_ORDER_FILE the south-edge pin
# order, and one session may write both.
if {![info exists ::env(STAGE_INPUT)]} {
    fail "STAGE_INPUT is not set"
}
set tables [expr {[info exists ::env(OUTLINE_FILE)] ? $::env(OUTLINE_FILE) : ""}]
set order_file [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : ""}]
if {$tables eq "" && $order_file eq ""} {
    fail "neither OUTLINE_FILE nor PIN_ORDER_FILE is set"
}
set checking [expr {[info exists ::env(OUTLINE_CHECK)] && $::env(OUTLINE_CHECK)}]

# Read the database
# The tables and the pin order hold geometry alone, so no library or
# constraint is loaded.
if {![file exists $::env(STAGE_INPUT)]} {
    fail "no database $::env(STAGE_INPUT)"
}
set_thread_count 2
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set design [$block getName]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {$design ni {svu_tile svu_top}} {
    fail "$::env(STAGE_INPUT) holds $design, not svu_tile or svu_top"
}
puts "read $design from $::env(STAGE_INPUT)"

proc microns {value} {
    return [format %.3f [expr {$value / $::micron}]]
}

proc box_row {name x_min y_min x_max y_max} {
    return [list $name [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] \
        [microns [expr {$x_max - $x_min}]] [microns [expr {$y_max - $y_min}]]]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Format a simple table
# Column widths follow the longest entry and every row takes one line,
# so a changed pin shows as a changed line.
proc table {caption header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
    set format "   [join [lmap width $widths {string cat %- $width s}] {  }]"
    lappend ::lines ".. table:: $caption" "" $rule [string trimright [format $format {*}$header]] $rule
    foreach row $rows {
        lappend ::lines [string trimright [format $format {*}$row]]
    }
    lappend ::lines $rule ""
}

proc heading {title underline} {
    lappend ::lines $title [string repeat $underline [string length $title]] ""
}

# Find the edge of a pin
set die [$block getDieArea]
proc pin_edge {box} {
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# Collect the signal pins
# Each pin shape gives a row: port, edge, layers, the doubled x and y of
# its center in database units, so that centers compare exactly, and its
# x extent. A port without a pin shape is listed as unplaced.
set pins {}
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set name [string map {\\ ""} [$bterm getName]]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {![llength $boxes]} {
            continue
        }
        incr shapes
        set box [$bpin getBBox]
        set layers [join [lsort -unique [lmap shape $boxes {[$shape getTechLayer] getName}]] +]
        lappend pins [list $name [pin_edge $box] $layers [expr {[$box xMin] + [$box xMax]}] \
            [expr {[$box yMin] + [$box yMax]}] [$box xMin] [$box xMax]]
    }
    if {!$shapes} {
        lappend pins [list $name unplaced - - - - -]
    }
}
set pins [lsort -dictionary -index 0 $pins]
puts "[llength $pins] signal pins, $supplies supply ports left out"

proc center {doubled} {
    if {$doubled eq "-"} {
        return -
    }
    return [microns [expr {$doubled / 2.0}]]
}

# Write the south-edge pin order
# The supply ports are left out because they are fed from the bumps
# through the M8 and M9 mesh, not from the router. The first line names no
# run or database, so the order compares equal with its committed copy.
if {$order_file ne ""} {
    set errors {}
    foreach pin $pins {
        lassign $pin name edge layers x
        if {$edge eq "unplaced"} {
            lappend errors "$name has no pin shape"
        } elseif {$edge ne "south"} {
            lappend errors "$name is on the $edge side at x [center $x], not on the south edge"
        }
    }

    # Check the spacing
    set order [lsort -integer -index 3 [lsearch -all -inline -index 1 -exact $pins south]]
    set previous {}
    foreach pin $order {
        lassign $pin name edge layers x y x_min
        if {[llength $previous]} {
            lassign $previous previous_name previous_edge previous_layers previous_x previous_y previous_min previous_max
            if {$x == $previous_x} {
                lappend errors "$name shares x [center $x] with $previous_name"
            } elseif {$x_min < $previous_max} {
                lappend errors "$name at x [center $x] overlaps $previous_name at x [center $previous_x]"
            }
        }
        set previous $pin
    }

    foreach message $errors {
        puts "ERROR $message"
    }
    if {[llength $errors]} {
        fail "$design: [llength $errors] pin [expr {[llength $errors] == 1 ? "error" : "errors"}] in $::env(STAGE_INPUT), $order_file not written"
    }

    set channel [open $order_file w]
    puts $channel "# Generated by flow/scripts/write_outline.tcl (make pin-order) from the routed top. Do not edit by hand."
    puts $channel "pin,layer,x_um,side"
    foreach pin $order {
        lassign $pin name edge layers x
        puts $channel "$name,$layers,[center $x],$edge"
    }
    close $channel
    puts "wrote [llength $order] pins of $design, west to east, to $order_file"
}
if {$tables eq ""} {
    exit 0
}

# Find the tiles and the SRAMs
set tiles {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "svu_tile"} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
    }
}

proc instance_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Write the header
# The check skips these lines, so the tables compare equal whichever
# stage's database wrote them.
set lines [list \
    ".. Generated by flow/scripts/write_outline.tcl (make outline) from" \
    "   $::env(STAGE_INPUT). Do not edit by hand." ""]

# Write the tile's tables
if {$design eq "svu_tile"} {
    heading "Lane tile (svu_tile)" -
    table "Boxes (um)" {Box {x min} {y min} {x max} {y max} Width Height} \
        [list [box_row die {*}[corners $die]] [box_row core {*}[corners [$block getCoreArea]]]]
    set rows {}
    foreach edge {south north west east inside unplaced} {
        set count 0
        set layers {}
        foreach pin $pins {
            if {[lindex $pin 1] eq $edge} {
                incr count
                lappend layers [lindex $pin 2]
            }
        }
        if {$count || $edge in {south north west east}} {
            set layers [join [lsort -unique [lsearch -all -inline -not -exact $layers -]] {, }]
            lappend rows [list $edge [expr {$layers eq "" ? "-" : $layers}] $count]
        }
    }
    lappend rows [list all - [llength $pins]]
    table "Signal pins by edge" {Edge Layers Pins} $rows
    puts "pins by edge: [join [lmap row $rows {string cat [lindex $row 0] " " [lindex $row 2]}] {, }]"
}

# Write the top's tables
# The strip runs from the south edge of the die to the south row of tiles.
if {$design eq "svu_top"} {
    if {![llength $tiles]} {
        fail "no svu_tile instance in $::env(STAGE_INPUT)"
    }
    heading "Top level (svu_top)" -

    set tile_row [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
    table "Boxes (um)" {Box {x min} {y min} {x max} {y max} Width Height} \
        [list [box_row die {*}[corners $die]] [box_row core {*}[corners [$block getCoreArea]]] \
            [box_row strip [$die xMin] [$die yMin] [$die xMax] $tile_row]]

    # List the tiles by row, then from west to east
    set rows {}
    foreach tile $tiles {
        set box [$tile getBBox]
        lappend rows [list [instance_name $tile] [microns [$box xMin]] [microns [$box yMin]] [$tile getOrient] \
            [microns [$box getDX]] [microns [$box getDY]]]
    }
    set rows [lsort -real -index 2 [lsort -real -index 1 $rows]]
    table "Tiles, origin at the lower left corner (um)" {Instance x y Orientation Width Height} $rows
    puts "[llength $rows] tiles"

    # List the SRAMs by name
    set rows {}
    foreach memory $memories {
        set box [$memory getBBox]
        lappend rows [list [instance_name $memory] [[$memory getMaster] getName] [microns [$box xMin]] \
            [microns [$box yMin]] [$memory getOrient]]
    }
    set rows [lsort -dictionary -index 0 $rows]
    table "SRAMs, origin at the lower left corner (um)" {Instance Master x y Orientation} $rows
    puts "[llength $rows] SRAMs"

    # List the south-edge pins from west to east
    set south [lsort -integer -index 3 [lsearch -all -inline -index 1 -exact $pins south]]
    heading "South-edge pin order" ~
    lappend lines "The [llength $south] south-edge pins are counted from 1 at the west end." \
        "The x coordinate is that of the pin's center, in um." ""
    set rows {}
    set index 0
    foreach pin $south {
        lassign $pin name edge layers x
        lappend rows [list [incr index] $name $layers [center $x]]
    }
    table "South-edge pins, west to east" {Index Port Layer x} $rows
    puts "[llength $rows] south-edge pins"

    # List the ports elsewhere
    set others {}
    foreach pin [lsearch -all -inline -index 1 -not -exact $pins south] {
        lassign $pin name edge layers x y
        lappend others [list $name $edge $layers [center $x] [center $y]]
    }
    if {[llength $others]} {
        table "Signal pins on other edges (um)" {Port Edge Layer x y} [lsort -index 1 $others]
    } else {
        lappend lines "No signal pin lies on another edge." ""
    }
    puts "[llength $others] signal pins elsewhere"
}

while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

# Write the tables
if {!$checking} {
    set channel [open $tables w]
    puts $channel [join $lines \n]
    close $channel
    puts "wrote $tables"
    exit 0
}

# Compare with the committed tables
if {![file exists $tables]} {
    fail "no committed tables $tables"
}
set channel [open $tables]
set committed [split [string trimright [read $channel] \n] \n]
close $channel
if {![string match ".. Generated by flow/scripts/write_outline.tcl*" [lindex $committed 0]]} {
    fail "$tables was not written by flow/scripts/write_outline.tcl"
}

# Compare row by row
# Runs of spaces and of equals signs count as one, so that a wider column
# alone is no difference, while every cell and the number of columns are.
proc normal {line} {
    return [regsub -all {=+} [regsub -all { +} [string trim $line] " "] =]
}

set header [lsearch -exact $committed ""]
set committed [lrange $committed $header end]
set current [lrange $lines [lsearch -exact $lines ""] end]
set differences 0
set section ""
for {set line 0} {$line < max([llength $committed], [llength $current])} {incr line} {
    set expected [lindex $committed $line]
    set found [lindex $current $line]
    if {[regexp {^\.\. table:: (.*)} $found -> caption]} {
        set section $caption
    } elseif {$found ne "" && [regexp {^[-~]+$} [lindex $current [expr {$line + 1}]]]} {
        set section $found
    }
    if {$line < [llength $committed] && $line < [llength $current] && [normal $expected] eq [normal $found]} {
        continue
    }
    if {[incr differences] <= 20} {
        puts "line [expr {$header + $line + 1}], $section"
        puts "  committed: [expr {$line < [llength $committed] ? [string trim $expected] : "(end of file)"}]"
        puts "  database:  [expr {$line < [llength $current] ? [string trim $found] : "(end of file)"}]"
    }
}
if {$differences > 20} {
    puts "and [expr {$differences - 20}] more"
}
if {$differences} {
    fail "$design: $::env(STAGE_INPUT) differs from $tables in $differences [expr {$differences == 1 ? "line" : "lines"}]"
}
puts "PASS $design: $::env(STAGE_INPUT) matches $tables"
