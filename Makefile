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

.PHONY: all ci function function-tile early early-tile early-top floorplan-check eqcheck-placed signoff build-dir

# Build folder
# A clean checkout has no build link, so the folder is made in place.
build-dir:
	@test -e build || mkdir -p build

all: build-dir hdu_tile-gds hdu_top-gds

# Testbench, coverage and mutants on RTL
function: build-dir
	$(SIGNOFF) run signoff/hdu_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_top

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
eqcheck-placed: hdu_tile-place hdu_top-place
	$(MAKE) --no-print-directory eqcheck-tile TILE_NETLIST=build/hdu_tile/5_scan_stitch.v
	$(MAKE) --no-print-directory eqcheck-top TOP_NETLIST=build/hdu_top/5_scan_stitch.v

# Landing checks
ci: function function-tile early floorplan-check eqcheck-placed formal formal-cases model-test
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
FORMAL_CASES = tests/cases/axil_phase_every_edge.patch tests/cases/divider_gate_open_in_hold.patch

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
# The parasitics come from the sign-off command's own extraction, so make signoff must have run.
HANDOFF = build/handoff

.PHONY: handoff
handoff: hdu_tile-gds hdu_top-gds
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=hdu_top views
	@test -d build/signoff/hdu_top/parasitics || { echo "handoff: run make signoff first, for the parasitics"; exit 1; }
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/tile
	cp build/hdu_top/final.gds $(HANDOFF)/hdu_top.gds
	cp build/hdu_top/hdu_top.lef build/hdu_top/hdu_top_ss.lib build/hdu_top/hdu_top_tt.lib build/hdu_top/hdu_top_ff.lib $(HANDOFF)/
	cp build/hdu_top/final.v $(HANDOFF)/hdu_top.v
	cp constraints/hdu_top_func.sdc constraints/hdu_top_shift.sdc $(HANDOFF)/
	for corner in SS TT FF; do cp build/signoff/hdu_top/parasitics/$$corner.spef $(HANDOFF)/hdu_top_$$corner.spef; done
	cp build/hdu_tile/final.v $(HANDOFF)/tile/hdu_tile.v
	cp build/hdu_tile/hdu_tile.lef build/hdu_tile/hdu_tile_ss.lib build/hdu_tile/hdu_tile_tt.lib build/hdu_tile/hdu_tile_ff.lib $(HANDOFF)/tile/
	for corner in SS TT FF; do cp build/signoff/hdu_tile/parasitics/$$corner.spef $(HANDOFF)/tile/hdu_tile_$$corner.spef; done
	@echo "handoff: views in $(HANDOFF)"

# IR maps per rail at the power-virus load, before and after the top's hot-spot repair
# The layout without the repair is built from the same scripts with HOTSPOT_REPAIR=0
# in a folder of its own. Each pair of maps is drawn on one colour scale.
IR_MAP_WIDTH_hdu_tile = 300
IR_MAP_WIDTH_hdu_top = 600
IR_MAP_WIDTH_placement = 300
NOREPAIR = build/hdu_top_norepair
IR_RUN_REPAIR = $(SIGNOFF_OUT)/ir_repair
IR_RUN_NOREPAIR = $(SIGNOFF_OUT)/ir_norepair
IR_FLAT_REPAIR = build/ir_flat/repair
IR_FLAT_NOREPAIR = build/ir_flat/norepair

.PHONY: ir-runs ir-maps
ir-runs: build-dir
	$(MAKE) --no-print-directory hdu_top-gds hdu_top-bumps
	$(MAKE) --no-print-directory hdu_top-gds B=$(NOREPAIR) HOTSPOT_REPAIR=0
	$(SIGNOFF) run signoff/hdu_top.toml --only power,ir --out $(IR_RUN_REPAIR)
	$(SIGNOFF) run signoff/hdu_top.toml --only power,ir -D layout=$(NOREPAIR) --out $(IR_RUN_NOREPAIR)
	$(MAKE) --no-print-directory own-ir-flat TOP_RUN=$(IR_RUN_REPAIR) IR_FLAT_OUT=$(IR_FLAT_REPAIR) \
	  | tee $(IR_FLAT_REPAIR).log; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory own-ir-flat TOP_RUN=$(IR_RUN_NOREPAIR) IR_FLAT_OUT=$(IR_FLAT_NOREPAIR) \
	  | tee $(IR_FLAT_NOREPAIR).log; test $${PIPESTATUS[0]} -ne 2

# Hot-spot reports of both layouts, from the sign-off tables and the flat ones
.PHONY: ir-hotspots
ir-hotspots:
	for run in repair norepair; do \
	  $(PYTHON) scripts/ir_hotspots.py --voltages $(SIGNOFF_OUT)/ir_$$run/ir --def $(SIGNOFF_OUT)/ir_$$run/layout/final.def \
	    --power $(SIGNOFF_OUT)/ir_$$run/power/instances.tsv --bumps signoff/hdu_top_bumps.toml \
	    > build/ir_flat/hotspots_top_$$run.txt || exit 1; \
	  $(PYTHON) scripts/ir_hotspots.py --voltages build/ir_flat/$$run --def build/ir_flat/$$run/flat.def \
	    --power build/ir_flat/$$run/power.tsv --bumps signoff/hdu_top_bumps.toml \
	    > build/ir_flat/hotspots_flat_$$run.txt || exit 1; \
	  echo "ir-hotspots: build/ir_flat/hotspots_top_$$run.txt, build/ir_flat/hotspots_flat_$$run.txt"; \
	done

# The worst placement is taken from the layout without the repair
ir-maps: ir-runs
	for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(TILE_RUN)/ir/$$rail.voltage.csv doc/images/hdu_tile_ir_$$rail.png \
	    --rail $$rail --width $(IR_MAP_WIDTH_hdu_tile) --bin 6 || exit 1; \
	  for run in repair norepair; do \
	    other=$$(if [ $$run = repair ]; then echo norepair; else echo repair; fi); \
	    $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir_$$run/ir/$$rail.voltage.csv doc/images/hdu_top_ir_$${rail}_$$run.png \
	      --shared $(SIGNOFF_OUT)/ir_$$other/ir/$$rail.voltage.csv \
	      --rail $$rail --width $(IR_MAP_WIDTH_hdu_top) --bin 6 || exit 1; \
	  done; \
	done
	worst=$$(sed -n 's/^[A-Z]* ir placements: worst \(u_tile[0-9]*\) .*/\1/p' $(IR_FLAT_NOREPAIR).log); \
	test -n "$$worst" || { echo "ir-maps: no worst placement in $(IR_FLAT_NOREPAIR).log"; exit 1; }; \
	for rail in VDD VSS; do \
	  for run in repair norepair; do \
	    other=$$(if [ $$run = repair ]; then echo norepair; else echo repair; fi); \
	    $(PYTHON) scripts/ir_map.py build/ir_flat/$$run/$$rail.voltage.csv doc/images/hdu_top_ir_placement_$${rail}_$$run.png \
	      --prefix $$worst/ --shared build/ir_flat/$$other/$$rail.voltage.csv \
	      --rail $$rail --width $(IR_MAP_WIDTH_placement) --bin 6 || exit 1; \
	  done; \
	done
