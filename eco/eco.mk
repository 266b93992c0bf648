# Revision 2 by functional ECO: the patched sources
#
# The frozen RTL, testbench and model stay as released. The patches of eco/ are applied to copies under
# ECO_SOURCES, with a design description that names the copies, for the ECO's synthesis and its
# sign-off configuration (signoff/hdu_top_eco.toml).

ECO_SOURCES ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_SOURCES)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

$(ECO_SOURCES)/hash/sources: $(RTL_FILES) $(sort $(wildcard tests/*.sv tests/cases/*.memh model/*.py)) design.json \
  $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(content_hash)

# Each patch names the files that it changes from the repository's root (patch -p1)
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_SOURCES)/hash/sources
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tests $(ECO_SOURCES)/model
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tests model $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCES) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || \
	    { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	  echo "eco-sources: applied $$patch"; \
	done
	@$(PYTHON) scripts/eco_design.py design.json $(ECO_SOURCES) --output $(ECO_DESIGN)

# The ECO's layout: release 1.1's routed top, edited in a folder of its own (flow/eco.mk)
eco_flow = $(MAKE) -f flow/eco.mk --no-print-directory ECO_B=$(ECO_RESULTS) $(1)

.PHONY: hdu_top_eco hdu_top_eco-gds hdu_top_eco-pictures
hdu_top_eco: build-dir
	@$(call eco_flow,eco)

hdu_top_eco-gds: build-dir
	@$(call eco_flow,eco-gds)

hdu_top_eco-pictures: hdu_top_eco-gds
	@$(call eco_flow,eco-pictures)

# Pictures of the ECO'd top for doc/images: the routed layout, and the cells around the edit with the
# new ones marked
ECO_PICTURE_REGISTERS = ^u_event_counters\.(count|total)_|^u_register_file\.(write_|axil_rdata\[[01]\])

.PHONY: eco-images
eco-images: hdu_top_eco-pictures
	cp $(ECO_RESULTS)/hdu_top_eco.png doc/images/hdu_top_eco.png
	cd scripts && $(PYTHON) eco_picture.py ../$(ECO_RESULTS)/final.def ../doc/images/hdu_top_eco_cells.png \
	  --lef $(foreach lef,$(OWN_CELL_LEFS) build/hdu_tile/hdu_tile.lef,$(abspath $(lef))) --new '^eco_' \
	  --registers '$(ECO_PICTURE_REGISTERS)' --title "hdu_top_eco: the {new} cells of revision 2"

include tools/eco.mk
