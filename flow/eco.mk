# Functional ECO of the top
#
# Revision 2 is an edit of release 1.1's routed top, made in a folder of its own. The top's flow, as
# released, builds the start database in build/hdu_top; this file adds the ECO round and its GDS.

LEVEL = hdu_top
include flow/flow.mk

ECO_B ?= build/hdu_top_eco
ECO_START = $(B)/final.odb
export ECO_EDIT_TCL = flow/hdu_top_eco_edit.tcl

.PHONY: eco eco-gds eco-pictures
eco: $(ECO_B)/final.odb
eco-gds: $(ECO_B)/final.gds
eco-pictures: $(ECO_B)/$(LEVEL)_eco.png

$(ECO_B)/hash/%: FORCE
	$(content_hash)

# One round: fill out, the edit with its new cells placed alone, the changed nets rerouted, fill in
$(ECO_B)/hash/eco: $(ECO_START) flow/eco.tcl $(ECO_EDIT_TCL) $(ROUTED_REPAIR_HOOK) $(SDC_FILE) $(COMMON) \
  $(FAST_ADDITIONAL_LIBS)
$(ECO_B)/final.odb $(ECO_B)/final.def $(ECO_B)/final.v &: $(ECO_B)/hash/eco
	@mkdir -p $(ECO_B)/logs $(ECO_B)/reports
	@echo "== $(LEVEL) eco"
	@start=$$(date +%s); \
	$(TWO_CORNERS) RESULTS_DIR=$(ECO_B) ECO_START=$(ECO_START) $(PNR) flow/eco.tcl < /dev/null > $(ECO_B)/logs/eco.log 2>&1; \
	status=$$?; \
	echo "$(LEVEL) eco: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_B)/logs/times.txt; \
	grep -E "^eco(_before)?: " $(ECO_B)/logs/eco.log; \
	test $$status -eq 0 || { tail -20 $(ECO_B)/logs/eco.log; exit 1; }

# GDS from the edited DEF, as for the level itself
$(ECO_B)/hash/gds: $(ECO_B)/final.def flow/gds.py $(ADDITIONAL_GDS)
$(ECO_B)/final.gds: $(ECO_B)/hash/gds
	@echo "== $(LEVEL) eco gds"
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(ECO_B)/final.def $@ --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --cells $(CELL_GDS) $(ADDITIONAL_GDS) > $(ECO_B)/logs/gds.log 2>&1; status=$$?; \
	echo "$(LEVEL) eco gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_B)/logs/times.txt; \
	cat $(ECO_B)/logs/gds.log; test $$status -eq 0

# Routed picture
$(ECO_B)/hash/picture_route: $(ECO_B)/final.def flow/picture.tcl
$(ECO_B)/$(LEVEL)_eco.png: $(ECO_B)/hash/picture_route
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(ECO_B)/final.def > $(ECO_B)/picture_route.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_B)/picture_route.def IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl < /dev/null > $(ECO_B)/logs/picture_route.log 2>&1 || \
	  { tail $(ECO_B)/logs/picture_route.log; exit 1; }
	@echo "picture $@"
