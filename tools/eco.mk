# Revision 2's netlist and its equivalence, for the ECO (eco/eco.mk)

# Netlist of the patched RTL, synthesized as the top's, against which sign-off proves the ECO's netlist
ECO_RESULTS ?= build/hdu_top_eco
ECO_SYNTH = $(ECO_RESULTS)/synth.v

$(ECO_RESULTS)/hash/synth: $(ECO_RTL_FILES) constraints/hdu_top_func.sdc tools/synth.tcl $(TILE_VIEW) FORCE
	$(content_hash)
$(ECO_SYNTH): $(ECO_RESULTS)/hash/synth
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top=hdu_top out=$(@D) sdc=constraints/hdu_top_func.sdc \
	    $(check_libs) threads=$(THREADS) $(addprefix lib=,$(SLOW_LIBS)) $(addprefix dont_use=,$(SYNTH_DONT_USE)) \
	    $(addprefix rtl=,$(ECO_RTL_FILES)) blackbox=hdu_tile keep=hdu_allocator $(addprefix macro_lib=,$(TILE_VIEW)) \
	    2> $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)
