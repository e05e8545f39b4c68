# Stages of one level

include flow/$(LEVEL)/config.mk
KIT ?= $(FLOW_HOME)/platforms/asap7

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
BUILD = build/flow-$(patsubst svu_%,%,$(LEVEL))
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(LEVEL)/base
# Threads of every stage
# The levels run one after the other, since the top waits for the routed
# tile's views, so the top's stages take all but one of the machine's 15
# cores. A level may pin a count of its own in its config.mk. The count is
# pinned because the placer and router give other results at another
# count.
NUM_CORES := $(if $(filter file,$(origin NUM_CORES)),$(NUM_CORES),14)
export NUM_CORES
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Call the stock flow for synthesis
# DONT_USE_CELLS goes on the command line because the platform overwrites
# it. DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(LEVEL)/config.mk WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Run one stage in OpenROAD
# Arguments: the previous stage's database, the script, the file that the
# stage must write and any further settings.
define openroad
	@echo "== $(LEVEL) $(basename $(notdir $(3)))"
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	STAGE_INPUT=$(1) STAGE_OUTPUT=$(3) BUILD=$(BUILD) NETLIST=$(BUILD)/1_synth.v $(4) \
	/usr/bin/time -f "$(basename $(notdir $(3))): %e s, %M kB" -o $(BUILD)/logs/$(basename $(notdir $(3))).time \
	openroad -no_init -no_splash -exit $(2) 2>&1 | tee $(BUILD)/logs/$(basename $(notdir $(3))).log
	@cat $(BUILD)/logs/$(basename $(notdir $(3))).time
	@test -s $(3) || { echo "$(3) was not written"; exit 1; }
endef

# Stamp a stage's inputs
# A stamp holds the hash of every input file and the values of the
# settings that the stage reads. It is rewritten only when one of them
# changed, so a stage reruns only then, whatever the files' times say.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Settings read by each stage
SYNTH_VARIABLES = DESIGN_NAME PLATFORM VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT \
	ADDER_MAP_FILE SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL \
	SYNTH_MINIMUM_KEEP_SIZE ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_CELLS
STAGE_VARIABLES = DESIGN_NAME SDC_FILE MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST DONT_USE_CELLS
FLOORPLAN_VARIABLES = $(STAGE_VARIABLES) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN \
	PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL TILE_CHANNEL STRIP_HEIGHT
POWER_VARIABLES = $(STAGE_VARIABLES) SUPPLY_PIN_LAYER MACRO_HALO
PLACE_VARIABLES = $(STAGE_VARIABLES) PLACE_DENSITY SCAN_CHAINS
CTS_VARIABLES = $(STAGE_VARIABLES) CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS HOLD_MARGIN
ROUTE_VARIABLES = $(STAGE_VARIABLES) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT HOLD_MARGIN ROUTE_END_ITERATION

SYNTH_SETTINGS = $(SDC_FILE) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
SETTINGS = $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)

.PHONY: FORCE synth floorplan power scan global_place place cts global_route route route_eco final timing abstract ci_views check check_final ci

# Build the tile's views for the top
# The tile's flow starts from a clean environment, so that none of the
# top's exported settings reach it.
# TILE_FROM_FLOW = 0 takes the views as they are, for a trial of the top.
# A dry run (make -n) of the top only prints the tile's command, because
# make runs a line that names $(MAKE) even then, and the tile's build
# would start for real.
TILE_FROM_FLOW ?= 1
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
ifeq ($(LEVEL)$(TILE_FROM_FLOW),svu_top1)
$(TILE).lef $(TILE)_slow.lib $(TILE)_fast.lib $(TILE)_typical.lib: FORCE
	$(if $(DRY_RUN),@echo ")env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" \
	$(if $(DRY_RUN),make,$(MAKE)) --no-print-directory -f flow/level.mk LEVEL=svu_tile abstract$(if $(DRY_RUN),")
endif

# Synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/1_synth: $(VERILOG_FILES) $(SYNTH_SETTINGS) FORCE
	$(call stamp,$(SYNTH_VARIABLES))

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	@echo "== $(LEVEL) synthesis"
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD)/1_synth_stat.txt

# Floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/2_floorplan: $(BUILD)/1_synth.v flow/scripts/load.tcl flow/$(LEVEL)/floorplan.tcl $(SETTINGS) FORCE
	$(call stamp,$(FLOORPLAN_VARIABLES))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan
	$(call openroad,,flow/$(LEVEL)/floorplan.tcl,$@)

# Taps and power grid
power: $(BUILD)/3_power.odb

$(BUILD)/stamps/3_power: $(BUILD)/2_floorplan.odb flow/scripts/load.tcl flow/$(LEVEL)/power.tcl $(SETTINGS) FORCE
	$(call stamp,$(POWER_VARIABLES))

$(BUILD)/3_power.odb: $(BUILD)/stamps/3_power
	$(call openroad,$(BUILD)/2_floorplan.odb,flow/$(LEVEL)/power.tcl,$@)

# Scan flop swap
scan: $(BUILD)/4_scan.odb

$(BUILD)/stamps/4_scan: $(BUILD)/3_power.odb flow/scripts/load.tcl flow/scripts/scan.tcl $(SETTINGS) FORCE
	$(call stamp,$(STAGE_VARIABLES))

$(BUILD)/4_scan.odb: $(BUILD)/stamps/4_scan
	$(call openroad,$(BUILD)/3_power.odb,flow/scripts/scan.tcl,$@)

# Global placement and scan chains
global_place: $(BUILD)/5_global_place.odb

$(BUILD)/stamps/5_global_place: $(BUILD)/4_scan.odb flow/scripts/load.tcl flow/scripts/global_place.tcl flow/scripts/stitch.tcl $(SETTINGS) FORCE
	$(call stamp,$(PLACE_VARIABLES))

$(BUILD)/5_global_place.odb: $(BUILD)/stamps/5_global_place
	$(call openroad,$(BUILD)/4_scan.odb,flow/scripts/global_place.tcl,$@)

# Repair and detailed placement
place: $(BUILD)/6_place.odb

$(BUILD)/stamps/6_place: $(BUILD)/5_global_place.odb flow/scripts/load.tcl flow/scripts/place.tcl $(SETTINGS) FORCE
	$(call stamp,$(PLACE_VARIABLES))

$(BUILD)/6_place.odb: $(BUILD)/stamps/6_place
	$(call openroad,$(BUILD)/5_global_place.odb,flow/scripts/place.tcl,$@)

# Clock tree and its repair
cts: $(BUILD)/7_cts.odb

# A level may add steps of its own in flow/LEVEL/cts.tcl.
CTS_SCRIPT = $(firstword $(wildcard flow/$(LEVEL)/cts.tcl) flow/scripts/cts.tcl)

CLOCK_TREE_SCRIPT = $(wildcard flow/$(LEVEL)/clock_tree.tcl)

$(BUILD)/stamps/7_cts: $(BUILD)/6_place.odb flow/scripts/load.tcl flow/scripts/cts.tcl flow/scripts/report.tcl $(wildcard flow/$(LEVEL)/cts.tcl) $(CLOCK_TREE_SCRIPT) $(SETTINGS) FORCE
	$(call stamp,$(CTS_VARIABLES))

$(BUILD)/7_cts.odb: $(BUILD)/stamps/7_cts
	$(call openroad,$(BUILD)/6_place.odb,$(CTS_SCRIPT),$@)

# Global route and its repair
global_route: $(BUILD)/8_global_route.odb

$(BUILD)/stamps/8_global_route: $(BUILD)/7_cts.odb flow/scripts/load.tcl flow/scripts/global_route.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/8_global_route.odb: $(BUILD)/stamps/8_global_route
	$(call openroad,$(BUILD)/7_cts.odb,flow/scripts/global_route.tcl,$@)

# Detailed route
route: $(BUILD)/9_route.odb

$(BUILD)/stamps/9_route: $(BUILD)/8_global_route.odb flow/scripts/load.tcl flow/scripts/route.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route.odb: $(BUILD)/stamps/9_route
	$(call openroad,$(BUILD)/8_global_route.odb,flow/scripts/route.tcl,$@)

# Route ECO
# A level with ROUTE_ECO = 1 repairs hold and setup on the routed database
# in three passes and routes again only the nets that each pass touched and
# the nets of the last markers. Fill starts from that database.
route_eco: $(BUILD)/9_route_markers.odb

# The route stage writes its SPEF and marker report with its database
$(BUILD)/9_route.spef $(BUILD)/reports/9_route_drc.rpt: $(BUILD)/9_route.odb ;

$(BUILD)/stamps/9_route_eco: $(BUILD)/9_route.odb $(BUILD)/9_route.spef $(BUILD)/reports/9_route_drc.rpt flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_eco.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route_eco.odb: $(BUILD)/stamps/9_route_eco
	$(call openroad,$(BUILD)/9_route.odb,flow/scripts/route_eco.tcl,$@)

# Later passes of the route ECO
# The first pass judges the nets that it makes as ideal wires. Each later
# pass starts from the previous pass's extracted SPEF in a session of its
# own: the second repairs what is left and sizes cells for setup, the
# third only sizes (flow/scripts/route_eco.tcl).
$(BUILD)/9_route_eco.spef $(BUILD)/reports/9_route_eco_drc.rpt: $(BUILD)/9_route_eco.odb ;

$(BUILD)/stamps/9_route_eco2: $(BUILD)/9_route_eco.odb $(BUILD)/9_route_eco.spef $(BUILD)/reports/9_route_eco_drc.rpt flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_eco.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route_eco2.odb: $(BUILD)/stamps/9_route_eco2
	$(call openroad,$(BUILD)/9_route_eco.odb,flow/scripts/route_eco.tcl,$@,ECO_PASS=2)

$(BUILD)/9_route_eco2.spef $(BUILD)/reports/9_route_eco2_drc.rpt: $(BUILD)/9_route_eco2.odb ;

$(BUILD)/stamps/9_route_eco3: $(BUILD)/9_route_eco2.odb $(BUILD)/9_route_eco2.spef $(BUILD)/reports/9_route_eco2_drc.rpt flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_eco.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route_eco3.odb: $(BUILD)/stamps/9_route_eco3
	$(call openroad,$(BUILD)/9_route_eco2.odb,flow/scripts/route_eco.tcl,$@,ECO_PASS=3)

# Route slow nets on M5 to M7
# Nets whose loads still see slew over the limit less 10% are routed
# again on the upper layers, with every other net held
# (flow/scripts/route_layers.tcl).
$(BUILD)/9_route_eco3.spef $(BUILD)/reports/9_route_eco3_drc.rpt: $(BUILD)/9_route_eco3.odb ;

$(BUILD)/stamps/9_route_layers: $(BUILD)/9_route_eco3.odb $(BUILD)/9_route_eco3.spef $(BUILD)/reports/9_route_eco3_drc.rpt flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_layers.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route_layers.odb: $(BUILD)/stamps/9_route_layers
	$(call openroad,$(BUILD)/9_route_eco3.odb,flow/scripts/route_layers.tcl,$@)

# Balance the clock on routed wires
# A level with flow/LEVEL/clock_eco.tcl runs it as one more route ECO
# pass after the last reroute, which measures the tree's leaves on the
# layer stage's SPEF and corrects them (flow/scripts/route_eco.tcl).
CLOCK_ECO_SCRIPT = $(wildcard flow/$(LEVEL)/clock_eco.tcl)
$(BUILD)/9_route_layers.spef $(BUILD)/reports/9_route_layers_drc.rpt: $(BUILD)/9_route_layers.odb ;

$(BUILD)/stamps/9_clock_eco: $(BUILD)/9_route_layers.odb $(BUILD)/9_route_layers.spef $(BUILD)/reports/9_route_layers_drc.rpt flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_eco.tcl flow/scripts/extract.tcl flow/scripts/report.tcl $(CLOCK_ECO_SCRIPT) $(CLOCK_TREE_SCRIPT) $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_clock_eco.odb: $(BUILD)/stamps/9_clock_eco
	$(call openroad,$(BUILD)/9_route_layers.odb,flow/scripts/route_eco.tcl,$@,ECO_PASS=clock CLOCK_ECO_SCRIPT=$(CLOCK_ECO_SCRIPT))

# Route the ECO's markers again
# The marked nets are routed in a session of their own, with every other
# net held. The stage passes a database without markers through. Wires
# over other cells' shapes, which the router does not report for held
# nets, are added to the markers first.
MARKERS_INPUT = $(if $(CLOCK_ECO_SCRIPT),$(BUILD)/9_clock_eco.odb,$(BUILD)/9_route_layers.odb)
$(BUILD)/reports/9_clock_eco_drc.rpt: $(BUILD)/9_clock_eco.odb ;

$(BUILD)/stamps/9_route_markers: $(MARKERS_INPUT) $(patsubst $(BUILD)/%.odb,$(BUILD)/reports/%_drc.rpt,$(MARKERS_INPUT)) flow/scripts/load.tcl flow/scripts/hold.tcl flow/scripts/route_markers.tcl flow/scripts/cell_shorts.py flow/scripts/extract.tcl flow/scripts/report.tcl $(SETTINGS) FORCE
	$(call stamp,$(ROUTE_VARIABLES))

$(BUILD)/9_route_markers.odb: $(BUILD)/stamps/9_route_markers
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	openroad -python -no_init -no_splash -exit flow/scripts/cell_shorts.py $(MARKERS_INPUT) \
		$(BUILD)/reports/$(basename $(notdir $(MARKERS_INPUT)))_cell_shorts.rpt 2>&1 | tee $(BUILD)/logs/9_route_markers_cell_shorts.log
	$(call openroad,$(MARKERS_INPUT),flow/scripts/route_markers.tcl,$@)
	openroad -python -no_init -no_splash -exit flow/scripts/cell_shorts.py $@ \
		$(BUILD)/reports/9_route_markers_cell_shorts.rpt --require-none 2>&1 | tee -a $(BUILD)/logs/9_route_markers_cell_shorts.log \
		|| { rm -f $@; echo "$@ still has wires over other cells' shapes"; exit 1; }

ROUTED_SIGNALS = $(if $(filter 1,$(ROUTE_ECO)),$(BUILD)/9_route_markers.odb,$(BUILD)/9_route.odb)

# Supply lines added after routing
# A level with flow/LEVEL/power_eco.tcl adds lines on the layers above its
# signals to the routed database (the top's ground lines at the die's
# edges), and fill starts from that database.
POWER_ECO_SCRIPT = $(wildcard flow/$(LEVEL)/power_eco.tcl)
ROUTED = $(if $(POWER_ECO_SCRIPT),$(BUILD)/9_power_eco.odb,$(ROUTED_SIGNALS))

$(BUILD)/stamps/9_power_eco: $(ROUTED_SIGNALS) $(POWER_ECO_SCRIPT) FORCE
	$(call stamp,)

$(BUILD)/9_power_eco.odb: $(BUILD)/stamps/9_power_eco
	$(call openroad,$(ROUTED_SIGNALS),$(POWER_ECO_SCRIPT),$@)

# Fill, final layout, netlist and GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so
# it is written beside the DEF.
final: $(BUILD)/final.gds

$(BUILD)/stamps/final: $(ROUTED) flow/scripts/load.tcl flow/scripts/final.tcl $(MACRO_GDS) $(SETTINGS) FORCE
	$(call stamp,$(STAGE_VARIABLES) MACRO_GDS FILL_CELLS)

$(BUILD)/final.odb: $(BUILD)/stamps/final
	$(call openroad,$(ROUTED),flow/scripts/final.tcl,$@)

$(BUILD)/final.gds: $(BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(MACRO_GDS)" \
		-rd seal_file="" -rd out_file=$(BUILD)/final_new.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/final_gds.log
	mv $(BUILD)/final_new.gds $@

# Report timing again
# The placement and global-route stages write this report as they end.
# This target rewrites it from their database after a change to the
# report alone.
timing: $(BUILD)/6_place.odb
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/timing.tcl,$(BUILD)/reports/6_place_timing.txt,REPORT_STAGE=6_place)

# Block views from the routed database
abstract: $(BUILD)/$(LEVEL).lef

$(BUILD)/stamps/abstract: $(BUILD)/final.gds flow/scripts/load.tcl flow/scripts/abstract.tcl flow/scripts/extract.tcl $(SETTINGS) FORCE
	$(call stamp,$(STAGE_VARIABLES))

$(BUILD)/$(LEVEL).lef: $(BUILD)/stamps/abstract
	$(call openroad,$(BUILD)/final.odb,flow/scripts/abstract.tcl,$(BUILD)/$(LEVEL)_fast.lib,CORNERS=fast ABSTRACT_VIEW=1)
	$(call openroad,$(BUILD)/final.odb,flow/scripts/abstract.tcl,$(BUILD)/$(LEVEL)_typical.lib,CORNERS=typical ABSTRACT_VIEW=1)
	$(call openroad,$(BUILD)/final.odb,flow/scripts/abstract.tcl,$@,CORNERS=slow ABSTRACT_VIEW=1)

# Block views from the placed database, for the top's synthesis in CI
# These views have no clock tree, so they serve synthesis and its early
# checks only. The abstract target writes the same files from the routed
# database.
ci_views: $(BUILD)/6_place.odb
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/abstract.tcl,$(BUILD)/$(LEVEL)_fast.lib,CORNERS=fast ABSTRACT_VIEW=1 ABSTRACT_PARASITICS=placement)
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/abstract.tcl,$(BUILD)/$(LEVEL)_typical.lib,CORNERS=typical ABSTRACT_VIEW=1 ABSTRACT_PARASITICS=placement)
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/abstract.tcl,$(BUILD)/$(LEVEL).lef,CORNERS=slow ABSTRACT_VIEW=1 ABSTRACT_PARASITICS=placement)

# Check the placed design
# The checks run on every call, and the first that fails stops make.
check: $(BUILD)/6_place.odb
	rm -f $(BUILD)/reports/check_setup.txt $(BUILD)/reports/check_floorplan.txt
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/check_setup.tcl,$(BUILD)/reports/check_setup.txt,LEGAL_PLACEMENT=1)
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/check_floorplan.tcl,$(BUILD)/reports/check_floorplan.txt)

# Check the final layout against the same targets
check_final: $(BUILD)/final.odb
	rm -f $(BUILD)/reports/check_final.txt
	$(call openroad,$(BUILD)/final.odb,flow/scripts/check_floorplan.tcl,$(BUILD)/reports/check_final.txt)

# Clock spread of each built stage
# Each stage from the clock tree on is read with its own parasitics, and
# final with sign-off's, into reports/STAGE_clock_spread.txt.
SPREAD_STAGES = 7_cts:placement 8_global_route:global-route 9_route 9_route_eco 9_route_eco2 9_route_eco3 \
	9_route_layers 9_route_markers 9_clock_eco
SIGNOFF_PARASITICS = build/signoff/$(LEVEL)/parasitics
.PHONY: clock_spread
clock_spread:
	@for entry in $(SPREAD_STAGES) final; do \
		stage=$${entry%%:*}; parasitics=$${entry#*:}; \
		test -f $(BUILD)/$$stage.odb || continue; \
		if [ $$stage = final ]; then \
			parasitics="slow=$(SIGNOFF_PARASITICS)/SS.spef fast=$(SIGNOFF_PARASITICS)/FF.spef"; \
			test -f $(SIGNOFF_PARASITICS)/SS.spef || { echo "final: no sign-off parasitics"; continue; }; \
		elif [ "$$parasitics" = "$$stage" ]; then \
			parasitics=$(BUILD)/$$stage.spef; \
		fi; \
		echo "== $(LEVEL) clock spread $$stage"; \
		STAGE_INPUT=$(BUILD)/$$stage.odb BUILD=$(BUILD) NUM_CORES=2 SPREAD_PARASITICS="$$parasitics" \
		SPREAD_REPORT=$(BUILD)/reports/$${stage}_clock_spread.txt \
		openroad -no_init -no_splash -threads 2 -exit flow/scripts/clock_spread.tcl > $(BUILD)/logs/$${stage}_clock_spread.log 2>&1 \
			|| { echo "$$stage: clock spread failed, see $(BUILD)/logs/$${stage}_clock_spread.log"; exit 1; }; \
		sed -n '1,20p' $(BUILD)/reports/$${stage}_clock_spread.txt; \
	done

# Compare the flow's count with sign-off's
# The final database is timed once on the last route stage's SPEF and once
# on sign-off's, with the func mode's constraints, into
# reports/gap_flow.txt and reports/gap_signoff.txt.
GAP_SDC = $(shell scripts/mode_sdc.py $(LEVEL) func)
.PHONY: parasitics_gap
parasitics_gap: $(BUILD)/final.odb
	@test -f $(SIGNOFF_PARASITICS)/SS.spef || { echo "no sign-off parasitics in $(SIGNOFF_PARASITICS)"; exit 1; }
	@test -n "$(GAP_SDC)" || { echo "no func mode SDC in signoff/$(LEVEL).toml"; exit 1; }
	$(call openroad,$(BUILD)/final.odb,flow/scripts/parasitics_gap.tcl,$(BUILD)/reports/gap_flow.txt,GAP_PARASITICS=$(ROUTED_SIGNALS:.odb=.spef) GAP_SDC="$(GAP_SDC)" GAP_REPORT=$(BUILD)/reports/gap_flow.txt)
	$(call openroad,$(BUILD)/final.odb,flow/scripts/parasitics_gap.tcl,$(BUILD)/reports/gap_signoff.txt,GAP_PARASITICS="slow=$(SIGNOFF_PARASITICS)/SS.spef fast=$(SIGNOFF_PARASITICS)/FF.spef" GAP_SDC="$(GAP_SDC)" GAP_REPORT=$(BUILD)/reports/gap_signoff.txt)

# Check the line-up of the tiles' neighbor pins
# The check runs on every call. lineup reads the final database, the one
# that is handed over, and lineup_placed the placed one, for trials.
ifeq ($(LEVEL),svu_top)
.PHONY: lineup lineup_placed
lineup: $(BUILD)/final.odb
	rm -f $(BUILD)/reports/lineup.txt
	$(call openroad,$(BUILD)/final.odb,flow/scripts/check_lineup.tcl,$(BUILD)/reports/lineup.txt)

lineup_placed: $(BUILD)/6_place.odb
	rm -f $(BUILD)/reports/lineup_placed.txt
	$(call openroad,$(BUILD)/6_place.odb,flow/scripts/check_lineup.tcl,$(BUILD)/reports/lineup_placed.txt)
endif

# Check the flow through global placement
# Cells are not yet legal here, so the placement check covers macros only.
ci: $(BUILD)/5_global_place.odb
	rm -f $(BUILD)/reports/ci_setup.txt $(BUILD)/reports/ci_floorplan.txt
	$(call openroad,$(BUILD)/5_global_place.odb,flow/scripts/check_setup.tcl,$(BUILD)/reports/ci_setup.txt,LEGAL_PLACEMENT=0)
	$(call openroad,$(BUILD)/5_global_place.odb,flow/scripts/check_floorplan.tcl,$(BUILD)/reports/ci_floorplan.txt)
