# Physical flow through global placement

FLOW_GOALS = floorplan pdn scan_swap scan_stitch place picture check check-cases cts global_route route final gds pictures
FLOW_GOALS_hdu_tile = $(FLOW_GOALS) views
FLOW_GOALS_hdu_top = $(FLOW_GOALS) bumps scan_enable
FLOW_MAKE = $(MAKE) -f flow/flow.mk --no-print-directory

# Results rebuild when the content of their inputs changes, not their dates: each result depends on
# a file of its inputs' checksums, which is written again only when one of them changes
define content_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef
.PHONY: FORCE
FORCE:

ifeq ($(LEVEL),)

# Level targets, such as hdu_tile-place or hdu_top-check
define level_goal
.PHONY: $(1)-$(2)
$(1)-$(2):
	@$$(FLOW_MAKE) LEVEL=$(1) $(2)
endef
$(foreach level,hdu_tile hdu_top,$(foreach goal,$(FLOW_GOALS_$(level)),$(eval $(call level_goal,$(level),$(goal)))))

# The tile's slow view, which the top's synthesis reads
build/hdu_tile/hdu_tile_ss.lib: FORCE
	@$(FLOW_MAKE) LEVEL=hdu_tile views

else

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

OPENROAD ?= openroad
PYTHON ?= python3
# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIB_FILES = $(call corner_libs,SS)
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*
# The kit's hold cells are weak on purpose, so the bar on fractional drives keeps them out of
# synthesis and of every repair but hold, which may use their RVT flavour
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
export FAST_ADDITIONAL_LIBS =
export ADDITIONAL_GDS =
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
# Fill in every threshold voltage, since each needs its own implant beside it
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
export PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL_NAME)
export NUM_CORES = $(THREADS)
# Levels may keep setup repair from rebuilding logic and swapping pins
export SKIP_PIN_SWAP = 0
# Levels may keep hold repair from padding ends that meet the hold margin
export HOLD_PAD_MET = 1

include flow/$(LEVEL).mk

B ?= build/$(LEVEL)
export RESULTS_DIR = $(B)
COMMON = flow/flow.mk flow/$(LEVEL).mk flow/load.tcl $(SET_RC_TCL)

define run_stage
	@mkdir -p $(B)/logs $(B)/reports
	@echo "== $(LEVEL) $(1)"
	@start=$$(date +%s); \
	$(3) $(PNR) $(2) < /dev/null > $(B)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(B)/logs/times.txt; \
	grep -E "^(cells|core|tile|block|allocator|east_end|column[0-9]|swapped|stitching|chain|trunk|[0-9]_[a-z_]+: |views_[a-z]+: )" $(B)/logs/$(1).log; \
	test $$status -eq 0 || { tail -20 $(B)/logs/$(1).log; exit 1; }
	@test -s $@ || { echo "$(LEVEL) $(1) wrote no $@"; exit 1; }
endef

.PHONY: floorplan pdn scan_swap place views picture bumps check check-cases scan_enable cts global_route route final gds pictures

floorplan: $(B)/1_floorplan.odb
pdn: $(B)/2_pdn.odb
scan_swap: $(B)/3_scan_swap.odb
place: $(B)/5_scan_stitch.odb picture
scan_stitch: $(B)/5_scan_stitch.odb

$(B)/hash/%: FORCE
	$(content_hash)

$(B)/hash/1_floorplan: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_TCL) flow/pins.tcl $(COMMON) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
$(B)/1_floorplan.odb: $(B)/hash/1_floorplan
	$(call run_stage,1_floorplan,$(FLOORPLAN_TCL))

$(B)/hash/2_pdn: $(B)/1_floorplan.odb flow/pdn.tcl $(PDN_TCL) $(COMMON)
$(B)/2_pdn.odb: $(B)/hash/2_pdn
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(B)/hash/3_scan_swap: $(B)/2_pdn.odb flow/scan_swap.tcl $(COMMON)
$(B)/3_scan_swap.odb: $(B)/hash/3_scan_swap
	$(call run_stage,3_scan_swap,flow/scan_swap.tcl)

$(B)/hash/4_place: $(B)/3_scan_swap.odb flow/place.tcl $(SDC_FILE) $(COMMON)
$(B)/4_place.odb: $(B)/hash/4_place
	$(call run_stage,4_place,flow/place.tcl)

$(B)/hash/5_scan_stitch: $(B)/4_place.odb flow/scan_stitch.tcl $(SDC_FILE) $(COMMON)
$(B)/5_scan_stitch.odb: $(B)/hash/5_scan_stitch
	$(call run_stage,5_scan_stitch,flow/scan_stitch.tcl)

# Scan enable tree, at a level that names a script for it
export PLACED_STAGE = 5_scan_stitch
ifneq ($(SCAN_ENABLE_TCL),)
PLACED_STAGE = 5_scan_enable
place scan_enable: $(B)/5_scan_enable.odb
$(B)/hash/5_scan_enable: $(B)/5_scan_stitch.odb $(SCAN_ENABLE_TCL) $(SDC_FILE) $(COMMON)
$(B)/5_scan_enable.odb: $(B)/hash/5_scan_enable
	$(call run_stage,5_scan_enable,$(SCAN_ENABLE_TCL))
endif

# Stages from the clock tree on are repaired at the slow and fast corners
TWO_CORNERS = env FAST_LIB_FILES="$(call corner_libs,FF)" FAST_ADDITIONAL_LIBS="$(FAST_ADDITIONAL_LIBS)"

cts: $(B)/6_cts.odb
$(B)/hash/6_cts: $(B)/$(PLACED_STAGE).odb flow/cts.tcl $(CLOCK_TRUNK_TCL) $(CLOCK_BALANCE_TCL) $(HOTSPOT_TCL) $(SDC_FILE) $(COMMON) $(FAST_ADDITIONAL_LIBS)
$(B)/6_cts.odb: $(B)/hash/6_cts
	$(call run_stage,6_cts,flow/cts.tcl,$(TWO_CORNERS))

global_route: $(B)/7_global_route.odb
$(B)/hash/7_global_route: $(B)/6_cts.odb flow/global_route.tcl $(SDC_FILE) $(COMMON) $(FAST_ADDITIONAL_LIBS)
$(B)/7_global_route.odb: $(B)/hash/7_global_route
	$(call run_stage,7_global_route,flow/global_route.tcl,$(TWO_CORNERS))

route: $(B)/8_route.odb
final: $(B)/final.odb
$(B)/hash/8_route: $(B)/7_global_route.odb flow/route.tcl $(SHIFT_HOLD_TCL) $(SHIFT_SDC_FILE) $(ROUTED_REPAIR_HOOK) \
  $(SDC_FILE) $(COMMON) $(FAST_ADDITIONAL_LIBS)
$(B)/8_route.odb $(B)/final.odb $(B)/final.def $(B)/final.v &: $(B)/hash/8_route
	$(call run_stage,8_route,flow/route.tcl,$(TWO_CORNERS))

# GDS from the routed DEF and the cells' layouts
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(B)/final.gds
$(B)/hash/gds: $(B)/final.def flow/gds.py $(ADDITIONAL_GDS)
$(B)/final.gds: $(B)/hash/gds
	@echo "== $(LEVEL) gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(B)/final.def $@ --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --cells $(CELL_GDS) $(ADDITIONAL_GDS) > $(B)/logs/gds.log 2>&1; status=$$?; \
	echo "$(LEVEL) gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(B)/logs/times.txt; \
	cat $(B)/logs/gds.log; test $$status -eq 0

# Abstract and timing views, one corner a session
views: $(B)/$(LEVEL).lef $(B)/$(LEVEL)_ss.lib $(B)/$(LEVEL)_tt.lib $(B)/$(LEVEL)_ff.lib

# The views are timed without the ports' driving cells, which a timing model would count into every arc
$(B)/hash/views_sdc: $(SDC_FILE)
$(B)/views.sdc: $(B)/hash/views_sdc
	grep -v '^[[:space:]]*set_driving_cell' $(SDC_FILE) > $@

VIEW_INPUTS = $(B)/final.odb $(B)/views.sdc flow/views.tcl $(ROUTED_REPAIR_HOOK) $(COMMON)
$(B)/hash/views_ss $(B)/hash/views_tt $(B)/hash/views_ff: $(VIEW_INPUTS)

$(B)/$(LEVEL).lef $(B)/$(LEVEL)_ss.lib &: $(B)/hash/views_ss
	$(call run_stage,views_ss,flow/views.tcl,env VIEW_CORNER=ss)

$(B)/$(LEVEL)_tt.lib: $(B)/hash/views_tt
	$(call run_stage,views_tt,flow/views.tcl,env VIEW_CORNER=tt LIB_FILES="$(call corner_libs,TT)")

$(B)/$(LEVEL)_ff.lib: $(B)/hash/views_ff
	$(call run_stage,views_ff,flow/views.tcl,env VIEW_CORNER=ff LIB_FILES="$(call corner_libs,FF)")

ifeq ($(LEVEL),hdu_top)
$(TILE_RESULTS)/hdu_tile.lef $(TILE_RESULTS)/hdu_tile_ss.lib $(TILE_RESULTS)/hdu_tile_ff.lib: FORCE
	@$(FLOW_MAKE) LEVEL=hdu_tile B=$(TILE_RESULTS) views
$(TILE_RESULTS)/final.gds: FORCE
	@$(FLOW_MAKE) LEVEL=hdu_tile B=$(TILE_RESULTS) gds

# Bump feed points for sign-off, taken from the grid as built
bumps: signoff/hdu_top_bumps.toml
$(B)/hash/bumps: $(B)/2_pdn.odb flow/bumps.py
signoff/hdu_top_bumps.toml: $(B)/hash/bumps
	$(PYTHON) flow/bumps.py $(B)/2_pdn.def $@ --pitch $(BUMP_PITCH) --pad $(BUMP_PAD)
endif

# Layout picture, drawn without the supply straps so that the cells show
picture: $(B)/$(LEVEL)_place.png
$(B)/hash/picture_place: $(B)/5_scan_stitch.odb flow/picture.tcl
$(B)/$(LEVEL)_place.png: $(B)/hash/picture_place
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(B)/5_scan_stitch.def > $(B)/picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(B)/picture.def IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl < /dev/null > $(B)/logs/picture.log 2>&1 || \
	  { tail $(B)/logs/picture.log; exit 1; }
	@echo "picture $@"

# Routed picture, also drawn without the supply straps
pictures: $(B)/$(LEVEL)_route.png
$(B)/hash/picture_route: $(B)/final.def flow/picture.tcl
$(B)/$(LEVEL)_route.png: $(B)/hash/picture_route
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(B)/final.def > $(B)/picture_route.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(B)/picture_route.def IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl < /dev/null > $(B)/logs/picture_route.log 2>&1 || \
	  { tail $(B)/logs/picture_route.log; exit 1; }
	@echo "picture $@"

# Floorplan and scan check, and its cases on a copy of the placed DEF
CHECK_CASES = $(shell grep -l 'level = "$(LEVEL)"' tests/cases/floorplan_*.toml)

check: $(B)/$(PLACED_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --build $(B) --stage $(PLACED_STAGE)

check-cases: $(B)/$(PLACED_STAGE).odb
	@for case in $(CHECK_CASES); do \
	  $(PYTHON) scripts/check_floorplan.py --case $$case --build $(B) --stage $(PLACED_STAGE) || exit 1; \
	done

endif
