# Vector unit build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
SIGNOFF_CORES ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: help test model model-report cases bench mutants coverage reset-x scan-shift \
	tile-synth tile-place tile-ci top-synth top-place early check-floorplan lineup lineup-placed outline check-outline pin-order flat-timing skew margins signoff \
	handoff clean

help:
	@echo "make test          CI: model tests, bench, mutants, tile flow through global placement, early checks"
	@echo "make model         model tests"
	@echo "make model-report  performance model figures"
	@echo "make cases         regenerate tests/cases from the model"
	@echo "make bench         signoff lock, design and bench at both levels"
	@echo "make mutants       signoff mutants at the top level"
	@echo "make tile-place    tile through placement"
	@echo "make top-place     top level through placement, with the tile's views"
	@echo "make early         signoff --early at both levels"
	@echo "make reset-x       four-state reset simulation in Icarus"
	@echo "make lineup        pin line-up of neighbouring tiles on the final top"
	@echo "make lineup-placed the same on the placed top"
	@echo "make margins       sign-off slack of both levels against the closure margins"
	@echo "make skew          array-wide register skew and tile clock pin window, flat"
	@echo "make signoff       both levels to GDS, signoff at both levels and the project's own checks"
	@echo "make pin-order     south-edge pin order of the routed top, in HANDOFF"
	@echo "make handoff       hand-off views of both final databases in HANDOFF, for example RUN=R15"

# Continuous integration
test:
	scripts/ci.sh

# Models
model:
	python3 -m model.tests

model-report:
	python3 -m model.report

cases:
	python3 -m model.gen_cases

# Function
bench:
	signoff run signoff/svu_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/svu_top.bench
	signoff run signoff/svu_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/svu_tile.bench

mutants:
	signoff run signoff/svu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/svu_top.mutants

coverage:
	signoff run signoff/svu_top.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/svu_top.coverage
	signoff run signoff/svu_tile.toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff/svu_tile.coverage

reset-x:
	python3 tests/reset_x/run.py

# Scan shift through the final netlists
# TILE_NETLIST and TOP_NETLIST select other netlists or placed databases.
# The top runs even when the tile fails.
scan-shift:
	status=0; \
	scripts/scan_shift.py tile --netlist $(or $(TILE_NETLIST),build/flow-tile/final.v) || status=1; \
	scripts/scan_shift.py top --netlist $(or $(TOP_NETLIST),build/flow-top/final.v) \
		--tile-netlist $(or $(TILE_NETLIST),build/flow-tile/final.v) || status=1; \
	exit $$status

# Physical flow
tile-synth tile-place tile-ci top-synth top-place:
	$(FLOW) $@

# Constraints and taps before routing
early: tile-place top-synth
	signoff run signoff/svu_tile.toml -j $(SIGNOFF_CORES) --early build/flow-tile/6_place.odb --out build/signoff/svu_tile.early
	signoff run signoff/svu_top.toml -j $(SIGNOFF_CORES) --early build/flow-top/1_synth.v --out build/signoff/svu_top.early

check-floorplan:
	$(FLOW) tile-check top-check

lineup:
	$(FLOW) top-lineup

lineup-placed:
	$(FLOW) top-lineup_placed

# Flat array
# FLAT_ARGS takes other inputs, for example --top DIR --tile DIR.
flat-timing:
	scripts/flat_timing.py timing $(FLAT_ARGS)

skew:
	scripts/flat_timing.py skew $(FLAT_ARGS)

# Closure margins at sign-off's count
# MARGIN_ARGS takes other reports, for example --report svu_top DIR/report.json.
margins:
	scripts/check_margins.py $(MARGIN_ARGS)

# Outline and south-edge pin order
# Both targets read the final database of each level when there is one,
# the placed database otherwise. The check tries both levels before it fails.
outline check-outline:
	status=0; \
	for level in tile top; do \
		database=build/flow-$$level/final.odb; \
		test -f $$database || database=build/flow-$$level/6_place.odb; \
		STAGE_INPUT=$$database OUTLINE_FILE=doc/outline_svu_$$level.rst \
		OUTLINE_CHECK=$(if $(filter check-outline,$@),1,0) \
		openroad -no_init -no_splash -exit flow/scripts/write_outline.tcl || status=1; \
	done; \
	exit $$status

# South-edge pin order of the routed top for the fabric router
# PIN_ORDER=doc/pin_order_svu_top.csv renews the reader's copy.
PIN_ORDER ?= $(HANDOFF)/pin_order_svu_top.csv
pin-order:
	@mkdir -p $(dir $(PIN_ORDER))
	STAGE_INPUT=build/flow-top/final.odb PIN_ORDER_FILE=$(PIN_ORDER) \
	openroad -no_init -no_splash -threads 1 -exit flow/scripts/write_outline.tcl

# Sign-off of the whole design
# Both levels are built to GDS, the tile's sign-off runs before the top's,
# and every check runs even after one fails. SIGNOFF_JOBS sets the
# command's threads, and SIGNOFF_ARGS adds options to both runs, for
# example --record.
SIGNOFF_JOBS ?= 14
SIGNOFF_ARGS ?=
signoff:
	$(FLOW) tile-abstract top-final
	status=0; \
	signoff run signoff/svu_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory pin-order PIN_ORDER=build/handoff/pin_order_svu_top.csv || status=1; \
	signoff run signoff/svu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(FLOW) tile-check_final || status=1; \
	$(FLOW) top-check_final || status=1; \
	$(FLOW) top-lineup || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory skew || status=1; \
	$(MAKE) --no-print-directory margins || status=1; \
	$(MAKE) --no-print-directory check-outline || status=1; \
	exit $$status

# Hand-off views
# The views of both final databases are gathered in HANDOFF, read back and
# listed in its manifest with the commit and the run of each level. RUN
# names both runs, TILE_RUN and TOP_RUN one each. A hand-off without its
# manifest is incomplete.
HANDOFF ?= build/handoff
RUN ?=
TILE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)
HANDOFF_THREADS ?= 3
HANDOFF_FILES = svu_tile.gds svu_tile.lef svu_tile_slow.lib svu_tile_fast.lib svu_tile.v \
	svu_tile_slow.spef svu_tile_fast.spef svu_tile_func.sdc svu_tile_scan_shift.sdc \
	svu_top.gds svu_top.lef svu_top_slow.lib svu_top_fast.lib svu_top.v \
	svu_top_slow.spef svu_top_fast.spef svu_top_func.sdc svu_top_scan_shift.sdc pin_order_svu_top.csv
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_MACRO_LIBS = MACRO_LIBS_SLOW="$(SRAM_LIBS) $(HANDOFF)/svu_tile_slow.lib" \
	MACRO_LIBS_FAST="$(SRAM_LIBS) $(HANDOFF)/svu_tile_fast.lib"
COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo -dirty)

# Run one OpenROAD session on a final database
# Arguments: the design, the script, the file that it must write and any
# further settings.
define handoff_session
	@echo "== $(1): $(notdir $(3))"
	STAGE_INPUT=build/flow-$(patsubst svu_%,%,$(1))/final.odb STAGE_OUTPUT=$(3) BUILD=$(HANDOFF) \
	DESIGN_NAME=$(1) NUM_CORES=$(HANDOFF_THREADS) $(4) \
	/usr/bin/time -f "$(notdir $(3)): %e s, %M kB" \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) 2>&1 | tee $(HANDOFF)/logs/$(notdir $(3)).log
	@test -s $(3) || { echo "$(3) was not written"; exit 1; }
endef

# Write a mode's SDC as the sign-off configuration lists its files
# The budgets count from the mean clock arrival, so they are read on the
# extracted database and written out with their reference pins.
mode_sdc = $(shell scripts/mode_sdc.py $(1) $(2))
define handoff_sdc
	$(call handoff_session,$(1),flow/scripts/handoff_sdc.tcl,$(HANDOFF)/$(1)_$(2).sdc,HANDOFF_MODE=$(2) HANDOFF_SDC="$(call mode_sdc,$(1),$(2))" HANDOFF_SPEF=$(HANDOFF)/$(1)_slow.spef CORNERS="slow fast" $(3))
endef

# Take the tile's views from its flow when they are current
# They are current when the hashes in the abstract stamp still match its
# inputs, the final GDS among them, and every view is newer than the final
# database. The flow names the slow corner's SPEF after the LEF.
TILE_FLOW_VIEWS = svu_tile.lef svu_tile_slow.lib svu_tile_fast.lib svu_tile.spef svu_tile_fast.spef
tile_views_current = $(shell grep -E '^[0-9a-f]{64}  ' build/flow-tile/stamps/abstract 2>/dev/null | sha256sum --check --quiet 2>/dev/null && \
	for view in $(TILE_FLOW_VIEWS); do test build/flow-tile/$$view -nt build/flow-tile/final.odb || exit 1; done && echo yes)

handoff:
	@test -n "$(TILE_RUN)" -a -n "$(TOP_RUN)" || { echo "name the run, for example make handoff RUN=R15"; exit 1; }

	# Check that the final files of both levels belong together
	for file in build/flow-{tile,top}/final.{odb,def,v,gds}; do \
		test -s $$file || { echo "no $$file"; exit 1; }; \
	done
	for level in tile top; do \
		test build/flow-$$level/final.odb -nt build/flow-$$level/stamps/final || { echo "build/flow-$$level/final.odb is older than its stamp"; exit 1; }; \
		test build/flow-$$level/final.gds -nt build/flow-$$level/final.odb || { echo "build/flow-$$level/final.gds is older than its database"; exit 1; }; \
	done
	grep -F '  build/flow-tile/final.gds' build/flow-top/stamps/final | sha256sum --check --quiet || \
		{ echo "the top's final layout was built with another tile GDS"; exit 1; }

	# Clear the folder's views
	mkdir -p $(HANDOFF)/logs
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_FILES) MANIFEST.csv)

	# Copy the layouts and netlists
	cp build/flow-tile/final.gds $(HANDOFF)/svu_tile.gds
	cp build/flow-tile/final.v $(HANDOFF)/svu_tile.v
	cp build/flow-top/final.gds $(HANDOFF)/svu_top.gds
	cp build/flow-top/final.v $(HANDOFF)/svu_top.v

	# Take or write the tile's views
	$(if $(tile_views_current),@echo "== svu_tile: views taken from build/flow-tile as its abstract stamp is current")
	$(if $(tile_views_current),cp build/flow-tile/svu_tile.lef build/flow-tile/svu_tile_slow.lib build/flow-tile/svu_tile_fast.lib build/flow-tile/svu_tile_fast.spef $(HANDOFF)/)
	$(if $(tile_views_current),cp build/flow-tile/svu_tile.spef $(HANDOFF)/svu_tile_slow.spef)
	$(if $(tile_views_current),,$(call handoff_session,svu_tile,flow/scripts/handoff_views.tcl,$(HANDOFF)/svu_tile_fast.lib,CORNERS=fast SDC_FILE=constraints/svu_tile.sdc ABSTRACT_VIEW=1))
	$(if $(tile_views_current),,$(call handoff_session,svu_tile,flow/scripts/handoff_views.tcl,$(HANDOFF)/svu_tile_slow.lib,CORNERS=slow SDC_FILE=constraints/svu_tile.sdc ABSTRACT_VIEW=1))

	# Write the top's block views
	$(call handoff_session,svu_top,flow/scripts/handoff_views.tcl,$(HANDOFF)/svu_top_fast.lib,CORNERS=fast SDC_FILE=constraints/svu_top.sdc ABSTRACT_VIEW=1 $(TOP_MACRO_LIBS))
	$(call handoff_session,svu_top,flow/scripts/handoff_views.tcl,$(HANDOFF)/svu_top_slow.lib,CORNERS=slow SDC_FILE=constraints/svu_top.sdc ABSTRACT_VIEW=1 $(TOP_MACRO_LIBS))

	# Write the SDC of each mode
	$(call handoff_sdc,svu_tile,func)
	$(call handoff_sdc,svu_tile,scan_shift)
	$(call handoff_sdc,svu_top,func,$(TOP_MACRO_LIBS))
	$(call handoff_sdc,svu_top,scan_shift,$(TOP_MACRO_LIBS))

	$(MAKE) --no-print-directory pin-order PIN_ORDER=$(HANDOFF)/pin_order_svu_top.csv

	# Read the views back
	# The SRAM cells stay empty, because the kit has no layout for them.
	status=0; \
	$(PYTHON_EXE) scripts/check_views.py --lef $(HANDOFF)/svu_tile.lef --gds $(HANDOFF)/svu_tile.gds \
		--def build/flow-tile/final.def --netlist $(HANDOFF)/svu_tile.v --config signoff/svu_tile.toml \
		--lib slow=$(HANDOFF)/svu_tile_slow.lib --lib fast=$(HANDOFF)/svu_tile_fast.lib || status=1; \
	$(PYTHON_EXE) scripts/check_views.py --lef $(HANDOFF)/svu_top.lef --gds $(HANDOFF)/svu_top.gds \
		--def build/flow-top/final.def --netlist $(HANDOFF)/svu_top.v --config signoff/svu_top.toml \
		--lib slow=$(HANDOFF)/svu_top_slow.lib --lib fast=$(HANDOFF)/svu_top_fast.lib --allow-empty 'fakeram_*' || status=1; \
	exit $$status

	# List the views
	{ echo "# Generated by make handoff. Hand-off views of commit $(COMMIT)"; \
	echo "file,level,run,commit,bytes,sha256"; \
	for file in $(HANDOFF_FILES); do \
		case $$file in *svu_tile*) level=svu_tile run=$(TILE_RUN) ;; *) level=svu_top run=$(TOP_RUN) ;; esac; \
		echo "$$file,$$level,$$run,$(COMMIT),$$(stat -c %s $(HANDOFF)/$$file),$$(sha256sum < $(HANDOFF)/$$file | cut -d ' ' -f 1)"; \
	done; } > $(HANDOFF)/MANIFEST.csv
	@echo "wrote $(HANDOFF)/MANIFEST.csv"

clean:
	rm -rf build/flow-tile build/flow-top build/signoff build/ci
