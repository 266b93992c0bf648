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

.PHONY: all ci function function-tile early early-tile early-top floorplan-check equivalence-placed signoff \
  build-dir

# Build folder
# A clean checkout has no build link, so the folder is made in place.
build-dir:
	@test -e build || mkdir -p build

all: build-dir hdu_tile-gds hdu_top-gds

# Testbench, coverage and mutants on RTL
function: build-dir
	$(SIGNOFF) run signoff/hdu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

function-tile: build-dir
	$(SIGNOFF) run signoff/hdu_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_tile

# Constraints and taps on the placed levels
early-tile: build-dir hdu_tile-place
	$(SIGNOFF) run signoff/hdu_tile.toml --early build/hdu_tile/5_scan_stitch.def --out $(SIGNOFF_OUT)/early_tile

early-top: build-dir hdu_top-place
	$(SIGNOFF) run signoff/hdu_top.toml --early build/hdu_top/5_scan_enable.def --out $(SIGNOFF_OUT)/early_top

early: early-tile early-top

# Floorplan and scan targets, and the check's own bad cases
floorplan-check: hdu_tile-place hdu_top-place
	$(MAKE) --no-print-directory hdu_tile-check hdu_top-check
	$(MAKE) --no-print-directory hdu_tile-check-cases hdu_top-check-cases

# Equivalence of the last placed netlists against the RTL
equivalence-placed: hdu_tile-place hdu_top-place
	$(MAKE) --no-print-directory equivalence-tile TILE_NETLIST=build/hdu_tile/5_scan_stitch.v
	$(MAKE) --no-print-directory equivalence-top TOP_NETLIST=build/hdu_top/5_scan_enable.v

# Landing checks
ci: function function-tile bench-cases reset-starts reset-starts-case early floorplan-check equivalence-placed formal formal-cases \
  model-test
	@echo "ci: every landing check ran"

# Whole sign-off at both levels, then the own checks
# The runs go one at a time. Two runs of the top's size side by side took all of the machine's 47 GB,
# and the kernel ended one of them.
signoff: build-dir hdu_tile-gds hdu_top-gds hdu_top-bumps
	@status=0; \
	$(SIGNOFF) run signoff/hdu_tile.toml || status=1; \
	$(SIGNOFF) run signoff/hdu_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Power-up from drawn start states: the reset run from RESET_STARTS_SEEDS random start states in each of
# its three power-up forms, all of which must pass, and the same sweep on a divider that only a joint
# reset loads, on which some run must fail
RESET_STARTS_SEEDS = 32
RESET_STARTS_JOBS = 4
RESET_STARTS_CASE = tests/cases/divider_ring_no_start.patch

.PHONY: reset-starts reset-starts-case
reset-starts: build-dir
	scripts/reset_starts.sh . build/reset-starts/good $(RESET_STARTS_SEEDS) $(RESET_STARTS_JOBS)

reset-starts-case: build-dir
	scripts/reset_starts.sh . build/reset-starts/case $(RESET_STARTS_SEEDS) $(RESET_STARTS_JOBS) $(RESET_STARTS_CASE)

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

# Show the testbench failing on each bad design of BENCH_CASES: the case's patch is applied to a copy
# of rtl/ and tests/, and its run must stop with the case's message. Each run first passes on the
# unchanged design. The simulation is four-state, from unknown register values, unless the row's
# fourth column gives a start state drawn with a seed (random:SEED), as the runs that power up
# with one reset alone need, since only a joint reset clears an unknown divider.
BENCH_CASES ?= tests/cases/bench_cases.tsv
BENCH_CASES_DIR ?= build/bench-cases
BENCH_SOURCES ?= .
BENCH_MODELS = $(OWN_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_case_sim = if [ -n "$$start" ]; then \
    $(call own_simulate_random,rtl,files.f,hdu_tb,$$args +period_ns=1.1198,$$(echo "$$start" | cut -d: -f2),hdu_top); \
  else $(call own_simulate,rtl,files.f,hdu_tb,$$args +period_ns=1.1198); fi

.PHONY: bench-cases
bench-cases: build-dir
	@test -r $(BENCH_MODELS) || { echo "bench-cases: cannot run, no cell models $(BENCH_MODELS)"; exit 2; }
	@test -r $(BENCH_CASES) || { echo "bench-cases: cannot run, no table $(BENCH_CASES)"; exit 2; }
	@rm -rf $(BENCH_CASES_DIR) && mkdir -p $(BENCH_CASES_DIR)/good && \
	  cp -r $(BENCH_SOURCES)/rtl $(BENCH_SOURCES)/tests $(BENCH_CASES_DIR)/good/ && \
	  printf '%s\n' $(abspath $(BENCH_MODELS)) rtl/hdu_pkg.sv $(filter-out rtl/hdu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	    $(sort $(wildcard tests/hdu_*.sv)) > $(BENCH_CASES_DIR)/good/files.f
	@tab=$$(printf '\t'); status=0; count=0; \
	while IFS="$$tab" read -r case args message start; do \
	  case "$$case" in ''|'#'*) continue;; esac; \
	  count=$$((count + 1)); \
	  test -n "$$args" -a -n "$$message" || { echo "bench-cases: unreadable row for $$case"; status=1; continue; }; \
	  case "$$start" in ''|random:[0-9]*) ;; *) echo "bench-cases: unreadable start state $$start for $$case"; status=1; continue;; esac; \
	  good=$(BENCH_CASES_DIR)/good/$$(echo "$$args $$start" | tr -c 'a-z0-9=\n' '_').log; \
	  if [ ! -e "$$good" ]; then \
	    (cd $(BENCH_CASES_DIR)/good && $(bench_case_sim)) < /dev/null > "$$good" 2>&1; \
	    if [ $$? -ne 0 ] || ! grep -q '^BENCH PASS$$' "$$good" || grep -q '^BENCH FAIL' "$$good"; then \
	      echo "bench-cases: $$args fails on the unchanged design ($$good)"; status=1; continue; fi; \
	  fi; \
	  dir=$(BENCH_CASES_DIR)/$${case%.*}$$(echo "$$start" | tr -c 'a-z0-9\n' '_'); rm -rf "$$dir" && mkdir -p "$$dir" && \
	  cp -r $(BENCH_SOURCES)/rtl $(BENCH_SOURCES)/tests $(BENCH_CASES_DIR)/good/files.f "$$dir"/ && \
	  (cd "$$dir" && patch -s -p1 < $(CURDIR)/tests/cases/$$case) || { echo "bench-cases: $$case does not apply"; status=1; continue; }; \
	  (cd "$$dir" && $(bench_case_sim)) < /dev/null > "$$dir/run.log" 2>&1; result=$$?; \
	  if [ $$result -ne 0 ] && grep -q '^BENCH FAIL' "$$dir/run.log" && grep -q -F -- "$$message" "$$dir/run.log"; then \
	    echo "bench-cases: $$args $$start fails on $$case, as it must: $$(grep -m 1 -F -- "$$message" "$$dir/run.log" | sed -E 's/^[^[]*\[/[/')"; \
	  else \
	    echo "bench-cases: $$args $$start did not fail on $$case with \"$$message\" (exit $$result, $$dir/run.log)"; status=1; \
	  fi; \
	done < $(BENCH_CASES); \
	test $$count -gt 0 || { echo "bench-cases: no case in $(BENCH_CASES)"; status=1; }; \
	exit $$status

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

# IR maps per rail at the power-virus load, before and after the hot-spot repair of each level
# The repaired layouts are judged by the whole sign-off runs of make signoff, which must have
# run. The layouts without the repair are built from the same scripts with HOTSPOT_REPAIR=0
# (tile) and TOP_HOTSPOT_REPAIR=0 (top) in folders of their own. The top's layout is built and
# judged with the repaired tile's views and power, whose virus power differs from the unrepaired
# tile's by under 0.1%. The flat analysis puts each layout's own tile under it. Each pair of maps
# is drawn on one colour scale.
IR_MAP_WIDTH_hdu_tile = 300
IR_MAP_WIDTH_hdu_top = 600
IR_MAP_WIDTH_placement = 300
NOREPAIR = build/hdu_top_norepair
TILE_NOREPAIR = build/hdu_tile_norepair
IR_RUN_repair ?= $(TOP_RUN)
IR_RUN_norepair ?= $(SIGNOFF_OUT)/ir_norepair
IR_TILE_RUN_norepair ?= $(SIGNOFF_OUT)/ir_tile_norepair
IR_FLAT = build/ir_flat

.PHONY: ir-runs ir-flat ir-hotspots ir-draw ir-maps
ir-maps: ir-runs
	$(MAKE) --no-print-directory ir-draw

# The layouts without the repair, with power and IR on each
ir-runs: build-dir
	@for run in $(IR_RUN_repair) $(TILE_RUN); do \
	  test -r $$run/ir/VDD.voltage.csv || { echo "ir-runs: no IR in $$run; run make signoff first"; exit 2; }; \
	done
	$(MAKE) --no-print-directory hdu_tile-gds B=$(TILE_NOREPAIR) HOTSPOT_REPAIR=0
	$(MAKE) --no-print-directory hdu_top-gds B=$(NOREPAIR) TOP_HOTSPOT_REPAIR=0
	$(SIGNOFF) run signoff/hdu_tile.toml --only power,ir -D layout=$(TILE_NOREPAIR) --out $(IR_TILE_RUN_norepair)
	$(SIGNOFF) run signoff/hdu_top.toml --only power,ir -D layout=$(NOREPAIR) --out $(IR_RUN_norepair)

# Each layout with its own run, the other's for the shared colour scale, and its tile's run
IR_PAIRS = "repair $(IR_RUN_repair) $(IR_RUN_norepair) norepair $(TILE_RUN)" \
  "norepair $(IR_RUN_norepair) $(IR_RUN_repair) repair $(IR_TILE_RUN_norepair)"

# Flat analysis of both; a placement over the limit still gets its maps
ir-flat:
	@mkdir -p $(IR_FLAT)
	@for pair in $(IR_PAIRS); do set -- $$pair; \
	  $(MAKE) --no-print-directory own-ir-flat TOP_RUN=$$2 TILE_RUN=$$5 IR_FLAT_OUT=$(IR_FLAT)/$$1 > $(IR_FLAT)/$$1.log 2>&1; \
	  status=$$?; grep '^[A-Z]* ir placements' $(IR_FLAT)/$$1.log; \
	  test $$status -ne 2 || { tail -5 $(IR_FLAT)/$$1.log; exit 1; }; \
	done

# Hot-spot reports of both layouts, from the sign-off tables and the flat ones
ir-hotspots: ir-flat
	@for pair in $(IR_PAIRS); do set -- $$pair; \
	  $(PYTHON) scripts/ir_hotspots.py --voltages $$2/ir --def $$2/layout/final.def --power $$2/power/instances.tsv \
	    --bumps signoff/hdu_top_bumps.toml > $(IR_FLAT)/hotspots_top_$$1.txt || exit 1; \
	  $(PYTHON) scripts/ir_hotspots.py --voltages $(IR_FLAT)/$$1 --def $(IR_FLAT)/$$1/flat.def --power $(IR_FLAT)/$$1/power.tsv \
	    --bumps signoff/hdu_top_bumps.toml > $(IR_FLAT)/hotspots_flat_$$1.txt || exit 1; \
	  echo "ir-hotspots: $(IR_FLAT)/hotspots_top_$$1.txt, $(IR_FLAT)/hotspots_flat_$$1.txt"; \
	done

# The worst placement is taken from the layout without the repair
ir-draw: ir-hotspots
	@for rail in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(TILE_RUN)/ir/$$rail.voltage.csv doc/images/hdu_tile_ir_$${rail}_repair.png \
	    --shared $(IR_TILE_RUN_norepair)/ir/$$rail.voltage.csv --rail $$rail --width $(IR_MAP_WIDTH_hdu_tile) --bin 6 \
	    --title "$$rail drop, hdu_tile, after repair" || exit 1; \
	  $(PYTHON) scripts/ir_map.py $(IR_TILE_RUN_norepair)/ir/$$rail.voltage.csv doc/images/hdu_tile_ir_$${rail}_norepair.png \
	    --shared $(TILE_RUN)/ir/$$rail.voltage.csv --rail $$rail --width $(IR_MAP_WIDTH_hdu_tile) --bin 6 \
	    --title "$$rail drop, hdu_tile, before repair" || exit 1; \
	  for pair in $(IR_PAIRS); do set -- $$pair; \
	    when=$$(test $$1 = repair && echo after || echo before); \
	    $(PYTHON) scripts/ir_map.py $$2/ir/$$rail.voltage.csv doc/images/hdu_top_ir_$${rail}_$$1.png \
	      --shared $$3/ir/$$rail.voltage.csv --rail $$rail --width $(IR_MAP_WIDTH_hdu_top) --bin 6 \
	      --title "$$rail drop, hdu_top, $$when repair" --bumps signoff/hdu_top_bumps.toml || exit 1; \
	  done; \
	done
	@worst=$$(sed -n 's/^[A-Z]* ir placements: worst \(u_tile[0-9]*\) .*/\1/p' $(IR_FLAT)/norepair.log); \
	test -n "$$worst" || { echo "ir-draw: no worst placement in $(IR_FLAT)/norepair.log"; exit 1; }; \
	for rail in VDD VSS; do \
	  for pair in $(IR_PAIRS); do set -- $$pair; \
	    when=$$(test $$1 = repair && echo after || echo before); \
	    $(PYTHON) scripts/ir_map.py $(IR_FLAT)/$$1/$$rail.voltage.csv doc/images/hdu_top_ir_placement_$${rail}_$$1.png \
	      --prefix $$worst/ --shared $(IR_FLAT)/$$4/$$rail.voltage.csv \
	      --rail $$rail --width $(IR_MAP_WIDTH_placement) --bin 6 \
	      --title "$$rail drop, $$worst, $$when repair" --bumps signoff/hdu_top_bumps.toml || exit 1; \
	  done; \
	done

# Hot spots of a tile run, with the hold pad told apart from other hold buffers
# The pad is the chain of hold buffers behind the ports whose -min delay carries the tile's hold margin.
HOLD_PAD_PORTS = core_* rst_n return_* config_* table_* issue_* event_* held_slots*

.PHONY: ir-hotspots-tile
ir-hotspots-tile:
	@test -n "$(RUN)" || { echo "ir-hotspots-tile: set RUN to a sign-off run of the tile with power and ir"; exit 2; }
	$(PYTHON) scripts/ir_hotspots_tile.py $(RUN) $(RUN)/layout/final.def --netlist $(RUN)/layout/final.v \
	  --pad-ports $(foreach pattern,$(HOLD_PAD_PORTS),'$(pattern)') --output $(RUN)/hotspots.txt

# Cell classes of both levels, with cells, area and power each, and where their hold buffers sit
TILE_LEF ?= build/hdu_tile/hdu_tile.lef

.PHONY: cell-breakdown
cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py $(TILE_RUN) $(TOP_RUN) --macro-lef $(TILE_LEF) --macro-run $(TILE_RUN) \
	  --cell-lefs $(OWN_CELL_LEFS)

# Short excerpt of the timing reports of make signoff, for runs/
# Name the runs in TIMING_RUNS, such as TIMING_RUNS="R40 and R41"
.PHONY: timing-excerpt
timing-excerpt:
	$(PYTHON) scripts/timing_excerpt.py --run tile=$(TILE_RUN) --run top=$(TOP_RUN) --flat $(OWN_OUT)/flat_timing \
	  --clock $(OWN_OUT)/clock_tree --title "Timing at the final repair" \
	  --source "the whole sign-off runs of both levels and the flat timing and clock tree checks of make signoff$(if $(TIMING_RUNS), ($(TIMING_RUNS))), written at commit $$(git rev-parse --short HEAD)" \
	  --output runs/timing_final.rst
