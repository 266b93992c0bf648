# Masbate-HDU build

.DEFAULT_GOAL := all
SHELL := /bin/bash

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_OUT = build/signoff-runs

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

.PHONY: all ci function function-tile early early-tile early-top floorplan-check equivalence-placed signoff build-dir

# Build folder
# A clean checkout has no build link, so the folder is made in place.
build-dir:
	@test -e build || mkdir -p build

all: build-dir hdu_tile-gds hdu_top-gds

# Testbench, coverage and mutants on RTL
function: build-dir
	$(SIGNOFF) run signoff/hdu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

function-tile: build-dir
	$(SIGNOFF) run signoff/hdu_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_tile

# Constraints and taps on the placed levels
early-tile: build-dir hdu_tile-place
	$(SIGNOFF) run signoff/hdu_tile.toml --early build/hdu_tile/5_scan_stitch.def --out $(SIGNOFF_OUT)/early_tile

early-top: build-dir hdu_top-place
	$(SIGNOFF) run signoff/hdu_top.toml --early build/hdu_top/5_scan_stitch.def --out $(SIGNOFF_OUT)/early_top

early: early-tile early-top

# Floorplan and scan targets, and the check's own bad cases
floorplan-check: hdu_tile-place hdu_top-place
	$(MAKE) --no-print-directory hdu_tile-check hdu_top-check
	$(MAKE) --no-print-directory hdu_tile-check-cases hdu_top-check-cases

# Equivalence of the placed, scan-stitched netlists against the RTL
equivalence-placed: hdu_tile-place hdu_top-place
	$(MAKE) --no-print-directory equivalence-tile TILE_NETLIST=build/hdu_tile/5_scan_stitch.v
	$(MAKE) --no-print-directory equivalence-top TOP_NETLIST=build/hdu_top/5_scan_stitch.v

# Landing checks
ci: function function-tile early floorplan-check equivalence-placed formal formal-cases model-test
	@echo "ci: every landing check ran"

# Whole sign-off at both levels, tile first, then the own checks on its runs
signoff: build-dir hdu_tile-gds hdu_top-gds hdu_top-bumps
	@status=0; \
	$(SIGNOFF) run signoff/hdu_tile.toml || status=1; \
	$(SIGNOFF) run signoff/hdu_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Proof that axil_phase changes only at clk_axi edges, which its multicycle path needs
.PHONY: formal formal-cases
formal: build-dir
	sby -f -d build/formal/axil_phase tests/formal/axil_phase.sby > build/formal_axil_phase.log 2>&1 || { tail -5 build/formal_axil_phase.log; exit 1; }
	@grep -q "DONE (PASS" build/formal/axil_phase/status 2>/dev/null || grep "DONE (PASS" build/formal_axil_phase.log
	@echo "formal: axil_phase proof PASS"

# Show the proof failing on each bad divider
FORMAL_CASES = tests/cases/axil_phase_every_edge.patch tests/cases/divider_gate_open_in_hold.patch \
  tests/cases/divider_reset_every_edge.patch

formal-cases: build-dir
	@for case in $(FORMAL_CASES); do \
	  rm -rf build/formal/case && mkdir -p build/formal/case && \
	  cp -r rtl tests build/formal/case/ && \
	  (cd build/formal/case && patch -s -p1 < $(CURDIR)/$$case) && \
	  (cd build/formal/case && ! sby -f -d run tests/formal/axil_phase.sby > run.log 2>&1) && \
	  grep -q "DONE (FAIL" build/formal/case/run.log && \
	  echo "formal-cases: the proof fails on $$case, as it must" || \
	  { echo "formal-cases: the proof did not fail on $$case"; exit 1; }; \
	done

# Hand-off views for chip integration
# The parasitics come from the sign-off command's own extraction, so make signoff must have run on
# these layouts. Each level's views and constraints are built and checked before anything is copied.
HANDOFF = build/handoff
HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk

.PHONY: handoff
handoff: hdu_tile-gds hdu_top-gds hdu_top-bumps
	$(HANDOFF_MAKE) LEVEL=hdu_tile NUM_CORES=$(THREADS) handoff-views
	$(HANDOFF_MAKE) LEVEL=hdu_top NUM_CORES=$(THREADS) handoff-views
	$(HANDOFF_MAKE) LEVEL=hdu_tile handoff-constraints
	$(HANDOFF_MAKE) LEVEL=hdu_top handoff-constraints
	rm -rf $(HANDOFF)
	$(HANDOFF_MAKE) LEVEL=hdu_top handoff-copy HANDOFF_DIR=$(HANDOFF)
	$(HANDOFF_MAKE) LEVEL=hdu_tile handoff-copy HANDOFF_DIR=$(HANDOFF)/tile
	cp signoff/hdu_top_bumps.toml $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views in $(HANDOFF)"
	@cat $(HANDOFF)/SHA256SUMS

# IR maps per rail at the power-virus load, drawn from the sign-off runs into doc/images
IR_MAP_WIDTH_hdu_tile = 300
IR_MAP_WIDTH_hdu_top = 600

.PHONY: ir-maps
ir-maps:
	for level in hdu_tile hdu_top; do \
	  for rail in VDD VSS; do \
	    $(PYTHON) scripts/ir_map.py build/signoff/$$level/ir/$$rail.voltage.csv doc/images/$${level}_ir_$$rail.png \
	      --rail $$rail --width $$(if [ $$level = hdu_tile ]; then echo $(IR_MAP_WIDTH_hdu_tile); else echo $(IR_MAP_WIDTH_hdu_top); fi) --bin 6 || exit 1; \
	  done; \
	done

# Tile maps before and after the hot-spot repair, each rail on one scale
# BEFORE and AFTER name two sign-off runs of the tile with power and ir.
.PHONY: ir-maps-repair
ir-maps-repair:
	@test -n "$(BEFORE)" -a -n "$(AFTER)" || { echo "ir-maps-repair: set BEFORE and AFTER to two sign-off runs"; exit 2; }
	for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map_pair.py $(BEFORE)/ir/$$rail.voltage.csv $(AFTER)/ir/$$rail.voltage.csv \
	    doc/images/hdu_tile_ir_$${rail}_before.png doc/images/hdu_tile_ir_$${rail}_after.png \
	    --rail $$rail --width $(IR_MAP_WIDTH_hdu_tile) --bin 6 || exit 1; \
	done

# Hot spots of a tile run, with the hold pad told apart from other hold buffers
# The pad is the chain of hold buffers behind the ports whose -min delay carries the tile's hold margin.
HOLD_PAD_PORTS = core_* rst_n return_* config_* table_* issue_* event_* held_slots*

.PHONY: ir-hotspots
ir-hotspots:
	@test -n "$(RUN)" || { echo "ir-hotspots: set RUN to a sign-off run of the tile with power and ir"; exit 2; }
	$(PYTHON) scripts/ir_hotspots.py $(RUN) $(RUN)/layout/final.def --netlist $(RUN)/layout/final.v \
	  --pad-ports $(foreach pattern,$(HOLD_PAD_PORTS),'$(pattern)') --output $(RUN)/hotspots.txt
