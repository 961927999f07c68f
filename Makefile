# Tarija-DDC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := ddc_chip
BUILD ?= build
STAGE_DIR := $(BUILD)/$(DESIGN)
THREADS ?= 8

# design inputs
RTL_PACKAGES ?= rtl/ddc_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDE_DIRS ?= rtl
RTL_PARAMETERS ?= LANES=4
SDC_FILES ?= constraints/ddc_chip_func.sdc
SHIFT_SDC_FILES ?= constraints/ddc_chip_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/geometry.tcl
FROZEN_OUTLINE := flow/outline_frozen.tcl

# clock ports, and the test pins held in functional mode
CLOCK_PORTS := core_clk smp_clk res_clk spi_sclk
FUNC_CONSTANTS := scan_en=0 test_mode=0

include tools/flow.mk


.PHONY: all synth outline freeze-outline floorplan pdn place check-floorplan check-final picture correlate equiv early cts grt route eco gds signoff test scan-flush reset-x proof-spine-block em em-test clean FORCE

all: place

synth: $(STAGE_DIR)/synth.v
outline: $(STAGE_DIR)/outline.tcl

# The outline step derived the frozen outline from the synthesized area at
# RTL freeze. The floorplan reads only the committed figures, and
# freeze-outline writes them again from a new derivation.
freeze-outline: $(STAGE_DIR)/outline.tcl
	cp $< $(FROZEN_OUTLINE)
floorplan: $(STAGE_DIR)/floorplan.odb
pdn: $(STAGE_DIR)/pdn.odb
place: $(STAGE_DIR)/place.def
cts: $(STAGE_DIR)/cts.def
grt: $(STAGE_DIR)/grt.odb
route: $(STAGE_DIR)/route.def
eco: $(STAGE_DIR)/final.def
check-floorplan: $(STAGE_DIR)/check_floorplan.txt
check-final: $(STAGE_DIR)/check_final.txt

# stamps: each holds the hash of what its stage reads
$(STAGE_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/settings.tcl,$(RTL_PARAMETERS) $(SYNTH_EFFORT))

$(STAGE_DIR)/outline.stamp: $(STAGE_DIR)/synth.v FORCE
	$(call content_stamp,$(STAGE_DIR)/synth.v flow/outline.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/floorplan.stamp: $(STAGE_DIR)/synth.v FORCE
	$(call content_stamp,$(STAGE_DIR)/synth.v $(FROZEN_OUTLINE) flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/pdn.stamp: $(STAGE_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/place.stamp: $(STAGE_DIR)/pdn.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/pdn.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/cts.stamp: $(STAGE_DIR)/place.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/place.odb $(SDC_FILES) flow/cts.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/grt.stamp: $(STAGE_DIR)/cts.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/cts.odb $(SDC_FILES) flow/grt.tcl $(FROZEN_OUTLINE) $(FLOW_COMMON),)

$(STAGE_DIR)/route.stamp: $(STAGE_DIR)/grt.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/grt.odb $(SDC_FILES) flow/route.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/eco.stamp: $(STAGE_DIR)/route.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/route.odb $(SDC_FILES) flow/eco.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/eco_shift.stamp: $(STAGE_DIR)/eco.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/eco.odb $(SHIFT_SDC_FILES) flow/eco_shift.tcl $(FLOW_COMMON),)

# layout picture of the routed design, cut to a few colours to keep it small
picture: $(STAGE_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(STAGE_DIR)/final.def) PICTURE_PNG=$(abspath $(STAGE_DIR)/layout.png) \
	  PICTURE_RESOLUTION=3 openroad -no_splash -exit flow/picture.tcl
	convert $(STAGE_DIR)/layout.png -colors 32 doc/layout.png

# constraints and floorplan of the placed design before routing
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(STAGE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/place.def --out $(BUILD)/ci/early

# Flow timer on a routed database against a sign-off run of it
CORRELATE_DB ?= $(STAGE_DIR)/final.odb
CORRELATE_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
CORRELATE_DIR ?= $(BUILD)/correlate
correlate:
	@mkdir -p $(CORRELATE_DIR)
	for mode in func shift; do \
	  $(LAYOUT_ENV) BUILD_DIR=$(abspath $(CORRELATE_DIR)) CORRELATE_MODE=$$mode CORRELATE_DB=$(abspath $(CORRELATE_DB)) \
	    $(LAYOUT_TOOL) -exit flow/correlate.tcl > $(CORRELATE_DIR)/$$mode.log 2>&1 || exit 1; \
	done
	python3 flow/correlate.py --flow $(CORRELATE_DIR)/correlate_func.tsv $(CORRELATE_DIR)/correlate_shift.tsv \
	  --signoff $(CORRELATE_SIGNOFF) | tee $(CORRELATE_DIR)/correlate.txt

# GDS: stream with the seal ring, then density fill
FINAL_DEF ?= $(STAGE_DIR)/final.def
FINAL_GDS ?= $(STAGE_DIR)/final.gds
GDS_WORK ?= $(STAGE_DIR)/gds
GDS_SCRIPTS := flow/gds_stream.py flow/gds_fill.py flow/gds_common.py flow/settings.tcl

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) $(GDS_SCRIPTS)
	@mkdir -p $(GDS_WORK)
	$(call run_stage,gds_stream,klayout -zz -r flow/gds_stream.py -rd def_file=$(abspath $<) \
	  -rd gds_file=$(abspath $(GDS_WORK))/sealed.gds -rd work_dir=$(abspath $(GDS_WORK)))
	$(call run_stage,gds_fill,klayout -zz -r flow/gds_fill.py -rd gds_in=$(abspath $(GDS_WORK))/sealed.gds \
	  -rd def_file=$(abspath $<) -rd gds_out=$(abspath $@))

# Rebuild every stage to the GDS, run the sign-off command, then the
# project's own checks of the routed design; each is run and reported even
# when one before it failed
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) eco $(STAGE_DIR)/final.v gds THREADS=$(THREADS)
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log; \
	  tail -n 1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	  for check in check-final scan-flush reset-x em; do \
	    if $(MAKE) --no-print-directory $$check NETLIST=$(STAGE_DIR)/final.v EM_IR_DIR=$(SIGNOFF_OUT)/ir; \
	    then echo "signoff: $$check passed"; else echo "signoff: $$check FAILED"; status=1; fi; \
	  done; \
	  echo "signoff: $$(tail -n 1 $(BUILD)/signoff.log)"; \
	  exit $$status

# simulation checks of a netlist, which they never rebuild
NETLIST ?= $(if $(wildcard $(STAGE_DIR)/final.v),$(STAGE_DIR)/final.v,$(STAGE_DIR)/place.v)
CHECKS_SIM_DIR ?= $(BUILD)/checks_sim
SCAN_FLUSH_ARGS ?=
RESET_X_ARGS ?=

scan-flush:
	NETLIST=$(NETLIST) CHECKS_BUILD=$(CHECKS_SIM_DIR) tools/scan_flush.sh $(SCAN_FLUSH_ARGS)

reset-x:
	NETLIST=$(NETLIST) CHECKS_BUILD=$(CHECKS_SIM_DIR) tools/reset_x.sh $(RESET_X_ARGS)

# Proof that the spine's round block register needs no reset. SPINE_BLOCK_TASK=broken
# runs the bad input, which must fail.
FORMAL_DIR ?= $(BUILD)/formal
SPINE_BLOCK_TASK ?= equal

proof-spine-block:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/spine_block_$(SPINE_BLOCK_TASK) tests/formal/spine_block.sby $(SPINE_BLOCK_TASK)

# DC electromigration of the supply grid and pad connections, from the
# sign-off run's static IR results
EM_IR_DIR ?= $(BUILD)/signoff/$(DESIGN)/ir
EM_LAYOUT ?= $(EM_IR_DIR)/../layout/final.odb
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_TEST_DIR ?= $(BUILD)/em_work/test
EM_CHECK = openroad -python -no_splash -no_init -exit flow/em_check.py \
  --ir $(EM_IR_DIR) --layout $(EM_LAYOUT) --lef $(EM_TECH_LEF)

em:
	$(EM_CHECK)

em-test:
	$(EM_CHECK) --test $(EM_TEST_DIR)

# model self-tests, generated cases, and the bench at each lane count side by side
BENCH_JOBS ?= 4
test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	@mkdir -p $(BUILD)/test
	@status=0; \
	  for lanes in 4 3 5; do \
	    LANES=$$lanes JOBS=$(BENCH_JOBS) tb/run_bench.sh > $(BUILD)/test/bench_lanes$$lanes.txt 2>&1 & \
	  done; \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	  cat $(BUILD)/test/bench_lanes4.txt $(BUILD)/test/bench_lanes3.txt $(BUILD)/test/bench_lanes5.txt; \
	  grep -h -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test/bench_lanes*.txt | \
	    awk '{p += $$1; f += $$3} END {print p " passed, " f " failed"; exit (f > 0)}' && exit $$status

clean:
	rm -rf $(STAGE_DIR)

FORCE:

# pad list
# The pad list is read from a DEF given on the command line and never
# rebuilds it, so that it can run on a copy of a signed-off layout.
PADS_DEF ?= $(FINAL_DEF)
PADS_CSV ?= doc/pad_list.csv
PADS_DOC ?= doc/integration.rst
PADS_BOND_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
PAD_LIST = python3 flow/pad_list.py --def $(PADS_DEF) --bond-lef $(PADS_BOND_LEF) \
  --func-sdc $(SDC_FILES) --shift-sdc $(SHIFT_SDC_FILES) --settings flow/settings.tcl \
  --csv $(PADS_CSV) --doc $(PADS_DOC)

.PHONY: pad-list check-pads

pad-list:
	$(PAD_LIST) write

check-pads:
	$(PAD_LIST) check
