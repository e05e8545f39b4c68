# Lane tile flow settings

export DESIGN_NAME = svu_tile
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/tile/*.sv)) rtl/common/svu_clock_gate.sv
export SDC_FILE = constraints/svu_tile.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Height over width of the core. Near-square tiles in two rows of four,
# above a 90 um strip, give the die its 3:2 outline.
export CORE_UTILIZATION = 57
export CORE_ASPECT_RATIO = 0.95
export CORE_MARGIN = 1.08
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Power grid
export SUPPLY_PIN_LAYER = M6

# Scan chains by port index and clock
export SCAN_CHAINS = 0:core_clk 1:core_clk 2:core_clk 3:core_clk

# Placement and routing
export PLACE_DENSITY = 0.66
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
