# Constraint and placement checks

set read_constraints 0
source flow/scripts/load.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read the constraints with every message kept
# A name that matches nothing is only a warning in OpenSTA, so any warning
# or error while reading fails here.
puts "reading $::env(SDC_FILE)"
sta::redirect_string_begin
set broken [catch {read_sdc $::env(SDC_FILE)} error]
set said [string trim [sta::redirect_string_end]]
if {$broken} {
    fail "constraints stop with: $error"
}
foreach line [split $said \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fail "constraints: $line"
    }
}

# Check that every endpoint is constrained
puts "checking constraints against the design"
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
set said [string trim [sta::redirect_string_end]]
if {$said ne ""} {
    fail "check_setup:\n$said"
}

# Check the placement
# Cells are legal only after detailed placement. Macros are fixed from the
# floorplan on.
puts "checking placement"
if {$::env(LEGAL_PLACEMENT) && [catch {check_placement -verbose} error]} {
    fail "check_placement: $error"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fail "macro $name is turned [$inst getOrient], which the FinFET rows forbid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# Check that every supply pin is connected
puts "checking supplies"
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins are open"
}
if {!$::env(LEGAL_PLACEMENT)} {
    # Judge the grid with its taps alone
    # Cells off their rows touch no rail yet, which the grid check would
    # count as open. Their pins were checked above.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus UNPLACED
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} {
        fail "check_power_grid $net: $error"
    }
}

# Write the verdict
set channel [open $::env(STAGE_OUTPUT) w]
if {[llength $failures]} {
    puts $channel "FAIL\n[join $failures \n]"
    close $channel
    puts "[llength $failures] checks failed"
    exit 1
}
puts $channel "PASS constraints, endpoints, placement, macros and supplies"
close $channel
puts "all checks passed"
