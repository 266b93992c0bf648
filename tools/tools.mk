# Tool commands and synthesis rules

# Commands
THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -no_splash -threads $(THREADS) -exit
SIM = poppy sim --threads 2
EQCHECK = eqcheck

# Slow-corner libraries, RVT first so that it sets the units
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# Hold repair on a routed level, sourced by the layout's mode hooks
export ROUTED_REPAIR_HOOK = tools/routed_repair.tcl

# Hold repair before routing keeps nothing in hand at ends that meet the margin, where the level
# sets HOLD_PAD_MET = 0
export HOLD_REPAIR_OPTIONS = $(if $(filter 0,$(HOLD_PAD_MET)),-hold_missed_only)

# Cells kept out of synthesis
# The platform's weak cells stay barred as in the router's repair. Flip-flops are limited to DFFHQN, whose
# scan twin SDFH the physical flow swaps in after the floorplan. Clock gates come only from the RTL.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*

# Sources, package first
RTL_FILES = rtl/hdu_pkg.sv $(filter-out rtl/hdu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Synthesis arguments shared by both levels
check_libs = $(if $(strip $(SLOW_LIBS)),,$(error no slow-corner libraries in $(ASAP7_LIB_DIR) (is FLOW_HOME set?)))
synth_args = $(check_libs) threads=$(THREADS) $(addprefix lib=,$(SLOW_LIBS)) \
             $(addprefix dont_use=,$(SYNTH_DONT_USE)) $(addprefix rtl=,$(RTL_FILES))

# Tile netlist
# Each netlist depends on a file of its inputs' checksums (content_hash in flow/flow.mk), so that it is
# made again when their content changes, not their dates
build/hdu_tile/hash/synth: $(RTL_FILES) constraints/hdu_tile_func.sdc tools/synth.tcl FORCE
	$(content_hash)
build/hdu_tile/synth.v: build/hdu_tile/hash/synth
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top=hdu_tile out=$(@D) sdc=constraints/hdu_tile_func.sdc \
	    $(synth_args) $(addprefix parameter=,$(TILE_PARAMETERS)) 2> $(@D)/synth.log

# Top netlist, tiles as black boxes
# Synthesis reads the routed tile's slow timing view, so that the allocation loop is built against the
# tile's pin times. The view is a prerequisite, made by the tile's flow first (flow/flow.mk), so that a
# clean build and an incremental one synthesize the same netlist.
TILE_VIEW = build/hdu_tile/hdu_tile_ss.lib

build/hdu_top/hash/synth: $(RTL_FILES) constraints/hdu_top_func.sdc tools/synth.tcl $(TILE_VIEW) FORCE
	$(content_hash)
build/hdu_top/synth.v: build/hdu_top/hash/synth
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top=hdu_top out=$(@D) sdc=constraints/hdu_top_func.sdc \
	    $(synth_args) blackbox=hdu_tile keep=hdu_allocator $(addprefix macro_lib=,$(TILE_VIEW)) 2> $(@D)/synth.log

.PHONY: synth
synth: build/hdu_tile/synth.v build/hdu_top/synth.v

# Equivalence of a level's netlist against its RTL
# The checker refuses paths through links and inputs in its own folder, so each job runs in the real
# build folder with its inputs one level below. Tiles are compared at their pins in the top's job.
EQCHECK_WALL ?= 3600
EQCHECK_IGNORE = TAPCELL_ASAP7_75t_R
TILE_NETLIST ?= build/hdu_tile/synth.v
TOP_NETLIST ?= build/hdu_top/synth.v
eqcheck_dir = $(or $(realpath build),$(error build/ is missing))/$(1)/eqcheck

# $(call run_eqcheck,level,netlist,reference options)
define run_eqcheck
	rm -rf $(call eqcheck_dir,$(1))
	mkdir -p $(call eqcheck_dir,$(1))/in
	$(SYNTH) ref --top $(1) $(check_libs) $(addprefix --lib ,$(SLOW_LIBS)) $(3) --remove-port scan_out \
	    -o $(call eqcheck_dir,$(1))/in/ref.v $(RTL_FILES) 2> $(call eqcheck_dir,$(1))/ref.log
	python3 tools/eqcheck/prepare.py --work $(call eqcheck_dir,$(1)) --top $(1) --netlist $(2) \
	    --stages build/$(1)/stages --remove-port scan_out --constant scan_en=0 --clock clk \
	    $(addprefix --ignore-cell ,$(EQCHECK_IGNORE)) --threads $(THREADS) --wall $(EQCHECK_WALL) \
	    $(addprefix --lib ,$(SLOW_LIBS))
	cd $(call eqcheck_dir,$(1)) && $(EQCHECK) --config job.yaml
endef

.PHONY: equivalence-tile equivalence-top
equivalence-tile: $(TILE_NETLIST)
	$(call run_eqcheck,hdu_tile,$(TILE_NETLIST),)

equivalence-top: $(TOP_NETLIST)
	$(call run_eqcheck,hdu_top,$(TOP_NETLIST),--blackbox hdu_tile)

# ---------------------------------------------------------------------------
# Own sign-off checks (scripts/checks.mk)

# Flat timing across the hierarchy, in the router's timer, which reads each
# tile's parasitics by instance and links the hierarchy in seconds
OWN_THREADS ?= 4
own_time = laypnr -no_splash -threads $(OWN_THREADS) -exit $(1)

# Four-state simulation of the final netlists, without the cells' timing
# $(call own_simulate,include folder,file list,top,plusargs)
own_simulate = poppy sim --threads 2 -nospecify +incdir+$(1) -f $(2) --top $(3) $(4)

# Two-state simulation of one module from a start state drawn with a seed
# The design's own assertions are dropped, since their arming registers are drawn too.
# $(call own_simulate_random,include folder,file list,top,plusargs,seed,module)
own_simulate_random = poppy sim --threads 2 -nospecify --two-state=random:$(5) --two-state-module $(6) --no-assert \
  +incdir+$(1) -f $(2) --top $(3) $(4)
