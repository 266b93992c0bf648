# Hand-off constraints of one level

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
SIGNOFF_PARASITICS = build/signoff/$(LEVEL)/parasitics
H = $(B)/handoff
OPENROAD ?= openroad
upper = $(subst ff,FF,$(subst tt,TT,$(subst ss,SS,$(1))))

# Sign-off parasitics
$(SIGNOFF_PARASITICS)/%.spef:
	@echo "handoff: no sign-off parasitics $@, so run make signoff first"
	@exit 1

# Stand-alone constraints and their check, one mode and corner a session
# $(call handoff_env,mode,corner)
handoff_env = HANDOFF_TOP=$(DESIGN_NAME) HANDOFF_CORNER=$(2) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
  HANDOFF_LIBS="$(HANDOFF_LIBS_$(2)) $(HANDOFF_MACRO_LIBS_$(2))" \
  HANDOFF_NETLIST=$(B)/final.v HANDOFF_SPEF=$(SIGNOFF_PARASITICS)/$(call upper,$(2)).spef \
  HANDOFF_SDC=constraints/$(LEVEL)_$(1).sdc HANDOFF_OUT=$(H)/$(LEVEL)_$(1)_$(2).sdc \
  HANDOFF_FIGURES=$(H)/$(LEVEL)_$(1)_$(2).figures

define handoff_constraints
$(H)/$(LEVEL)_$(1)_$(2).sdc: constraints/$(LEVEL)_$(1).sdc $(B)/final.v $(SIGNOFF_PARASITICS)/$(call upper,$(2)).spef \
    $(HANDOFF_MACRO_LIBS_$(2)) flow/handoff_sdc.tcl flow/handoff_load.tcl
	@mkdir -p $(H)
	@echo "== $(LEVEL) hand-off constraints $(1) $(2)"
	@test $(SIGNOFF_PARASITICS)/$(call upper,$(2)).spef -nt $(B)/final.def || \
	  { echo "handoff: $(SIGNOFF_PARASITICS) is older than $(B)/final.def, so run the sign-off again"; exit 1; }
	@env $(call handoff_env,$(1),$(2)) $(OPENROAD) -no_splash -exit -threads 1 flow/handoff_sdc.tcl \
	  < /dev/null > $(H)/$(LEVEL)_$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep -E "^(FAIL|Error|parasitics:|project:|handoff_sdc:)" $(H)/$(LEVEL)_$(1)_$(2).log; \
	  test $$$$status -eq 0 && test -s $$@

$(H)/$(LEVEL)_$(1)_$(2).check: $(H)/$(LEVEL)_$(1)_$(2).sdc flow/handoff_check.tcl
	@echo "== $(LEVEL) hand-off constraints check $(1) $(2)"
	@env $(call handoff_env,$(1),$(2)) $(OPENROAD) -no_splash -exit -threads 1 flow/handoff_check.tcl \
	  < /dev/null > $(H)/$(LEVEL)_$(1)_$(2).check.log 2>&1; status=$$$$?; \
	  grep -E "^(PASS|FAIL|Error|parasitics:)" $(H)/$(LEVEL)_$(1)_$(2).check.log; \
	  warnings=$$$$(sed -n '/^sdc: reading/,/^sdc: read /p' $(H)/$(LEVEL)_$(1)_$(2).check.log | grep -E "WARNING|ERROR|Error"); \
	  if [ -n "$$$$warnings" ]; then echo "FAIL the constraints do not read cleanly:"; echo "$$$$warnings"; status=1; fi; \
	  grep -q "^sdc: read " $(H)/$(LEVEL)_$(1)_$(2).check.log || { echo "FAIL the constraints were not read"; status=1; }; \
	  test $$$$status -eq 0 && touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

.PHONY: constraints cases
constraints: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(LEVEL)_$(mode)_$(corner).check))

# Show the generator and the check failing on their bad inputs, at the slow corner
# $(call handoff_case,case,script,sdc variable,expected line)
handoff_case = echo "== hand-off case $(1)"; \
  cp $(H)/$(LEVEL)_func_ss.figures $(H)/cases/$(1).figures; \
  env $(call handoff_env,func,ss) HANDOFF_OUT=$(H)/cases/$(1).out.sdc HANDOFF_FIGURES=$(H)/cases/$(1).figures \
    $(3)=tests/cases/$(1).sdc $(OPENROAD) -no_splash -exit -threads 1 $(2) < /dev/null > $(H)/cases/$(1).log 2>&1; \
  grep -E "^(PASS|FAIL)" $(H)/cases/$(1).log; \
  if grep -qE "^$(4)" $(H)/cases/$(1).log; then echo "handoff-check-cases: $(1) fails, as it must"; \
  else echo "handoff-check-cases: $(1) did not fail as expected"; status=1; fi

cases: $(H)/$(LEVEL)_func_ss.sdc
	@mkdir -p $(H)/cases
	@status=0; \
	$(call handoff_case,handoff_unresolved,flow/handoff_sdc.tcl,HANDOFF_SDC,FAIL cannot resolve); \
	$(call handoff_case,handoff_sourced,flow/handoff_check.tcl,HANDOFF_OUT,FAIL .* does not stand alone); \
	$(call handoff_case,handoff_budgets_from_edge,flow/handoff_check.tcl,HANDOFF_OUT,FAIL .* input_setup); \
	exit $$status
