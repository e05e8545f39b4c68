# Vector unit flow settings

export DESIGN_NAME = svu_top
export PLATFORM = asap7
KIT = $(FLOW_HOME)/platforms/asap7

# Synthesis
# The tile is a hardened block: synthesis sees it through the Liberty of
# its placed abstract, so its RTL stays out.
TILE = build/flow-tile/svu_tile
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
export SDC_FILE = constraints/svu_top.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef $(TILE).lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib $(TILE)_slow.lib

# Macro views
# The fakeram has a typical view only, which serves both corners. The tile
# views come from the tile's placed database.
export MACRO_LEFS = $(ADDITIONAL_LEFS)
export MACRO_LIBS_SLOW = $(ADDITIONAL_LIBS)
export MACRO_LIBS_FAST = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib $(TILE)_fast.lib
export MACRO_LIBS_TYPICAL = $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeram_256x64.lib $(TILE)_typical.lib

# Floorplan
# A channel of 9.72 um, like the tile's width, is an odd multiple of
# 0.216 um, so every tile pitch keeps the pins on the top's tracks.
export TILE_CHANNEL = 9.72
export STRIP_HEIGHT = 90
export CORE_MARGIN = 1.08
export PIN_LAYER_VERTICAL = M5
export MACRO_HALO = 2

# Scan chains by port index and clock
export SCAN_CHAINS = 32:core_clk 33:core_clk 34:lite_clk

# Placement and routing
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The tree builder clocks the top's registers and gates only. The stage
# gives the tile clock pins a branch of its own and balances it against
# the registers with the tiles' insertion (flow/svu_top/cts.tcl).
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ARGS =
export HOLD_MARGIN = 10

# Routing, fill and GDS
# Capacity held back on each layer for the detailed router
# Over an SRAM only M5 to M7 are free, so M6 is the one horizontal layer
# that crosses the SRAM pairs at the column boundaries, and no pin of a
# cell, SRAM or tile lies on it. With 0.15 held back there, the global
# route of the top built from RTL 0d6951a needed 30 extra passes and
# 671,920 um of wire from one clock tree database, and the repair after
# it started at -581 ps; with 0.05 on M6 the same database routed in 11
# passes and 540,372 um (runs/r22_top_route.rst).
export ROUTING_ADJUSTMENT = M2:0.5 M3:0.35 M4:0.2 M5:0.15 M6:0.05 M7:0.15
# The router ends after 24 passes, and the route ECO stage then repairs
# hold and setup on the routed database and routes again only the nets
# that it touched, holding every other wire. Runs R07 and R11 ended with
# one M4 spacing marker at activation SRAM 1's first read-data pin, which
# no reroute could mend. The floorplan now leaves one M4 track between
# the activation SRAMs for it.
export ROUTE_END_ITERATION = 24
export ROUTE_ECO = 1
export FILL_CELLS = $(foreach flavor,R L SL,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor))
export MACRO_GDS = build/flow-tile/final.gds
