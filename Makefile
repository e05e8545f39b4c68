# Vector unit build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
SIGNOFF_CORES ?= 4
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: help test model model-report cases bench mutants coverage reset-x scan-shift \
	tile-synth tile-place tile-ci top-synth top-place early check-floorplan lineup outline check-outline pin-order flat-timing skew signoff clean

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
	@echo "make lineup        pin line-up of neighbouring tiles on the placed top"
	@echo "make signoff       both levels to GDS, signoff at both levels and the project's own checks"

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

# Flat array
# FLAT_ARGS takes other inputs, for example --top DIR --tile DIR.
flat-timing:
	scripts/flat_timing.py timing $(FLAT_ARGS)

skew:
	scripts/flat_timing.py skew $(FLAT_ARGS)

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

# South-edge pin order of the top for the fabric router
pin-order:
	database=build/flow-top/final.odb; \
	test -f $$database || database=build/flow-top/6_place.odb; \
	STAGE_INPUT=$$database PIN_ORDER_FILE=doc/pin_order_svu_top.csv \
	openroad -no_init -no_splash -threads 1 -exit flow/scripts/write_pin_order.tcl

# Sign-off of the whole design
# Both levels are built to GDS, the tile's sign-off runs before the top's,
# and every check runs even after one fails. SIGNOFF_JOBS sets the
# command's threads.
SIGNOFF_JOBS ?= 14
signoff:
	$(FLOW) tile-abstract top-final
	status=0; \
	signoff run signoff/svu_tile.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/svu_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(FLOW) tile-check_final top-check_final top-lineup || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory skew || status=1; \
	$(MAKE) --no-print-directory check-outline || status=1; \
	exit $$status

clean:
	rm -rf build/flow-tile build/flow-top build/signoff build/ci
