# Hand-off views written by the layout tool, and the netlist's proof

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v &: $(VIEWS_ODB) flow/views_abstract.tcl $(VIEWS_COMMON)
	$(call views_run,abstract,$(VIEWS_ENV) $(LAYOUT_TOOL) -exit flow/views_abstract.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_ODB) constraints/$(DESIGN)_%.sdc flow/views_sdc.tcl $(VIEWS_COMMON)
	$(call views_run,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$* VIEWS_SDC_IN=$(abspath constraints/$(DESIGN)_$*.sdc) \
	  VIEWS_SDC_OUT=$(abspath $@) $(LAYOUT_TOOL) -exit flow/views_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_WORK)/$(DESIGN)_$(VIEWS_MODEL_MODE)_undriven.sdc \
    flow/views_model.tcl $(VIEWS_COMMON)
	$(call views_run,lib_$*,$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_$*.spef \
	  VIEWS_SDC_IN=$(abspath $(VIEWS_WORK))/$(DESIGN)_$(VIEWS_MODEL_MODE)_undriven.sdc VIEWS_LIB_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/views_model.tcl)

# The netlist goes by its full path, so that the inner make finds no rule
# for it and rebuilds neither the view nor the layout below it.
$(VIEWS_CHECKS)/equiv.txt: $(VIEWS_DIR)/$(DESIGN).v
	$(call views_check,equiv,bash -c '$(MAKE) --no-print-directory equiv \
	  EQCHECK_NETLIST=$(abspath $(VIEWS_DIR))/$(DESIGN).v THREADS=$(VIEWS_THREADS) \
	  && echo "views: equiv passed: $(DESIGN).v proved equal to $(if $(EQUIV_GOLDEN),the netlist $(EQUIV_GOLDEN),the RTL)" \
	  || { echo "views: equiv FAILED: $(DESIGN).v not proved equal to $(if $(EQUIV_GOLDEN),the netlist $(EQUIV_GOLDEN),the RTL)"; exit 1; }')
