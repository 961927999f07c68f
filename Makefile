# Tarija-DDC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := ddc_chip
BUILD ?= build
THREADS ?= 8

# The block of the flow: ddc_chip, the four-lane chip, or ddc_chip_l5, the
# five-lane derivative, whose own files in flow/ddc_chip_l5 set its sources,
# outline and settings on the same stage scripts and rules
BLOCK ?= ddc_chip
STAGE_DIR := $(BUILD)/$(BLOCK)

# design inputs
RTL_PACKAGES ?= rtl/ddc_pkg.sv
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDE_DIRS ?= rtl
RTL_PARAMETERS ?= LANES=4
SDC_FILES ?= constraints/ddc_chip_func.sdc
SHIFT_SDC_FILES ?= constraints/ddc_chip_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/geometry.tcl
FROZEN_OUTLINE := flow/outline_frozen.tcl
BLOCK_FILES :=
L5_BUILD ?= $(BUILD)/l5
L5_SRC := $(L5_BUILD)/src
ifneq ($(BLOCK),ddc_chip)
include flow/$(BLOCK)/block.mk
endif
FLOW_COMMON += $(BLOCK_FILES)

# clock ports, and the test pins held in functional mode
CLOCK_PORTS := core_clk smp_clk res_clk spi_sclk
FUNC_CONSTANTS := scan_en=0 test_mode=0

# the pads' Liberty at the slow corner
PAD_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# the routed layout that check-final holds to the floorplan
CHECK_FINAL_DB ?= $(STAGE_DIR)/final.odb
CHECK_FINAL_REPORT ?= $(STAGE_DIR)/check_final.txt

include tools/flow.mk


.PHONY: all synth outline freeze-outline floorplan pdn place check-floorplan check-final picture floorplan-picture correlate equiv early cts grt route eco gds signoff test scan-flush reset-x proof-spine-block em em-test clean FORCE

all: place

synth: $(STAGE_DIR)/synth.v
outline: $(STAGE_DIR)/outline.tcl

# The outline step derived the frozen outline from the synthesized area at
# RTL freeze. The floorplan reads only the committed figures, and
# freeze-outline writes them again from a new derivation.
freeze-outline: $(STAGE_DIR)/outline.tcl
	cp $< $(FROZEN_OUTLINE)
# The outline step with the FIFO under the notch, the four-lane chip's
# arrangement, which must fail its fit check at five lanes
.PHONY: outline-fit-test
outline-fit-test: $(STAGE_DIR)/synth.v
	@mkdir -p $(STAGE_DIR)/fit_test
	@if $(LAYOUT_ENV) BUILD_DIR=$(abspath $(STAGE_DIR))/fit_test OUTLINE_FIFO_COLUMN=east \
	  $(LAYOUT_TOOL) -exit flow/outline.tcl > $(STAGE_DIR)/fit_test/outline.log 2>&1; then \
	  echo "outline-fit-test: the FIFO under the notch passed the fit check"; exit 1; fi
	@grep '^flow: fit: ' $(STAGE_DIR)/fit_test/outline.log
	@grep -q '^flow: ERROR: the floorplan does not fit' $(STAGE_DIR)/fit_test/outline.log || \
	  { echo "outline-fit-test: the outline step failed on something other than its fit check"; exit 1; }
	@echo "outline-fit-test: the FIFO under the notch fails the fit check"
floorplan: $(STAGE_DIR)/floorplan.odb
pdn: $(STAGE_DIR)/pdn.odb
place: $(STAGE_DIR)/place.def
cts: $(STAGE_DIR)/cts.def
grt: $(STAGE_DIR)/grt.odb
route: $(STAGE_DIR)/route.def
eco: $(STAGE_DIR)/final.def
check-floorplan: $(STAGE_DIR)/check_floorplan.txt
check-final: $(CHECK_FINAL_REPORT)

# stamps: each holds the hash of what its stage reads
$(STAGE_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) flow/settings.tcl $(BLOCK_FILES),$(RTL_PARAMETERS) $(SYNTH_EFFORT))

$(STAGE_DIR)/outline.stamp: $(STAGE_DIR)/synth.v FORCE
	$(call content_stamp,$(STAGE_DIR)/synth.v flow/outline.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/floorplan.stamp: $(STAGE_DIR)/synth.v FORCE
	$(call content_stamp,$(STAGE_DIR)/synth.v $(FROZEN_OUTLINE) flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/pdn.stamp: $(STAGE_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/place.stamp: $(STAGE_DIR)/pdn.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/pdn.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/spare_islands.tcl flow/spare_settings.tcl flow/revision_ties.tcl flow/sram_ties.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/cts.stamp: $(STAGE_DIR)/place.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/place.odb $(SDC_FILES) flow/cts.tcl flow/clock_balance.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/grt.stamp: $(STAGE_DIR)/cts.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/cts.odb $(SDC_FILES) flow/grt.tcl $(FROZEN_OUTLINE) $(FLOW_COMMON),)

$(STAGE_DIR)/route.stamp: $(STAGE_DIR)/grt.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/grt.odb $(SDC_FILES) flow/route.tcl tools/hooks/net_routing.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/eco.stamp: $(STAGE_DIR)/route.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/route.odb $(SDC_FILES) flow/eco.tcl flow/clock_balance.tcl tools/hooks/net_routing.tcl $(FLOW_COMMON),)

$(STAGE_DIR)/eco_shift.stamp: $(STAGE_DIR)/eco.odb FORCE
	$(call content_stamp,$(STAGE_DIR)/eco.odb $(SHIFT_SDC_FILES) flow/eco_shift.tcl tools/hooks/net_routing.tcl $(FLOW_COMMON),)

# layout picture of the routed design, cut to a few colours to keep it small
PICTURE_DIR ?= doc
LAYOUT_PICTURE_DEF ?= $(BUILD)/metal/$(DESIGN)/final.def
picture:
	@test -f $(LAYOUT_PICTURE_DEF) || { echo "picture: no routed DEF $(LAYOUT_PICTURE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_PICTURE_DEF)) PICTURE_PNG=$(abspath $(STAGE_DIR)/layout.png) \
	  PICTURE_RESOLUTION=3 openroad -no_splash -exit flow/picture.tcl
	@mkdir -p $(PICTURE_DIR)
	convert $(STAGE_DIR)/layout.png -colors 32 $(PICTURE_DIR)/layout.png

# floorplan picture: cells and macros with every net hidden, and labels
PICTURE_DEF ?= $(BUILD)/metal/$(DESIGN)/final.def
PICTURE_WIDTH ?= 1600
floorplan-picture:
	@test -f $(PICTURE_DEF) || { echo "floorplan-picture: no routed DEF $(PICTURE_DEF)"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_BLOCK=$(BLOCK) PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_PNG=$(abspath $(STAGE_DIR)/floorplan.png) PICTURE_LABELS=$(abspath $(STAGE_DIR)/floorplan_labels.txt) \
	  openroad -no_splash -exit flow/floorplan_picture.tcl
	python3 flow/annotate_picture.py --image $(STAGE_DIR)/floorplan.png --labels $(STAGE_DIR)/floorplan_labels.txt \
	  --out $(PICTURE_DIR)/floorplan.png

# constraints and floorplan of the placed design before routing
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
early: $(STAGE_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/place.def --out $(BUILD)/ci/early

# Flow timer on a routed database against a sign-off run of it
CORRELATE_DB ?= $(STAGE_DIR)/final.odb
CORRELATE_SIGNOFF ?= $(BUILD)/signoff/$(BLOCK)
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

# A sign-off target runs the sign-off command and then the project's own
# checks of the same layout; each check runs and reports even when one
# before it failed. The four-lane targets signoff-11 to signoff-14 run as
# recorded at commit cd24f5e, and stay outside make signoff and CI.
SIGNOFF_OUT ?= $(BUILD)/signoff/$(BLOCK)
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := check-final scan-flush reset-x em clock-skew views reports
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(BLOCK)_eco

# $(1): configuration, $(2): output folder, $(3): variables of the own
# checks, $(4): checks of this release beside them
define signoff_run
	@mkdir -p $(2)
	@status=0; \
	  signoff run $(1) -j $(SIGNOFF_JOBS) --out $(2) $(SIGNOFF_ARGS) 2>&1 | tee $(2).log; \
	  tail -n 1 $(2).log | grep -q '^SIGNOFF PASS' || status=1; \
	  for check in $(SIGNOFF_CHECKS) $(4); do \
	    if $(MAKE) --no-print-directory $$check $(3); \
	    then echo "signoff: $$check passed"; else echo "signoff: $$check FAILED"; status=1; fi; \
	  done; \
	  echo "signoff: $$(tail -n 1 $(2).log)"; \
	  exit $$status
endef

ECO_CHECK_VARS = NETLIST=$(abspath $(ECO_STAGE_DIR))/final.v STITCH_LOG=$(abspath $(STAGE_DIR))/logs/eco_function.log \
  CHECKS_SIM_DIR=$(ECO_BUILD)/checks_sim EM_IR_DIR=$(abspath $(ECO_SIGNOFF_OUT))/ir \
  CHECK_FINAL_DB=$(abspath $(ECO_STAGE_DIR))/final.odb CHECK_FINAL_REPORT=$(abspath $(ECO_STAGE_DIR))/check_final.txt \
  SIGNOFF_OUT=$(abspath $(ECO_SIGNOFF_OUT)) SIGNOFF_DB=$(abspath $(ECO_STAGE_DIR))/final.odb \
  CLOCK_SIGNOFF_OUT=$(abspath $(ECO_STAGE_DIR))/clock/signoff \
  FINAL_DEF=$(abspath $(ECO_STAGE_DIR))/final.def FINAL_GDS=$(abspath $(ECO_STAGE_DIR))/final.gds \
  VIEWS_DIR=$(ECO_BUILD)/views VIEWS_ODB=$(abspath $(ECO_STAGE_DIR))/final.odb REPORT_DIR=$(ECO_BUILD)/reports \
  EQUIV_STAGE_DIR=$(abspath $(ECO_STAGE_DIR)) EQUIV_GOLDEN=$(abspath $(ECO_STAGE_DIR))/final.v \
  RTL_INCLUDE_DIRS=$(abspath $(ECO_SRC))/rtl \
  RTL_FILES="$$($(ECO_RTL_LIST) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')"

# Release 1.3 keeps 1.2's clock tree and scan chains, so its scan flush
# reads the chains that the 1.2 ECO logged
SPARES_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_spares.toml
SPARES_SIGNOFF_OUT ?= $(BUILD)/signoff/$(BLOCK)_spares
SPARES_CHECK_VARS = NETLIST=$(abspath $(SPARES_STAGE_DIR))/final.v STITCH_LOG=$(abspath $(STAGE_DIR))/logs/eco_function.log \
  CHECKS_SIM_DIR=$(SPARES_BUILD)/checks_sim EM_IR_DIR=$(abspath $(SPARES_SIGNOFF_OUT))/ir \
  CHECK_FINAL_DB=$(abspath $(SPARES_STAGE_DIR))/final.odb CHECK_FINAL_REPORT=$(abspath $(SPARES_STAGE_DIR))/check_final.txt \
  SIGNOFF_OUT=$(abspath $(SPARES_SIGNOFF_OUT)) SIGNOFF_DB=$(abspath $(SPARES_STAGE_DIR))/final.odb \
  CLOCK_SIGNOFF_OUT=$(abspath $(SPARES_STAGE_DIR))/clock/signoff \
  FINAL_DEF=$(abspath $(SPARES_STAGE_DIR))/final.def FINAL_GDS=$(abspath $(SPARES_STAGE_DIR))/final.gds \
  VIEWS_DIR=$(SPARES_BUILD)/views VIEWS_ODB=$(abspath $(SPARES_STAGE_DIR))/final.odb REPORT_DIR=$(SPARES_BUILD)/reports \
  EQUIV_STAGE_DIR=$(abspath $(SPARES_STAGE_DIR)) EQUIV_GOLDEN=$(abspath $(SPARES_STAGE_DIR))/final.v \
  RTL_INCLUDE_DIRS=$(abspath $(SPARES_SRC))/rtl \
  RTL_FILES="$$($(SPARES_RTL_LIST) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')"

# Release 1.4 keeps the chains of release 1.2 with one flip-flop added, which
# the stage logs in the stitch step's form. The spare map counts the spares
# in use apart, and the clock tree may not be worse than release 1.3's.
METAL_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_metal.toml
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/$(BLOCK)_metal
METAL_IN_USE := $(shell sed -n 's/^metal_spare \([^ ]*\)$$/\1/p' flow/metal_changes.tcl)
METAL_CHECK_VARS = NETLIST=$(abspath $(METAL_STAGE_DIR))/final.v STITCH_LOG=$(abspath $(STAGE_DIR))/logs/metal_revision.log \
  CHECKS_SIM_DIR=$(METAL_BUILD)/checks_sim EM_IR_DIR=$(abspath $(METAL_SIGNOFF_OUT))/ir \
  CHECK_FINAL_DB=$(abspath $(METAL_STAGE_DIR))/final.odb CHECK_FINAL_REPORT=$(abspath $(METAL_STAGE_DIR))/check_final.txt \
  SIGNOFF_OUT=$(abspath $(METAL_SIGNOFF_OUT)) SIGNOFF_DB=$(abspath $(METAL_STAGE_DIR))/final.odb \
  CLOCK_SIGNOFF_OUT=$(abspath $(METAL_STAGE_DIR))/clock/signoff CLOCK_SKEW_MAX=0.248 \
  FINAL_DEF=$(abspath $(METAL_STAGE_DIR))/final.def FINAL_GDS=$(abspath $(METAL_STAGE_DIR))/final.gds \
  VIEWS_DIR=$(METAL_BUILD)/views VIEWS_ODB=$(abspath $(METAL_STAGE_DIR))/final.odb REPORT_DIR=$(METAL_BUILD)/reports \
  EQUIV_STAGE_DIR=$(abspath $(METAL_STAGE_DIR)) EQUIV_GOLDEN=$(abspath $(METAL_STAGE_DIR))/final.v \
  RTL_INCLUDE_DIRS=$(abspath $(METAL_SRC))/rtl \
  RTL_FILES="$$($(METAL_RTL_LIST) | tr ' ' '\n' | sed 's|^|$(CURDIR)/|' | tr '\n' ' ')" \
  SPARE_DEF=$(METAL_STAGE_DIR)/final.def SPARE_NETLIST=$(METAL_STAGE_DIR)/final.v SPARE_DIR=$(METAL_BUILD)/spare_map \
  SPARE_REVISION=0x03 SPARE_IN_USE="$(METAL_IN_USE)"

# The pictures of the signed-off layout, drawn into the build folder; make
# picture and the others draw them into doc/
pictures:
	@mkdir -p $(PICTURE_DIR)
	$(MAKE) --no-print-directory picture floorplan-picture clock-tree-picture spare-picture PICTURE_DIR=$(PICTURE_DIR)

.PHONY: signoff-14 signoff-13 signoff-12 signoff-11 l5-signoff pictures
signoff-14:
	$(MAKE) eco $(STAGE_DIR)/final.v eco-layout $(ECO_STAGE_DIR)/final.v spares-layout $(SPARES_STAGE_DIR)/final.v \
	  metal-layout $(METAL_STAGE_DIR)/final.v metal-synth THREADS=$(THREADS)
	$(MAKE) spares-gds metal-gds THREADS=$(THREADS)
	$(call signoff_run,$(METAL_SIGNOFF_CONFIG),$(METAL_SIGNOFF_OUT),$(METAL_CHECK_VARS) PICTURE_DIR=$(METAL_BUILD)/pictures,spare-map metal-wires metal-gds-compare pictures)

signoff-13:
	$(MAKE) eco $(STAGE_DIR)/final.v eco-layout $(ECO_STAGE_DIR)/final.v spares-layout $(SPARES_STAGE_DIR)/final.v \
	  THREADS=$(THREADS)
	$(MAKE) spares-gds THREADS=$(THREADS)
	$(call signoff_run,$(SPARES_SIGNOFF_CONFIG),$(SPARES_SIGNOFF_OUT),$(SPARES_CHECK_VARS),spare-map)

signoff-12:
	$(MAKE) eco $(STAGE_DIR)/final.v eco-layout $(ECO_STAGE_DIR)/final.v THREADS=$(THREADS)
	$(MAKE) eco-gds THREADS=$(THREADS)
	$(call signoff_run,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),$(ECO_CHECK_VARS))

signoff-11:
	$(MAKE) eco $(STAGE_DIR)/final.v gds THREADS=$(THREADS)
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),NETLIST=$(STAGE_DIR)/final.v EM_IR_DIR=$(SIGNOFF_OUT)/ir)

# simulation checks of a netlist, which they never rebuild
NETLIST ?= $(if $(wildcard $(STAGE_DIR)/final.v),$(STAGE_DIR)/final.v,$(STAGE_DIR)/place.v)
CHECKS_SIM_DIR ?= $(BUILD)/checks_sim
SCAN_FLUSH_ARGS ?=
RESET_X_ARGS ?=

STITCH_LOG ?= $(dir $(NETLIST))logs/place.log
scan-flush:
	NETLIST=$(NETLIST) STITCH_LOG=$(STITCH_LOG) CHECKS_BUILD=$(CHECKS_SIM_DIR) tools/scan_flush.sh $(SCAN_FLUSH_ARGS)

reset-x:
	NETLIST=$(NETLIST) CHECKS_BUILD=$(CHECKS_SIM_DIR) tools/reset_x.sh $(RESET_X_ARGS)

# Proof that the spine's round block register needs no reset. SPINE_BLOCK_TASK=broken
# runs the bad input, which must fail.
FORMAL_DIR ?= $(BUILD)/formal
SPINE_BLOCK_TASK ?= equal

proof-spine-block:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/spine_block_$(SPINE_BLOCK_TASK) tests/formal/spine_block.sby $(SPINE_BLOCK_TASK)

# Proof that mutant 29 of the 1.1 draw, lane 0's visit start with its
# channel term tied high, changes nothing that leaves the lane.
# VISIT_START_TASK=broken runs the bad input, which must fail.
VISIT_START_TASK ?= equal

.PHONY: proof-visit-start
proof-visit-start:
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/visit_start_$(VISIT_START_TASK) tests/formal/visit_start.sby $(VISIT_START_TASK)

# The same proof on the five-lane derivative's sources, where the mutant
# reappears in the derivative's draw
.PHONY: proof-visit-start-l5
proof-visit-start-l5: $(L5_BUILD)/design.json
	@mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/visit_start_l5_$(VISIT_START_TASK) tests/formal/visit_start_l5.sby $(VISIT_START_TASK)

# DC electromigration of the supply grid and pad connections, from the
# sign-off run's static IR results
EM_IR_DIR ?= $(BUILD)/signoff/$(BLOCK)/ir
EM_LAYOUT ?= $(EM_IR_DIR)/../layout/final.odb
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_TEST_DIR ?= $(BUILD)/em_work/test
EM_TEMPERATURE ?= 125
EM_CHECK = openroad -python -no_splash -no_init -exit flow/em_check.py \
  --ir $(EM_IR_DIR) --layout $(EM_LAYOUT) --lef $(EM_TECH_LEF) --temperature $(EM_TEMPERATURE)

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

# Hand-off views
# The views are written from the signed-off layout, given by full paths so
# that make never rebuilds it, and each is read back by a second step.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(abspath $(STAGE_DIR)/final.odb)
VIEWS_DEF ?= $(abspath $(FINAL_DEF))
VIEWS_GDS ?= $(abspath $(FINAL_GDS))
VIEWS_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))
VIEWS_THREADS ?= 4
VIEWS_MODEL_MODE ?= func
VIEWS_PORT_LIMIT ?= 0.03
VIEWS_STREAM_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
VIEWS_PYTHON ?= $(PYTHON_EXE)
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CHECKS := $(VIEWS_DIR)/checks
VIEWS_COMMON := flow/views_settings.tcl flow/settings.tcl
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .pg.v) $(VIEWS_SPEF) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_CHECK_NAMES := lef netlist equiv \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),spef_$(mode)_$(corner))) \
  $(foreach corner,$(VIEWS_CORNERS),lib_$(corner)) $(foreach mode,$(VIEWS_MODES),sdc_$(mode))
VIEWS_ENV = env THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DEF=$(VIEWS_DEF)
VIEWS_TIMER = openroad -no_splash -threads $(VIEWS_THREADS) -exit

# mode and corner of a check name such as func_slow_1p08V_125C
views_mode = $(firstword $(subst _, ,$(1)))
views_corner = $(patsubst $(call views_mode,$(1))_%,%,$(1))

# Run one step into its log and show its own lines.
# $(1): log name, $(2): command
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	  if $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	  grep -E '^views: |ERROR|Error' $(VIEWS_DIR)/logs/$(1).log || true; \
	  echo "views: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  exit $$status
endef

# Run one read-back check, and keep its report only when it passes.
# $(1): check name, $(2): command
define views_check
	$(call views_run,check_$(1),$(2))
	@mkdir -p $(VIEWS_CHECKS)
	@cp $(VIEWS_DIR)/logs/check_$(1).log $@
endef

.PHONY: views

views: $(VIEWS_FILES) $(foreach check,$(VIEWS_CHECK_NAMES),$(VIEWS_CHECKS)/$(check).txt)
	@for check in $(VIEWS_CHECK_NAMES); do \
	  line=$$(grep -E '^views: .* (passed|FAILED)' $(VIEWS_CHECKS)/$$check.txt | tail -n 1); \
	  echo "$${line:-views: $$check has no verdict}"; \
	  [ -n "$$line" ] || exit 1; \
	done
	@echo "views: $(words $(VIEWS_CHECK_NAMES)) read-back checks passed, views in $(VIEWS_DIR)"

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Parasitics with sign-off's extraction rules
$(VIEWS_SPEF) &: $(VIEWS_DEF) flow/views_spef.tcl flow/setup.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_WORK)
	$(call views_run,spef,$(VIEWS_ENV) BUILD_DIR=$(abspath $(VIEWS_WORK)) $(VIEWS_TIMER) flow/views_spef.tcl)

# The model's input slews stay ideal, so the board's driving cells are left
# out of its constraints.
$(VIEWS_WORK)/$(DESIGN)_%_undriven.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

# read-back checks
$(VIEWS_CHECKS)/lef.txt: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DEF) $(VIEWS_DIR)/$(DESIGN).gds flow/views_check_layout.py
	$(call views_check,lef,$(VIEWS_PYTHON) flow/views_check_layout.py --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  --def $(VIEWS_DEF) --gds $(VIEWS_DIR)/$(DESIGN).gds --map $(VIEWS_STREAM_MAP) --top $(DESIGN))

$(VIEWS_CHECKS)/netlist.txt: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v flow/views_check_netlist.py
	$(call views_check,netlist,python3 flow/views_check_netlist.py --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  --pg-netlist $(VIEWS_DIR)/$(DESIGN).pg.v --top $(DESIGN) --power VDD IOVDD --ground VSS IOVSS)

$(VIEWS_CHECKS)/spef_%.txt: $(VIEWS_SPEF) $(VIEWS_DEF) $(VIEWS_SIGNOFF)/report.json flow/views_check_timing.tcl $(VIEWS_COMMON)
	$(call views_check,spef_$*,$(VIEWS_ENV) VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_$(call views_corner,$*).spef \
	  VIEWS_SDC_IN=$(abspath constraints/$(DESIGN)_$(call views_mode,$*).sdc) \
	  VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF)/report.json $(VIEWS_TIMER) flow/views_check_timing.tcl)

$(VIEWS_CHECKS)/sdc_%.txt: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DEF) flow/views_check_sdc.tcl flow/setup.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_WORK)/sdc_$*
	$(call views_check,sdc_$*,$(VIEWS_ENV) BUILD_DIR=$(abspath $(VIEWS_WORK))/sdc_$* VIEWS_MODE=$* \
	  VIEWS_SDC=$(abspath $<) $(VIEWS_TIMER) flow/views_check_sdc.tcl)

# Port timing of the model against flat timing under the same port constraints
$(VIEWS_WORK)/ports_flat.sdc $(VIEWS_WORK)/ports_model.sdc $(VIEWS_WORK)/model_top.v $(VIEWS_WORK)/ports.tsv &: \
    $(VIEWS_DIR)/$(DESIGN)_$(VIEWS_MODEL_MODE).sdc $(VIEWS_DIR)/$(DESIGN).v flow/views_boundary.py
	@mkdir -p $(VIEWS_WORK)
	$(call views_run,boundary,python3 flow/views_boundary.py --sdc $< --netlist $(VIEWS_DIR)/$(DESIGN).v --top $(DESIGN) \
	  --flat-sdc $(VIEWS_WORK)/ports_flat.sdc --port-sdc $(VIEWS_WORK)/ports_model.sdc \
	  --wrapper $(VIEWS_WORK)/model_top.v --port-list $(VIEWS_WORK)/ports.tsv)

$(VIEWS_WORK)/ports_flat_%.tsv: $(VIEWS_WORK)/ports_flat.sdc $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DEF) \
    flow/views_check_ports.tcl $(VIEWS_COMMON)
	$(call views_run,ports_flat_$*,$(VIEWS_ENV) VIEWS_SIDE=flat VIEWS_CORNER=$* \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(DESIGN)_$*.spef VIEWS_PORT_SDC=$(abspath $<) \
	  VIEWS_PORT_TIMES=$(abspath $@) $(VIEWS_TIMER) flow/views_check_ports.tcl)

$(VIEWS_WORK)/ports_model_%.tsv: $(VIEWS_WORK)/ports_model.sdc $(VIEWS_WORK)/model_top.v $(VIEWS_DIR)/$(DESIGN)_%.lib \
    $(VIEWS_DIR)/$(DESIGN).lef flow/views_check_ports.tcl $(VIEWS_COMMON)
	$(call views_run,ports_model_$*,$(VIEWS_ENV) VIEWS_SIDE=model VIEWS_CORNER=$* \
	  VIEWS_LEF=$(abspath $(VIEWS_DIR))/$(DESIGN).lef VIEWS_LIB=$(abspath $(VIEWS_DIR))/$(DESIGN)_$*.lib \
	  VIEWS_WRAPPER=$(abspath $(VIEWS_WORK))/model_top.v VIEWS_PORT_SDC=$(abspath $<) \
	  VIEWS_PORT_TIMES=$(abspath $@) $(VIEWS_TIMER) flow/views_check_ports.tcl)

$(VIEWS_CHECKS)/lib_%.txt: $(VIEWS_WORK)/ports_flat_%.tsv $(VIEWS_WORK)/ports_model_%.tsv $(VIEWS_WORK)/ports.tsv \
    flow/views_compare_ports.py
	$(call views_check,lib_$*,python3 flow/views_compare_ports.py --flat $(VIEWS_WORK)/ports_flat_$*.tsv \
	  --model $(VIEWS_WORK)/ports_model_$*.tsv --label "lib $*" --limit $(VIEWS_PORT_LIMIT) \
	  --ports $(VIEWS_WORK)/ports.tsv --lib $(VIEWS_DIR)/$(DESIGN)_$*.lib)

.SECONDARY: $(VIEWS_WORK)/$(DESIGN)_$(VIEWS_MODEL_MODE)_undriven.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/ports_flat_$(corner).tsv $(VIEWS_WORK)/ports_model_$(corner).tsv)

# abstract, netlists, constraints, timing models and the equivalence check
include tools/views.mk

# clock tree report
# Levels, buffers, insertion delay, skew and power of each clock and branch,
# in both modes, for the database CLOCK_DB. CLOCK_SPEF_SLOW and
# CLOCK_SPEF_FAST give an extraction in place of estimated wires, and
# CLOCK_POWER a per-instance power table of the workload.
.PHONY: clock-report clock-report-signoff clock-picture
CLOCK_DB ?= $(STAGE_DIR)/cts.odb
CLOCK_OUT ?= $(STAGE_DIR)/clock/$(basename $(notdir $(CLOCK_DB)))
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_POWER ?=

clock-report:
	@test -f $(CLOCK_DB) || { echo "clock-report: no database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@for mode in func shift; do \
	  $(LAYOUT_ENV) CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_MODE=$$mode CLOCK_OUT=$(abspath $(CLOCK_OUT)) \
	    CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) CLOCK_POWER=$(CLOCK_POWER) \
	    $(LAYOUT_TOOL) -exit flow/clock_report.tcl > $(CLOCK_OUT)/clock_report_$$mode.log 2>&1 || \
	    { grep -E 'ERROR|Error' $(CLOCK_OUT)/clock_report_$$mode.log; exit 1; }; \
	  grep '^flow: ' $(CLOCK_OUT)/clock_report_$$mode.log; \
	done

# The signed-off layout, with the sign-off run's extraction and workload power
SIGNOFF_DB ?= $(STAGE_DIR)/final.odb
CLOCK_SIGNOFF_OUT ?= $(STAGE_DIR)/clock/signoff
clock-report-signoff:
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(SIGNOFF_DB) CLOCK_OUT=$(CLOCK_SIGNOFF_OUT) \
	  CLOCK_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/slow_1p08V_125C.spef \
	  CLOCK_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/fast_1p32V_m40C.spef \
	  CLOCK_POWER=$(abspath $(SIGNOFF_OUT))/power/instances.tsv

# Power by unit and register group, from a sign-off run's per-instance power
# and workload activity
POWER_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
POWER_OUT ?= $(BUILD)/power
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	python3 flow/power_breakdown.py --netlist $(POWER_SIGNOFF_DIR)/layout/final.v \
	  --power $(POWER_SIGNOFF_DIR)/power/instances.tsv --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl \
	  --groups $(POWER_OUT)/groups.csv --units $(POWER_OUT)/units.csv

# Skew of every clock tree at the slow corner, in both modes, from the clock
# report of the signed-off layout: every sink at its active edge, measured
# from the clock pad's core pin, which leaves out the pad's own difference
# between its rising and falling delay
CLOCK_SKEW_MAX ?= 0.25
CLOCK_SKEW_DIR ?= $(CLOCK_SIGNOFF_OUT)
.PHONY: clock-skew check-skew
clock-skew: clock-report-signoff
	$(MAKE) --no-print-directory check-skew

check-skew:
	@awk -v limit=$(CLOCK_SKEW_MAX) ' \
	  /^flow: [a-z_]+: [0-9]+ sinks, / { \
	    if (!match($$0, / tree skew [0-9.]+ ns/)) { print "clock-skew: no tree skew in " $$0; bad++; next } \
	    clocks++; skew = substr($$0, RSTART + 11, RLENGTH - 14); \
	    verdict = (skew + 0 <= limit) ? "within" : "OVER"; if (verdict == "OVER") over++; \
	    print "clock-skew: " FILENAME ": " $$2 " " skew " ns, " verdict " " limit " ns" } \
	  END { if (bad || clocks < 5) { print "clock-skew: " clocks " clocks read, 5 or more expected"; exit 1 } \
	        if (over) { print "clock-skew: " over " clocks over " limit " ns"; exit 1 } }' \
	  $(CLOCK_SKEW_DIR)/clock_report_func.log $(CLOCK_SKEW_DIR)/clock_report_shift.log

# Picture of one gate's branch and its way up from the pad, from the DEF
# that clock-report writes (CLOCK_BRANCH there picks the gate)
CLOCK_PICTURE ?= doc/clock_tree.png
clock-picture:
	@test -f $(CLOCK_OUT)/tree.def || { echo "clock-picture: no $(CLOCK_OUT)/tree.def, run make clock-report first"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(CLOCK_OUT))/tree.def \
	  PICTURE_PNG=$(abspath $(CLOCK_OUT))/branch.png PICTURE_RESOLUTION=2 \
	  openroad -no_splash -exit flow/clock_picture.tcl
	convert $(CLOCK_OUT)/branch.png -colors 32 $(CLOCK_PICTURE)

# Picture of every clock net by domain, with the die, SRAMs and pads, from a
# routed DEF (CLOCK_TREE_DEF)
PYTHON_EXE ?= python3
CLOCK_TREE_DEF ?= $(METAL_STAGE_DIR)/final.def
CLOCK_TREE_PICTURE ?= $(PICTURE_DIR)/clock_tree_full.png
.PHONY: clock-tree-picture
clock-tree-picture:
	@test -f $(CLOCK_TREE_DEF) || { echo "clock-tree-picture: no routed DEF $(CLOCK_TREE_DEF)"; exit 1; }
	@mkdir -p $(STAGE_DIR)/clock
	$(PYTHON_EXE) flow/clock_tree_picture.py --def $(CLOCK_TREE_DEF) --png $(STAGE_DIR)/clock/tree_full.png \
	  --out $(CLOCK_TREE_PICTURE)

# Hand-off reports
# Flat timing of each mode and corner, static IR and electromigration of the
# routed design, from the flow's DEF and the sign-off run's results.
.PHONY: reports

REPORT_DIR ?= $(BUILD)/reports
REPORT_DEF ?= $(FINAL_DEF)
REPORT_SIGNOFF_DIR ?= $(SIGNOFF_OUT)
REPORT_SPEF_DIR ?= $(REPORT_SIGNOFF_DIR)/parasitics
REPORT_SPEF_NAME ?= CORNER.spef
REPORT_LIMITS ?= signoff/$(BLOCK).limits.toml
REPORT_MODES := func shift
REPORT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
REPORT_SDC_func = $(SDC_FILES)
REPORT_SDC_shift = $(SHIFT_SDC_FILES)
REPORT_THREADS ?= 2
REPORT_JOBS ?= 2

REPORT_TIMING := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/timing_$(mode)_$(corner).txt))
# Start the electromigration check first: it is the longest single job.
REPORT_FILES := $(REPORT_DIR)/em.txt $(REPORT_DIR)/ir.txt $(REPORT_TIMING)
.PRECIOUS: $(REPORT_FILES)

reports:
	@mkdir -p $(REPORT_DIR)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(REPORT_JOBS) $(REPORT_FILES); status=$$?; \
	  echo "reports: $(REPORT_DIR), $$(( $$(date +%s) - start )) s, exit $$status"; \
	  exit $$status

$(REPORT_DIR)/source.txt: FORCE
	@mkdir -p $(dir $@)
	python3 flow/report_source.py --def $(REPORT_DEF) --signoff $(REPORT_SIGNOFF_DIR) > $@

# timing_MODE_CORNER.txt, each in its own session
report_mode = $(firstword $(subst _, ,$*))
report_corner = $(patsubst $(report_mode)_%,%,$*)

$(REPORT_DIR)/timing_%.txt: $(REPORT_DIR)/source.txt flow/report_timing.tcl FORCE
	@env REPORT_MODE=$(report_mode) REPORT_CORNER=$(report_corner) REPORT_FILE=$(abspath $@) \
	  REPORT_DEF=$(abspath $(REPORT_DEF)) \
	  REPORT_SPEF=$(abspath $(REPORT_SPEF_DIR)/$(subst CORNER,$(report_corner),$(REPORT_SPEF_NAME))) \
	  REPORT_SDC="$(abspath $(REPORT_SDC_$(report_mode)))" REPORT_SOURCE="$$(cat $<)" THREADS=$(REPORT_THREADS) \
	  openroad -no_splash -no_init -exit flow/report_timing.tcl > $(@:.txt=.log) 2>&1; status=$$?; \
	  grep -h -E '^report: |ERROR' $(@:.txt=.log); exit $$status

$(REPORT_DIR)/ir.txt: $(REPORT_DIR)/source.txt flow/report_ir.py FORCE
	python3 flow/report_ir.py --ir $(REPORT_SIGNOFF_DIR)/ir --limits $(REPORT_LIMITS) --def $(REPORT_DEF) \
	  --source "$$(cat $<)" --out $@

# The report keeps the check's verdict: a failing check fails the target.
$(REPORT_DIR)/em.txt: $(REPORT_DIR)/source.txt flow/em_check.py FORCE
	@{ echo "DC electromigration of the supply nets at $(EM_TEMPERATURE) C"; echo; cat $<; echo; } > $@
	@set -o pipefail; openroad -python -no_splash -no_init -exit flow/em_check.py --ir $(REPORT_SIGNOFF_DIR)/ir \
	  --layout $(REPORT_SIGNOFF_DIR)/layout/final.odb --lef $(EM_TECH_LEF) --temperature $(EM_TEMPERATURE) 2>&1 | \
	  tee -a $@ | grep --line-buffered -E '^(em: junction|EM )'

# Release 1.2 sources
# The ECO's RTL and bench are release 1.1's with the patches of eco/ applied
# to a copy. The copy keeps the checkout's relative names, so the bench runs
# in it unchanged, and a second design file names the copy from the
# checkout's root for the sign-off command.
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH_INPUTS := $(sort $(wildcard rtl/*.sv tb/*)) design.json $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources eco-test
eco-sources: $(ECO_BUILD)/design.json

$(ECO_BUILD)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_PATCH_INPUTS),)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for link in tests model tools; do ln -s $(abspath $$link) $(ECO_SRC)/$$link; done
	for patch in $(sort $(wildcard eco/*.patch)); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [sys.argv[2] + "/" + f for f in d["bench"]["inc"] + ["tb"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

# Model self-tests, generated cases and the patched bench at 4, 3 and 5 lanes,
# run in the patched copy with its own build folder
eco-test: $(ECO_BUILD)/design.json
	$(MAKE) -C $(ECO_SRC) -f $(abspath Makefile) test BUILD=build

# Release 1.2 layout
# The ECO starts from the routed database of release 1.1, which the stages
# above rebuild byte for byte, and keeps its own stages in build/eco.
ECO_STAGE_DIR := $(ECO_BUILD)/$(DESIGN)
ECO_RTL_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PAD_LIBERTY) \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
ECO_LAYOUT_ENV = env BUILD_DIR=$(abspath $(ECO_STAGE_DIR)) THREADS=$(THREADS) SDC_FILES="$(abspath $(SDC_FILES))" \
  SHIFT_SDC_FILES="$(abspath $(SHIFT_SDC_FILES))" SYNTH_NETLIST=$(abspath $(ECO_STAGE_DIR)/synth.v)

.PHONY: eco-synth eco-changes eco-layout eco-gds
eco-synth: $(ECO_STAGE_DIR)/synth.v
eco-changes: $(ECO_STAGE_DIR)/changes.tcl
eco-layout: $(ECO_STAGE_DIR)/final.def

# Synthesize the patched RTL with the frozen settings
$(ECO_STAGE_DIR)/synth.v: $(ECO_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$$($(ECO_RTL_LIST))" RTL_INCLUDE_DIRS=$(ECO_SRC)/rtl

$(ECO_STAGE_DIR)/changes.stamp: $(ECO_STAGE_DIR)/synth.v $(STAGE_DIR)/final.v FORCE
	$(call content_stamp,$(ECO_STAGE_DIR)/synth.v $(STAGE_DIR)/final.v flow/eco_patch.py,)

$(ECO_STAGE_DIR)/changes.tcl: $(ECO_STAGE_DIR)/changes.stamp
	$(call run_stage,eco_changes,python3 flow/eco_patch.py --patched $(ECO_STAGE_DIR)/synth.v \
	  --layout $(STAGE_DIR)/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_STAGE_DIR)/changes.txt \
	  --work $(ECO_STAGE_DIR)/cones --hold $(FUNC_CONSTANTS))

$(ECO_STAGE_DIR)/eco.stamp: $(ECO_STAGE_DIR)/changes.tcl $(STAGE_DIR)/final.odb FORCE
	$(call content_stamp,$(ECO_STAGE_DIR)/changes.tcl $(STAGE_DIR)/final.def $(SDC_FILES) flow/eco_function.tcl \
	  flow/eco_commands.tcl flow/clock_balance.tcl $(FLOW_COMMON),)

$(ECO_STAGE_DIR)/eco.odb: $(ECO_STAGE_DIR)/eco.stamp
	$(call run_stage,eco_function,$(ECO_LAYOUT_ENV) ECO_BASE_DB=$(abspath $(STAGE_DIR)/final.odb) \
	  ECO_CHANGES=$(abspath $(ECO_STAGE_DIR)/changes.tcl) ECO_STITCH_LOG=$(abspath $(STAGE_DIR))/logs/place.log \
	  $(LAYOUT_TOOL) -exit flow/eco_function.tcl)

$(ECO_STAGE_DIR)/eco_shift.stamp: $(ECO_STAGE_DIR)/eco.odb FORCE
	$(call content_stamp,$(ECO_STAGE_DIR)/eco.odb $(SHIFT_SDC_FILES) flow/eco_shift.tcl $(FLOW_COMMON),)

$(ECO_STAGE_DIR)/final.odb $(ECO_STAGE_DIR)/final.def &: $(ECO_STAGE_DIR)/eco_shift.stamp
	$(call run_stage,eco_function_shift,$(ECO_LAYOUT_ENV) $(LAYOUT_TOOL) -exit flow/eco_shift.tcl)

$(ECO_STAGE_DIR)/final.v: $(ECO_STAGE_DIR)/final.odb flow/netlist.tcl
	$(call run_stage,eco_final_netlist,$(ECO_LAYOUT_ENV) NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/netlist.tcl)

# The GDS of the ECO'd layout comes from the rule of the frozen layout, run
# on the ECO's DEF
eco-gds: $(ECO_STAGE_DIR)/final.def
	$(MAKE) --no-print-directory gds FINAL_DEF=$(ECO_STAGE_DIR)/final.def FINAL_GDS=$(ECO_STAGE_DIR)/final.gds \
	  GDS_WORK=$(ECO_STAGE_DIR)/gds

# Release 1.3 sources
# Release 1.2's patched copy with the revision cells' patches of eco/1.3
# applied on top
SPARES_BUILD ?= $(BUILD)/spares
SPARES_SRC := $(SPARES_BUILD)/src
SPARES_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
SPARES_PATCH_INPUTS := $(ECO_PATCH_INPUTS) $(SPARES_PATCHES)

.PHONY: spares-sources spares-test
spares-sources: $(SPARES_BUILD)/design.json

$(SPARES_BUILD)/sources.stamp: FORCE
	$(call content_stamp,$(SPARES_PATCH_INPUTS),)

$(SPARES_BUILD)/design.json: $(SPARES_BUILD)/sources.stamp $(ECO_BUILD)/design.json
	rm -rf $(SPARES_SRC)
	mkdir -p $(SPARES_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(SPARES_SRC)/
	for link in tests model tools; do ln -s $(abspath $$link) $(SPARES_SRC)/$$link; done
	for patch in $(SPARES_PATCHES); do patch -s -p1 -d $(SPARES_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [sys.argv[2] + "/" + f for f in d["bench"]["inc"] + ["tb"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(SPARES_SRC)/design.json $(SPARES_SRC) $@

spares-test: $(SPARES_BUILD)/design.json
	$(MAKE) -C $(SPARES_SRC) -f $(abspath Makefile) test BUILD=build

# Release 1.3 layout
# Spare cell islands and the revision cells on the routed layout of release
# 1.2, with every cell of 1.2 held in place
SPARES_STAGE_DIR := $(SPARES_BUILD)/$(DESIGN)
SPARES_RTL_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPARES_BUILD)/design.json
SPARES_LAYOUT_ENV = env BUILD_DIR=$(abspath $(SPARES_STAGE_DIR)) THREADS=$(THREADS) SDC_FILES="$(abspath $(SDC_FILES))" \
  SHIFT_SDC_FILES="$(abspath $(SHIFT_SDC_FILES))" SYNTH_NETLIST=$(abspath $(SPARES_STAGE_DIR)/synth.v)
SPARES_FREE := u_regs.gen_revision*

.PHONY: spares-synth spares-changes spares-layout spares-gds
spares-synth: $(SPARES_STAGE_DIR)/synth.v
spares-changes: $(SPARES_STAGE_DIR)/changes.tcl
spares-layout: $(SPARES_STAGE_DIR)/final.def

$(SPARES_STAGE_DIR)/synth.v: $(SPARES_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(SPARES_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$$($(SPARES_RTL_LIST))" RTL_INCLUDE_DIRS=$(SPARES_SRC)/rtl

# The revision ties are free leaves, so that the read path is rebuilt on
# them rather than on the constant that they hold
$(SPARES_STAGE_DIR)/changes.stamp: $(SPARES_STAGE_DIR)/synth.v $(ECO_STAGE_DIR)/final.v FORCE
	$(call content_stamp,$(SPARES_STAGE_DIR)/synth.v $(ECO_STAGE_DIR)/final.v flow/eco_patch.py,$(SPARES_FREE) revision)

$(SPARES_STAGE_DIR)/changes.tcl: $(SPARES_STAGE_DIR)/changes.stamp
	$(call run_stage,spares_changes,python3 flow/eco_patch.py --patched $(SPARES_STAGE_DIR)/synth.v \
	  --layout $(ECO_STAGE_DIR)/final.v --liberty $(ECO_LIBERTY) --tcl $@ --report $(SPARES_STAGE_DIR)/changes.txt \
	  --work $(SPARES_STAGE_DIR)/cones --hold $(FUNC_CONSTANTS) --free '$(SPARES_FREE)' --names revision)

# Island sites: the fewest that bring every standard cell within the cover
# radius of a centre, two among the cells of each unit named, and room for
# an island's gates around each. The stage adds islands where a cell still
# lies beyond the bound from some gate type of every island.
SPARE_COVER := 150
SPARE_ROOM := 36 --room-least 20 --window 12 --piece 2.88
SPARE_UNITS := 'regs=u_regs.' 'spi=u_spi.' 'loop=u_loop.' 'results=u_results.' \
  $(foreach lane,0 1 2 3,'lane$(lane)_control=gen_lane[$(lane)].u_lane.u_sequencer.,gen_lane[$(lane)].u_lane.u_host.')
SPARE_SITE_ARGS := --cover $(SPARE_COVER) --room $(SPARE_ROOM) --unit-radius 25 --unit-cells 3 --unit-islands 2 \
  --units $(SPARE_UNITS)

$(SPARES_STAGE_DIR)/sites.stamp: $(ECO_STAGE_DIR)/final.def FORCE
	$(call content_stamp,$(ECO_STAGE_DIR)/final.def flow/spare_sites.py,$(SPARE_SITE_ARGS))

$(SPARES_STAGE_DIR)/sites.txt: $(SPARES_STAGE_DIR)/sites.stamp
	$(call run_stage,spare_sites,python3 flow/spare_sites.py --def $(ECO_STAGE_DIR)/final.def \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SPARE_SITE_ARGS) --out $@)

$(SPARES_STAGE_DIR)/spares.stamp: $(SPARES_STAGE_DIR)/changes.tcl $(SPARES_STAGE_DIR)/sites.txt $(ECO_STAGE_DIR)/final.odb FORCE
	$(call content_stamp,$(SPARES_STAGE_DIR)/changes.tcl $(SPARES_STAGE_DIR)/sites.txt $(ECO_STAGE_DIR)/final.def \
	  $(SDC_FILES) flow/spare_cells.tcl flow/spare_settings.tcl flow/eco_commands.tcl flow/clock_balance.tcl $(FLOW_COMMON),)

$(SPARES_STAGE_DIR)/final.odb $(SPARES_STAGE_DIR)/final.def &: $(SPARES_STAGE_DIR)/spares.stamp
	$(call run_stage,spare_cells,$(SPARES_LAYOUT_ENV) SPARES_BASE_DB=$(abspath $(ECO_STAGE_DIR)/final.odb) \
	  SPARES_CHANGES=$(abspath $(SPARES_STAGE_DIR)/changes.tcl) SPARES_SITES=$(abspath $(SPARES_STAGE_DIR)/sites.txt) \
	  $(LAYOUT_TOOL) -exit flow/spare_cells.tcl)

$(SPARES_STAGE_DIR)/final.v: $(SPARES_STAGE_DIR)/final.odb flow/netlist.tcl
	$(call run_stage,spares_final_netlist,$(SPARES_LAYOUT_ENV) NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/netlist.tcl)

spares-gds: $(SPARES_STAGE_DIR)/final.def
	$(MAKE) --no-print-directory gds FINAL_DEF=$(SPARES_STAGE_DIR)/final.def FINAL_GDS=$(SPARES_STAGE_DIR)/final.gds \
	  GDS_WORK=$(SPARES_STAGE_DIR)/gds

# Spare map of the release 1.3 layout. The check reads a DEF given on the
# command line and never rebuilds it. It judges the distance to an island's
# centre. The distance to each spare type is an open item, reported with
# its reasons.
SPARE_DEF ?= $(SPARES_STAGE_DIR)/final.def
SPARE_NETLIST ?= $(SPARES_STAGE_DIR)/final.v
SPARE_DIR ?= $(SPARES_BUILD)/spare_map
SPARE_DOC ?= doc/integration.rst
SPARE_PICTURE ?= $(PICTURE_DIR)/spares.png
SPARE_MAX_DISTANCE ?= 150
SPARE_REVISION ?= 0x02
SPARE_IN_USE ?=
SPARE_UNIT_ISLANDS ?= 2
SPARE_FLOP_OPEN ?= release 1.2's placement leaves no free gap for a 16.8 um flip-flop within 150 um of some cells
SPARE_GATE_OPEN ?= an island's gates spread over the free pieces around its centre, and more islands would exceed the spare count
SPARE_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
SPARE_ARGS = --def $(SPARE_DEF) --lef $(SPARE_LEFS) --outline $(FROZEN_OUTLINE) --settings flow/settings.tcl

.PHONY: spare-map spare-picture spare-test spare-test-layout
spare-map:
	@mkdir -p $(SPARE_DIR)
	@set -o pipefail; $(PYTHON_EXE) flow/spare_map.py $(SPARE_ARGS) --netlist $(SPARE_NETLIST) \
	  --max-distance $(SPARE_MAX_DISTANCE) $(if $(SPARE_FLOP_OPEN),--open-flop-distance "$(SPARE_FLOP_OPEN)") \
	  $(if $(SPARE_GATE_OPEN),--open-gate-distance "$(SPARE_GATE_OPEN)") --revision $(SPARE_REVISION) $(if $(SPARE_IN_USE),--in-use $(SPARE_IN_USE)) \
	  --unit-islands $(SPARE_UNIT_ISLANDS) \
	  --json $(SPARE_DIR)/spare_map.json --table-doc $(SPARE_DOC) | tee $(SPARE_DIR)/spare_map.txt

spare-picture:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/spare_picture.py $(SPARE_ARGS) --out $(SPARE_PICTURE)

# The check on a small layout written at test time and on bad edits of it
spare-test:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/spare_map/run.sh --work $(SPARE_DIR)/test

# The same bad edits made on the final layout, which must pass unedited
spare-test-layout:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/spare_map/run.sh --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) \
	  --work $(SPARE_DIR)/test_layout -- --open-flop-distance "$(SPARE_FLOP_OPEN)" --open-gate-distance "$(SPARE_GATE_OPEN)"

# Metal-only dry run on a scratch copy of the release 1.3 layout: a spare
# buffer wired into the data input of a register, judged by the frozen
# check with the base layers and the top metals kept
DRY_RUN_DIR := $(SPARES_BUILD)/dry_run
DRY_RUN_SINK ?= u_regs.scratch\[0\]$$_DFF_PN0_

# Layer numbers of Metal1 to Metal5 and Via1 to Via4, which a metal-only
# change may alter; every other layer of the two GDS files must be equal
METAL_ONLY_LAYERS := 8 10 19 29 30 49 50 66 67

.PHONY: spares-dry-run
spares-dry-run: $(SPARES_STAGE_DIR)/final.def $(SPARES_STAGE_DIR)/final.gds
	@mkdir -p $(DRY_RUN_DIR)
	$(call run_stage,spare_dry_run,env BUILD_DIR=$(abspath $(DRY_RUN_DIR)) THREADS=$(THREADS) \
	  DRY_RUN_BASE_DB=$(abspath $(SPARES_STAGE_DIR))/final.odb DRY_RUN_SINK='$(DRY_RUN_SINK)' \
	  $(LAYOUT_TOOL) -exit flow/spare_dry_run.tcl)
	signoff run signoff/$(DESIGN)_spares_dry.toml --only frozen,equiv -v --out $(DRY_RUN_DIR)/signoff
	$(MAKE) --no-print-directory gds FINAL_DEF=$(DRY_RUN_DIR)/final.def FINAL_GDS=$(DRY_RUN_DIR)/final.gds \
	  GDS_WORK=$(DRY_RUN_DIR)/gds
	klayout -zz -r flow/gds_compare.py -rd before=$(abspath $(SPARES_STAGE_DIR))/final.gds \
	  -rd after=$(abspath $(DRY_RUN_DIR))/final.gds -rd changed="$(METAL_ONLY_LAYERS)"

# Frozen exceptions of release 1.3: the patterns of the cells that the stage
# adds, and each cell of release 1.2 that the change list removes by name
.PHONY: spares-except
spares-except: $(SPARES_STAGE_DIR)/changes.tcl
	python3 flow/spare_except.py --changes $(SPARES_STAGE_DIR)/changes.txt \
	  --prefixes 'spare_*' 'u_regs.gen_revision*' 'revision_*' 'u_spi.read_hold*' \
	  --configs signoff/$(DESIGN)_spares.toml signoff/$(DESIGN)_spares_extra.toml

# Release 1.4 sources
# Release 1.3's patched copy with the active-low interrupt option and
# silicon revision 3 of eco/1.4 applied on top
METAL_BUILD ?= $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/1.4/*.patch))
METAL_PATCH_INPUTS := $(SPARES_PATCH_INPUTS) $(METAL_PATCHES)

.PHONY: metal-sources metal-test
metal-sources: $(METAL_BUILD)/design.json

$(METAL_BUILD)/sources.stamp: FORCE
	$(call content_stamp,$(METAL_PATCH_INPUTS),)

$(METAL_BUILD)/design.json: $(METAL_BUILD)/sources.stamp $(SPARES_BUILD)/design.json
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(SPARES_SRC)/rtl $(SPARES_SRC)/tb $(SPARES_SRC)/design.json $(METAL_SRC)/
	for link in tests model tools; do ln -s $(abspath $$link) $(METAL_SRC)/$$link; done
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [sys.argv[2] + "/" + f for f in d["bench"]["inc"] + ["tb"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(METAL_SRC)/design.json $(METAL_SRC) $@

metal-test: $(METAL_BUILD)/design.json
	$(MAKE) -C $(METAL_SRC) -f $(abspath Makefile) test BUILD=build

# Release 1.4 layout
# The change list of flow/metal_changes.tcl on release 1.3's routed layout:
# spares rewired, no cell added, moved or removed, and only the edited nets
# routed again
METAL_STAGE_DIR := $(METAL_BUILD)/$(DESIGN)
METAL_RTL_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(METAL_BUILD)/design.json
METAL_LAYOUT_ENV = env BUILD_DIR=$(abspath $(METAL_STAGE_DIR)) THREADS=$(THREADS) SDC_FILES="$(abspath $(SDC_FILES))" \
  SHIFT_SDC_FILES="$(abspath $(SHIFT_SDC_FILES))" SYNTH_NETLIST=$(abspath $(METAL_STAGE_DIR)/synth.v)

.PHONY: metal-synth metal-layout metal-gds metal-wires metal-gds-compare metal-wires-test metal-spare-map
metal-synth: $(METAL_STAGE_DIR)/synth.v
metal-layout: $(METAL_STAGE_DIR)/final.def

$(METAL_STAGE_DIR)/synth.v: $(METAL_BUILD)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) THREADS=$(THREADS) \
	  RTL_FILES="$$($(METAL_RTL_LIST))" RTL_INCLUDE_DIRS=$(METAL_SRC)/rtl

$(METAL_STAGE_DIR)/metal.stamp: $(SPARES_STAGE_DIR)/final.odb FORCE
	$(call content_stamp,$(SPARES_STAGE_DIR)/final.def flow/metal_changes.tcl flow/metal_revision.tcl \
	  flow/eco_commands.tcl $(SDC_FILES) $(FLOW_COMMON),)

$(METAL_STAGE_DIR)/final.odb $(METAL_STAGE_DIR)/final.def &: $(METAL_STAGE_DIR)/metal.stamp
	$(call run_stage,metal_revision,$(METAL_LAYOUT_ENV) METAL_BASE_DB=$(abspath $(SPARES_STAGE_DIR))/final.odb \
	  METAL_CHANGES=$(abspath flow/metal_changes.tcl) METAL_STITCH_LOG=$(abspath $(STAGE_DIR))/logs/eco_function.log \
	  $(LAYOUT_TOOL) -exit flow/metal_revision.tcl)

$(METAL_STAGE_DIR)/final.v: $(METAL_STAGE_DIR)/final.odb flow/netlist.tcl
	$(call run_stage,metal_final_netlist,$(METAL_LAYOUT_ENV) NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(LAYOUT_TOOL) -exit flow/netlist.tcl)

metal-gds: $(METAL_STAGE_DIR)/final.def
	$(MAKE) --no-print-directory gds FINAL_DEF=$(METAL_STAGE_DIR)/final.def FINAL_GDS=$(METAL_STAGE_DIR)/final.gds \
	  GDS_WORK=$(METAL_STAGE_DIR)/gds

# The GDS of release 1.4 against release 1.3's: every layer but Metal1 to
# Metal5 and Via1 to Via4 equal, and a table of those that changed
metal-gds-compare:
	@for gds in $(METAL_STAGE_DIR)/final.gds $(SPARES_STAGE_DIR)/final.gds; do \
	  test -f $$gds || { echo "metal-gds-compare: no $$gds"; exit 1; }; done
	klayout -zz -r flow/gds_compare.py -rd before=$(abspath $(SPARES_STAGE_DIR))/final.gds \
	  -rd after=$(abspath $(METAL_STAGE_DIR))/final.gds -rd changed="$(METAL_ONLY_LAYERS)" \
	  -rd table=$(abspath $(METAL_STAGE_DIR))/masks.tsv

# Every net that the change list did not edit keeps release 1.3's wires.
# These checks read the layouts and never rebuild them, since make signoff
# calls them with the RTL list of release 1.4 on its command line, which
# would reach the synthesis of the earlier releases.
metal-wires:
	@test -f $(METAL_STAGE_DIR)/final.def || { echo "metal-wires: no $(METAL_STAGE_DIR)/final.def"; exit 1; }
	python3 flow/metal_wires.py --before $(SPARES_STAGE_DIR)/final.def --after $(METAL_STAGE_DIR)/final.def \
	  --edited $(METAL_STAGE_DIR)/edited_nets.txt --report $(METAL_STAGE_DIR)/wires.txt

# The comparison on a net missing from the change list and on release
# 1.2's layout, both of which must fail
metal-wires-test:
	@test -f $(METAL_STAGE_DIR)/final.def || { echo "metal-wires-test: no $(METAL_STAGE_DIR)/final.def"; exit 1; }
	tests/cases/metal_wires/run.sh $(SPARES_STAGE_DIR)/final.def $(METAL_STAGE_DIR)/final.def \
	  $(METAL_STAGE_DIR)/edited_nets.txt $(ECO_STAGE_DIR)/final.def $(METAL_BUILD)/metal_wires_test

# Spare map of the release 1.4 layout, with the spares in use apart
metal-spare-map:
	$(MAKE) --no-print-directory spare-map SPARE_DEF=$(METAL_STAGE_DIR)/final.def SPARE_NETLIST=$(METAL_STAGE_DIR)/final.v \
	  SPARE_DIR=$(METAL_BUILD)/spare_map SPARE_REVISION=0x03 SPARE_IN_USE="$(METAL_IN_USE)" SPARE_DOC=$(SPARE_DOC)

# Release 1.6 sources
# The five-lane derivative: release 1.4's patched copy with the lane count
# and the bench of eco/1.5, then the mends of eco/1.6, applied on top
L5_PATCHES := $(sort $(wildcard eco/1.5/*.patch)) $(sort $(wildcard eco/1.6/*.patch))
L5_PATCH_INPUTS := $(METAL_PATCH_INPUTS) $(L5_PATCHES)

.PHONY: l5-sources l5-test
l5-sources: $(L5_BUILD)/design.json

$(L5_BUILD)/sources.stamp: FORCE
	$(call content_stamp,$(L5_PATCH_INPUTS),)

$(L5_BUILD)/design.json: $(L5_BUILD)/sources.stamp $(METAL_BUILD)/design.json
	rm -rf $(L5_SRC)
	mkdir -p $(L5_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(L5_SRC)/
	for link in tests model tools; do ln -s $(abspath $$link) $(L5_SRC)/$$link; done
	for patch in $(L5_PATCHES); do patch -s -p1 -d $(L5_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[2] + "/" + f for f in d["bench"]["files"]]; \
	  d["bench"]["inc"] = [sys.argv[2] + "/" + f for f in d["bench"]["inc"] + ["tb"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(L5_SRC)/design.json $(L5_SRC) $@

# The derivative's RTL list, for the flow of BLOCK=ddc_chip_l5
$(L5_BUILD)/sources.mk: $(L5_BUILD)/design.json
	python3 -c 'import json, sys; print("L5_RTL_FILES := " + " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

l5-test: $(L5_BUILD)/design.json
	$(MAKE) -C $(L5_SRC) -f $(abspath Makefile) test BUILD=build

# Release 1.6 sign-off
# make signoff builds the five-lane derivative from RTL to filled GDS and
# signs it off with the project's own checks on its layout
L5_CHECK_VARS = CHECKS_SIM_DIR=$(L5_BUILD)/checks_sim VIEWS_DIR=$(L5_BUILD)/views REPORT_DIR=$(L5_BUILD)/reports \
  SPARE_DEF=$(STAGE_DIR)/final.def SPARE_NETLIST=$(STAGE_DIR)/final.v SPARE_DIR=$(L5_BUILD)/spare_map \
  SPARE_REVISION=0x03 SPARE_UNIT_ISLANDS=0 SPARE_FLOP_OPEN= SPARE_GATE_OPEN= SPARE_DOC=doc/ddc_chip_l5.rst \
  PICTURE_DIR=$(L5_BUILD)/pictures \
  LAYOUT_PICTURE_DEF=$(STAGE_DIR)/final.def PICTURE_DEF=$(STAGE_DIR)/final.def CLOCK_TREE_DEF=$(STAGE_DIR)/final.def \
  PADS_DEF=$(STAGE_DIR)/final.def PADS_CSV=doc/pad_list_l5.csv PADS_DOC=doc/ddc_chip_l5.rst

signoff:
	$(MAKE) --no-print-directory BLOCK=ddc_chip_l5 l5-signoff THREADS=$(THREADS)

l5-signoff:
	@test "$(BLOCK)" = ddc_chip_l5 || { echo "l5-signoff: run it with BLOCK=ddc_chip_l5"; exit 1; }
	$(MAKE) eco $(STAGE_DIR)/final.v THREADS=$(THREADS)
	$(MAKE) gds THREADS=$(THREADS)
	$(call signoff_run,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(L5_CHECK_VARS),spare-map check-pads revision-trial pictures)

# Trial change of every revision bit on a copy of the routed layout: each
# bit's net stays on Metal1, Via1 and Metal2 before and after the change.
# revision-trial-test holds the same nets to Metal1 and Via1, which must fail.
TRIAL_DIR ?= $(L5_BUILD)/revision_trial
.PHONY: revision-trial revision-trial-test
revision-trial:
	@test -f $(STAGE_DIR)/final.odb || { echo "revision-trial: no routed layout $(STAGE_DIR)/final.odb"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	$(call run_stage,revision_trial,$(LAYOUT_ENV) BUILD_DIR=$(abspath $(TRIAL_DIR)) \
	  TRIAL_DB=$(abspath $(STAGE_DIR))/final.odb $(LAYOUT_TOOL) -exit flow/revision_trial.tcl)
	python3 flow/revision_layers.py --before $(STAGE_DIR)/final.def --after $(TRIAL_DIR)/trial.def \
	  --nets $(TRIAL_DIR)/trial_nets.txt

revision-trial-test:
	@test -f $(TRIAL_DIR)/trial.def || { echo "revision-trial-test: run make revision-trial first"; exit 1; }
	@if python3 flow/revision_layers.py --before $(STAGE_DIR)/final.def --after $(TRIAL_DIR)/trial.def \
	  --nets $(TRIAL_DIR)/trial_nets.txt --allowed Metal1 Via1; then \
	  echo "revision-trial-test: Metal2 wires passed a Metal1 and Via1 bound"; exit 1; fi
	@echo "revision-trial-test: the bound without Metal2 fails, as it must"

# Slow-corner timing of the dump, update and window bus stages of every
# lane, on the sign-off run's extraction
BUS_TIMING_CORNER ?= slow_1p08V_125C
.PHONY: bus-timing
bus-timing:
	@mkdir -p $(REPORT_DIR)
	env REPORT_CORNER=$(BUS_TIMING_CORNER) REPORT_FILE=$(abspath $(REPORT_DIR))/bus_timing.txt \
	  REPORT_DEF=$(abspath $(FINAL_DEF)) REPORT_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/$(BUS_TIMING_CORNER).spef \
	  REPORT_SDC="$(abspath $(SDC_FILES))" THREADS=4 openroad -no_splash -no_init -exit flow/bus_timing.tcl
