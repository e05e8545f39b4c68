# Lane tile flow settings

export DESIGN_NAME = svu_tile
export PLATFORM = asap7

# Threads of every stage
# Ten, so that trials of the top at four threads run beside the tile.
export NUM_CORES = 10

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

# Clock tree
# SLVT buffers keep the insertion delay short, which the top's tree must
# match at every tile. Hold is repaired with 10 ps to spare, because
# flat timing reads a block's hold a few ps worse than the block alone.
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ARGS =
export HOLD_MARGIN = 10

# Routing and fill
# Capacity held back on each layer for the detailed router
# A flat 0.25 left M6 unused and M2 full, and the detailed router's first
# pass ended with 12,338 violations, 4,380 of them M2 end-of-line keep-outs.
export ROUTING_ADJUSTMENT = M2:0.5 M3:0.35 M4:0.2 M5:0.15 M6:0.15

# Repair on the routed tile
# Hold repaired at global route with 10 ps to spare came out at +3.0 ps
# at FF in sign-off (run R13), short of the 5 ps closure margin, so the
# routed tile gets the top's route ECO, which repairs on extracted wires.
export ROUTE_ECO = 1
export FILL_CELLS = $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
