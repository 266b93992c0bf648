# Own sign-off checks

OWN_OUT ?= build/signoff-own
SIGNOFF_RUNS ?= build/signoff
TILE_RUN ?= $(SIGNOFF_RUNS)/hdu_tile
TOP_RUN ?= $(SIGNOFF_RUNS)/hdu_top
TILE_INSTANCES = u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
SCAN_CHAINS_TOP = 40

# Limits of the specification's targets
CORE_LATENCY_PS = 595
DIVIDED_LATENCY_PS = 714
BLOCK_SKEW_PS = 100
TILE_SKEW_PS = 80
SLVT_LIMIT_PCT = 35
IR_LIMIT_PCT = 3
IR_POWER_SCALE = 1.25

# Kit views
OWN_KIT = $(FLOW_HOME)/platforms/asap7
OWN_LIB_DIR = $(OWN_KIT)/lib/NLDM
OWN_MODEL_DIR = $(OWN_KIT)/verilog/stdcell
OWN_TECH_LEF = $(OWN_KIT)/lef/asap7_tech_1x_201209.lef
OWN_CELL_LEFS = $(foreach vt,R L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OWN_LIBERTY = $(OWN_OUT)/liberty
own_libs = $(foreach vt,RVT LVT SLVT,\
  $(OWN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(OWN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

.PHONY: own-checks own-check-cases own-flat-timing own-clock-tree own-vt-mix own-reset own-ir own-ir-flat own-scan own-kit own-sim-files

# Sequential cells with the clock gates' arcs made unconditional
# The kit's ICG timing arcs carry a when condition, so the timer passes no clock edge where ENA or SE
# is held at 1 (every gate in shift mode). The copies drop that condition and stay outside the project.
$(OWN_LIBERTY)/%.lib: $(OWN_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Kit views for the checks
own-kit: $(foreach corner,SS TT FF,$(call own_libs,$(corner)))
	@test -n "$(FLOW_HOME)" || { echo "FAIL own checks: FLOW_HOME is not set"; exit 2; }

# $(call own_flat,script,corner,mode,extra sdc,report[,top run])
own_flat = env TECH_LEF=$(OWN_TECH_LEF) SC_LEF="$(OWN_CELL_LEFS)" CORNER_LIBS="$(strip $(call own_libs,$(2)))" \
  FLAT_TOP=hdu_top TOP_RUN=$(or $(6),$(TOP_RUN)) BLOCK_RUN=$(TILE_RUN) BLOCK_INSTANCES="$(TILE_INSTANCES)" \
  CORNER=$(2) MODE=$(3) SDC=constraints/hdu_top_$(3).sdc EXTRA_SDC=$(4) REPORT=$(5) \
  CONSTRAINTS="$(wildcard constraints/*.sdc)" CORE_CLOCK=clk DIVIDED_CLOCK=clk_axi \
  CORE_LATENCY_PS=$(CORE_LATENCY_PS) DIVIDED_LATENCY_PS=$(DIVIDED_LATENCY_PS) \
  BLOCK_SKEW_PS=$(BLOCK_SKEW_PS) TILE_SKEW_PS=$(TILE_SKEW_PS) \
  $(call own_time,$(1))

# $(call own_logged,log,command): run a check, keep its log, and pass only on a PASS line and exit 0
own_logged = mkdir -p $$(dirname $(1)); { $(2); } < /dev/null > $(1) 2>&1; result=$$?; \
  grep -E '^(PASS|FAIL|chain|unknown|  u_|no set_max|clk|scan:|reset:|every|paths|[A-Z]+ +[0-9]|reading)' $(1); \
  test $$result -eq 0 && grep -q '^PASS' $(1) && ! grep -q '^FAIL' $(1)

# Flat timing, one corner and mode a session
own-flat-timing: own-kit
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  echo "== flat timing $${mode} $${corner}"; \
	  log=$(OWN_OUT)/flat_timing/$${mode}.$${corner}.log; \
	  $(call own_logged,$$log,$(call own_flat,scripts/flat_timing.tcl,$${corner},$${mode},,$(OWN_OUT)/flat_timing/$${mode}.$${corner}.rpt)) \
	    || status=1; \
	done; done; exit $$status

# Insertion delay and skew at every corner
own-clock-tree: own-kit
	@status=0; for corner in SS TT FF; do \
	  echo "== clock tree $${corner}"; \
	  log=$(OWN_OUT)/clock_tree/$${corner}.log; \
	  $(call own_logged,$$log,$(call own_flat,scripts/clock_tree.tcl,$${corner},func,,)) || status=1; \
	done; exit $$status

# Flat hold at the tile pins without the tile's hold pad, and the pad of each port group that
# it calls for; make pad-sizes writes that into the tile's SDC
PAD_NEED_OUT ?= $(OWN_OUT)/pad_need
PAD_SOURCE ?= the runs of make signoff
PAD_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(PAD_NEED_OUT)/$(mode).$(corner).tsv))
.PHONY: pad-need pad-sizes
pad-need: own-kit
	@for mode in func shift; do for corner in SS FF; do \
	  echo "== pad need $${mode} $${corner}"; \
	  log=$(PAD_NEED_OUT)/$${mode}.$${corner}.log; \
	  $(call own_logged,$$log,$(call own_flat,scripts/pad_need.tcl,$${corner},$${mode},,$(PAD_NEED_OUT)/$${mode}.$${corner}.tsv)) \
	    || exit 1; \
	done; done
	$(PYTHON) scripts/pad_sizes.py $(PAD_REPORTS) --sdc constraints/hdu_tile_func.sdc --source "$(PAD_SOURCE)"

pad-sizes: pad-need
	$(PYTHON) scripts/pad_sizes.py $(PAD_REPORTS) --sdc constraints/hdu_tile_func.sdc --source "$(PAD_SOURCE)" --write

# SLVT share at each level
own-vt-mix:
	@status=0; \
	echo "== vt mix hdu_tile"; \
	$(PYTHON) scripts/vt_mix.py --netlist $(TILE_RUN)/layout/final.v --top hdu_tile --limit-pct $(SLVT_LIMIT_PCT) || status=1; \
	echo "== vt mix hdu_top"; \
	$(PYTHON) scripts/vt_mix.py --netlist $(TOP_RUN)/layout/final.v --top hdu_top --limit-pct $(SLVT_LIMIT_PCT) || status=1; \
	exit $$status

# Static IR drop at each tile placement, both levels summed
own-ir:
	@echo "== ir sum"
	@$(PYTHON) scripts/ir_sum.py --top-ir $(TOP_RUN)/ir --tile-ir $(TILE_RUN)/ir --instances $(TILE_INSTANCES) \
	  --power-scale $(IR_POWER_SCALE) --limit-pct $(IR_LIMIT_PCT)

# Static IR drop at each tile placement, from one flat analysis of the top with every
# tile's grid and cells, fed at the bumps alone. The sum above adds the tile's worst
# drop to the top's drop at a tile that the top's analysis lumps into one node, so it
# cannot see how each placement lines up with the bumps.
IR_FLAT_OUT ?= $(OWN_OUT)/ir_flat
IR_BUMPS = signoff/hdu_top_bumps.toml
own-ir-flat:
	@echo "== ir flat"
	@$(PYTHON) scripts/ir_flat.py --top-run $(TOP_RUN) --tile-run $(TILE_RUN) --bumps $(IR_BUMPS) \
	  --lef $(OWN_CELL_LEFS) --out $(IR_FLAT_OUT)
	@echo "solving the flat network, log in $(IR_FLAT_OUT)/solve.log"
	@env FLAT_DIR=$(IR_FLAT_OUT) TECH_LEF=$(OWN_TECH_LEF) SC_LEF="$(OWN_CELL_LEFS)" SET_RC_TCL=$(OWN_KIT)/setRC.tcl \
	  RAILS="VDD VSS" $(call own_time,scripts/ir_flat.tcl) < /dev/null > $(IR_FLAT_OUT)/solve.log 2>&1 || \
	  { tail -5 $(IR_FLAT_OUT)/solve.log; echo "FAIL ir flat: cannot run, the solve failed"; exit 2; }
	@grep '^ir flat:' $(IR_FLAT_OUT)/solve.log
	@$(PYTHON) scripts/ir_placements.py --flat $(IR_FLAT_OUT) --tile-ir $(TILE_RUN)/ir --top-ir $(TOP_RUN)/ir \
	  --bumps $(IR_BUMPS) --power-scale $(IR_POWER_SCALE) --limit-pct $(IR_LIMIT_PCT)

# Simulation inputs: the kit's models, the final netlists and the bench
OWN_SIM_DIR = $(OWN_OUT)/sim
OWN_NETLISTS = $(TILE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v
own-sim-files:
	@mkdir -p $(OWN_SIM_DIR)
	@for netlist in $(OWN_NETLISTS); do test -r $$netlist || { echo "FAIL simulation: cannot run, no netlist $$netlist"; exit 2; }; done
	@$(PYTHON) scripts/cell_models.py $(addprefix --model ,$(wildcard $(OWN_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(OWN_MODEL_DIR)/empty.v) \
	  --output $(OWN_SIM_DIR)/cells_lvt_slvt.v
	@printf '%s\n' $(wildcard $(OWN_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(OWN_MODEL_DIR)/empty.v \
	  $(OWN_SIM_DIR)/cells_lvt_slvt.v $(abspath $(OWN_NETLISTS)) $(abspath scripts/netlist_tb.sv) > $(OWN_SIM_DIR)/files.f
	@$(PYTHON) scripts/reset_probes.py --netlist $(TOP_RUN)/layout/final.v --top hdu_top \
	  --prefix u_clock_divider. --prefix u_reset_control. --output $(OWN_SIM_DIR)/reset_probes.svh

# Four-state reset check of the top's final netlist
RESET_PLUSARGS ?=
own-reset: own-sim-files
	@echo "== reset, four states"
	@$(call own_logged,$(OWN_SIM_DIR)/reset.log,\
	  $(call own_simulate,$(OWN_SIM_DIR),$(OWN_SIM_DIR)/files.f,netlist_tb,+test=reset $(RESET_PLUSARGS)))

# Scan shift through every chain of the final netlists
SCAN_CASE ?=
own-scan: own-sim-files
	@echo "== scan chains"
	@$(PYTHON) scripts/scan_chains.py $(addprefix --netlist ,$(OWN_NETLISTS)) --top hdu_top \
	  --chains $(SCAN_CHAINS_TOP) --table $(OWN_SIM_DIR)/chains.memh $(if $(SCAN_CASE),--case $(SCAN_CASE))
	@$(call own_logged,$(OWN_SIM_DIR)/scan.log,\
	  $(call own_simulate,$(OWN_SIM_DIR),$(OWN_SIM_DIR)/files.f,netlist_tb,+test=scan +table=$(abspath $(OWN_SIM_DIR)/chains.memh)))

# Every check, each run even where another failed
OWN_CHECKS = own-flat-timing own-clock-tree own-vt-mix own-ir own-ir-flat own-reset own-scan
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks: $(OWN_CHECKS)"

# Bad inputs, each of which its check must fail with the given line
# $(call own_case,name,command,expected line)
own_case = echo "== case $(1)"; mkdir -p $(OWN_OUT)/cases; \
  if $(2) > $(OWN_OUT)/cases/$(1).log 2>&1; then echo "FAIL case $(1): the check passed"; status=1; \
  elif grep -q '$(strip $(3))' $(OWN_OUT)/cases/$(1).log; then \
    echo "PASS case $(1): $$(grep -m1 '$(strip $(3))' $(OWN_OUT)/cases/$(1).log | cut -c1-160)"; \
  else echo "FAIL case $(1): no line like '$(strip $(3))', see $(OWN_OUT)/cases/$(1).log"; status=1; fi

# Top run whose SPEF lacks the nets listed in the parasitics case
PARASITICS_CASE = tests/cases/flat_parasitics_dropped_net.txt
PARASITICS_CASE_RUN = $(OWN_OUT)/cases/flat_parasitics_run
drop_nets = awk -v nets="$$(grep -v '^\#' $(1))" 'BEGIN { split(nets, names); for (i in names) drop[names[i]] = 1 } \
  /^\*[0-9]+ / && ($$2 in drop) { ids[$$1] = 1 } /^\*D_NET / { skip = ($$2 in ids) } !skip { print } /^\*END/ { skip = 0 }'

own-check-cases: own-kit
	@status=0; \
	mkdir -p $(PARASITICS_CASE_RUN)/parasitics; \
	ln -sfn $(abspath $(TOP_RUN)/layout) $(PARASITICS_CASE_RUN)/layout; \
	$(call drop_nets,$(PARASITICS_CASE)) $(TOP_RUN)/parasitics/SS.spef > $(PARASITICS_CASE_RUN)/parasitics/SS.spef; \
	$(call own_case,flat_parasitics_dropped_net,\
	  $(call own_flat,scripts/flat_timing.tcl,SS,func,,$(OWN_OUT)/cases/flat_parasitics.rpt,$(PARASITICS_CASE_RUN)),\
	  ^FAIL flat parasitics func SS: 1 loaded drivers without parasitics, first clock_trunk_0/Y); \
	$(call own_case,flat_timing_uncertainty,\
	  $(call own_flat,scripts/flat_timing.tcl,SS,func,tests/cases/flat_timing_uncertainty.sdc,$(OWN_OUT)/cases/flat_timing.rpt),\
	  ^FAIL flat setup func SS); \
	$(call own_case,clock_tree_source_latency,\
	  $(call own_flat,scripts/clock_tree.tcl,SS,func,tests/cases/clock_tree_source_latency.sdc,),\
	  ^FAIL insertion clk block); \
	$(call own_case,clock_tree_slew_limit,\
	  $(call own_flat,scripts/clock_tree.tcl,SS,func,tests/cases/clock_tree_slew_limit.sdc,),\
	  ^FAIL clock slew); \
	$(call own_case,vt_mix_slvt,\
	  $(PYTHON) scripts/vt_mix.py --netlist tests/cases/vt_mix_slvt.v --top vt_mix_case --limit-pct $(SLVT_LIMIT_PCT),\
	  ^FAIL vt mix vt_mix_case: SLVT); \
	$(call own_case,ir_hot_tile,\
	  $(PYTHON) scripts/ir_sum.py --top-ir tests/cases/ir_hot_tile/top --tile-ir tests/cases/ir_hot_tile/tile \
	    --instances $(TILE_INSTANCES) --power-scale $(IR_POWER_SCALE) --limit-pct $(IR_LIMIT_PCT),\
	  ^FAIL ir sum: worst u_tile5 VDD); \
	$(call own_case,ir_flat_hot_placement,\
	  $(PYTHON) scripts/ir_placements.py --flat tests/cases/ir_flat_hot_placement/flat \
	    --tile-ir tests/cases/ir_flat_hot_placement/tile --bumps tests/cases/ir_flat_hot_placement/bumps.toml \
	    --power-scale $(IR_POWER_SCALE) --limit-pct $(IR_LIMIT_PCT),\
	  ^FAIL ir placements: worst u_tile3 VDD); \
	$(call own_case,reset_short,\
	  $(MAKE) --no-print-directory own-reset RESET_PLUSARGS="$$(cat tests/cases/reset_short.plusargs)",\
	  ^unknown at the end of reset:.*core_req_ready); \
	$(call own_case,scan_wrong_length,\
	  $(MAKE) --no-print-directory own-scan SCAN_CASE=tests/cases/scan_wrong_length.txt,\
	  ^FAIL scan: 1 of); \
	$(call own_case,lef_pins_moved,\
	  $(PYTHON) scripts/lef_pins.py tests/cases/lef_pins_moved/released.lef tests/cases/lef_pins_moved/moved.lef,\
	  ^FAIL lef pins: 1 differences, first pins_case pin data_out.0. shapes differ); \
	exit $$status
