# Libraries and corners

set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Name the scan twin of a plain flop
# The kit's scan flops (SDFH) have QN only, like the DFFHQN flops that
# synthesis maps to, so the twin keeps the drive strength and the flavor.
proc scan_twin {master_name} {
    if {[regsub {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name {SDFHx\1_ASAP7_75t_\2} twin]} {
        return $twin
    }
    return ""
}

# Read the layout
# The floorplan starts from the kit's LEF and the netlist, every later
# stage from the previous stage's database.
set from_netlist [expr {[setting STAGE_INPUT] eq ""}]
if {$from_netlist} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef [setting MACRO_LEFS] {
        read_lef $lef
    }
} else {
    read_db $::env(STAGE_INPUT)
}

# Quiet the kit's known library warnings
# The fast RVT library names some XOR and half-adder arcs apart from the
# slow one, which OpenSTA reports for every such cell.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Define the slow and fast corners
# Macro views come from the level's settings, one list per corner. A
# session can load one corner alone by CORNERS.
set corners [setting CORNERS {slow fast}]
define_corners {*}$corners
foreach {corner tag} {slow SS fast FF typical TT} {
    if {$corner ni $corners} {
        continue
    }
    foreach flavor {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
            lassign [split $group _] kind release
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavor}_${tag}_nldm_${release}.lib*]
        }
    }
}
foreach corner $corners {
    foreach liberty [setting MACRO_LIBS_[string toupper $corner]] {
        read_liberty -corner $corner $liberty
    }
}

# Link the netlist
if {$from_netlist} {
    read_verilog [setting NETLIST]
    link_design $::env(DESIGN_NAME)
}

# Read the constraints
if {![info exists read_constraints] || $read_constraints} {
    read_sdc $::env(SDC_FILE)
}

# Set wire parasitics and cell choice
# Synthesis keeps off the scan flops, which the scan stage puts in. From
# then on repair may size them like any other cell.
source $platform/setRC.tcl
set_dont_use [lsearch -all -inline -not -exact [setting DONT_USE_CELLS] SDF*]
set_thread_count [setting NUM_CORES 8]
