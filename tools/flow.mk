# Tool commands of the flow

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# a stage reruns on new content and never on a new date alone.
# $(1): input files, $(2): settings that the stage reads
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run one stage, log it and note its time.
# $(1): stage name, $(2): command
define run_stage
	@mkdir -p $(STAGE_DIR)/logs
	@echo "stage: $(1)"
	@set -o pipefail; start=$$(date +%s); \
	  if $(2) 2>&1 | tee $(STAGE_DIR)/logs/$(1).log | { grep --line-buffered -E '^(flow|synth|check|picture|eqcheck): |ERROR' || true; }; \
	  then status=0; else status=$$?; fi; \
	  end=$$(date +%s); \
	  echo "$(1) $$((end - start)) s exit $$status" >> $(STAGE_DIR)/logs/times.txt; \
	  echo "stage: $(1) took $$((end - start)) s, exit $$status"; \
	  exit $$status
endef

# synthesis
$(STAGE_DIR)/synth.v: $(STAGE_DIR)/synth.stamp
	$(call run_stage,synth,env DESIGN_TOP=$(DESIGN) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(STAGE_DIR)/reports \
	  SYNTH_STAGES=$(abspath $(STAGE_DIR)/synth_stages) \
	  THREADS=$(THREADS) SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE_DIRS))" \
	  SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(abspath $(firstword $(SDC_FILES))) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) FLOW_DIR=$(abspath flow) $(SYNTH_TOOL) $(SYNTH_SCRIPT))

# layout stages, each an OpenROAD script
LAYOUT_ENV = env BUILD_DIR=$(abspath $(STAGE_DIR)) THREADS=$(THREADS) FLOW_BLOCK=$(BLOCK) FLOW_HOOKS=$(abspath tools/hooks) SDC_FILES="$(abspath $(SDC_FILES))" \
  SHIFT_SDC_FILES="$(abspath $(SHIFT_SDC_FILES))" \
  SYNTH_NETLIST=$(abspath $(STAGE_DIR)/synth.v)

$(STAGE_DIR)/outline.tcl: $(STAGE_DIR)/outline.stamp
	$(call run_stage,outline,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/outline.tcl)

$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/floorplan.tcl)

$(STAGE_DIR)/pdn.odb: $(STAGE_DIR)/pdn.stamp
	$(call run_stage,pdn,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/pdn.tcl)

$(STAGE_DIR)/place.odb $(STAGE_DIR)/place.def &: $(STAGE_DIR)/place.stamp
	$(call run_stage,place,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/place.tcl)

$(STAGE_DIR)/cts.odb $(STAGE_DIR)/cts.def &: $(STAGE_DIR)/cts.stamp
	$(call run_stage,cts,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/cts.tcl)

$(STAGE_DIR)/grt.odb: $(STAGE_DIR)/grt.stamp
	$(call run_stage,grt,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/grt.tcl)

$(STAGE_DIR)/route.odb $(STAGE_DIR)/route.def &: $(STAGE_DIR)/route.stamp
	$(call run_stage,route,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/route.tcl)

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.stamp
	$(call run_stage,eco,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/eco.tcl)

$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def &: $(STAGE_DIR)/eco_shift.stamp
	$(call run_stage,eco_shift,$(LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/eco_shift.tcl)

# netlist of a layout stage, for the equivalence check
$(STAGE_DIR)/%.v: $(STAGE_DIR)/%.odb flow/netlist.tcl
	$(call run_stage,$*_netlist,$(LAYOUT_ENV) NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/netlist.tcl)

$(STAGE_DIR)/check_floorplan.txt: $(STAGE_DIR)/place.odb flow/check_floorplan.tcl $(FROZEN_OUTLINE) flow/settings.tcl flow/geometry.tcl
	$(call run_stage,check_floorplan,$(LAYOUT_ENV) CHECK_DB=$(abspath $(STAGE_DIR)/place.odb) \
	  CHECK_REPORT=$(abspath $@) $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl)

$(CHECK_FINAL_REPORT): $(CHECK_FINAL_DB) flow/check_floorplan.tcl $(FROZEN_OUTLINE) flow/settings.tcl flow/geometry.tcl
	$(call run_stage,check_final,$(LAYOUT_ENV) CHECK_DB=$(abspath $(CHECK_FINAL_DB)) \
	  CHECK_REPORT=$(abspath $@) $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl)
include tools/eqcheck.mk
