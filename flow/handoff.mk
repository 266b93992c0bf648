# Hand-off views of one level

include flow/flow.mk

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
SIGNOFF_PARASITICS = build/signoff/$(LEVEL)/parasitics
H = $(B)/handoff
upper = $(subst ff,FF,$(subst tt,TT,$(subst ss,SS,$(1))))

# Macro timing views at each corner
# The flow's stages read the tiles' slow and fast views. The views and constraints of each other
# corner must read the tiles' view of that corner, so the typical and fast sessions are given it here.
macro_libs_ss = $(ADDITIONAL_LIBS)
macro_libs_tt = $(TYPICAL_ADDITIONAL_LIBS)
macro_libs_ff = $(FAST_ADDITIONAL_LIBS)

ifeq ($(LEVEL),hdu_top)
TYPICAL_ADDITIONAL_LIBS = $(TILE_RESULTS)/hdu_tile_tt.lib
$(TILE_RESULTS)/hdu_tile_tt.lib: FORCE
	@$(FLOW_MAKE) LEVEL=hdu_tile B=$(TILE_RESULTS) views
endif

# Abstract and timing views, one corner a session
$(B)/hash/views_ss: $(macro_libs_ss)
$(B)/hash/views_tt: $(macro_libs_tt)
$(B)/$(LEVEL)_tt.lib: private export ADDITIONAL_LIBS = $(macro_libs_tt)
$(B)/hash/views_ff: $(macro_libs_ff)
$(B)/$(LEVEL)_ff.lib: private export ADDITIONAL_LIBS = $(macro_libs_ff)

# Stand-alone constraints and their check
# The sessions run in a make of their own, which sees the netlist, parasitics and macro views as
# plain files. Run in parallel here, the tile views' forced rules would start several flow makes
# of the tile at once, and these race on its stage hashes.
CONSTRAINTS_MAKE = $(MAKE) --no-print-directory -f flow/handoff_constraints.mk -j$(THREADS) \
  LEVEL=$(LEVEL) B=$(B) DESIGN_NAME=$(DESIGN_NAME) OPENROAD=$(OPENROAD) \
  HANDOFF_LEFS="$(strip $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
  $(foreach corner,ss tt ff,HANDOFF_LIBS_$(corner)="$(strip $(call corner_libs,$(call upper,$(corner))))" \
    HANDOFF_MACRO_LIBS_$(corner)="$(strip $(macro_libs_$(corner)))")

.PHONY: handoff-views handoff-constraints handoff-check-cases handoff-copy
handoff-views: views

handoff-constraints: $(B)/final.v $(B)/final.def $(macro_libs_ss) $(macro_libs_tt) $(macro_libs_ff)
	@$(CONSTRAINTS_MAKE) constraints

handoff-check-cases: $(B)/final.v $(B)/final.def
	@$(CONSTRAINTS_MAKE) cases

# Copy the level's views into HANDOFF_DIR
handoff-copy:
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: set HANDOFF_DIR"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(B)/final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(B)/final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(B)/$(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(B)/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_PARASITICS)/$(call upper,$(corner)).spef $(HANDOFF_DIR)/$(LEVEL)_$(corner).spef &&) true
	cp $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(LEVEL)_$(mode)_$(corner).sdc)) $(HANDOFF_DIR)/
