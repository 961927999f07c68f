# Equivalence check of a layout netlist with the RTL

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
EQCHECK_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
EQUIV_NETLIST ?= $(STAGE_DIR)/place.v
EQCHECK_NETLIST ?= $(EQUIV_NETLIST)
EQCHECK_WALL ?= 180
EQUIV_STAGE_DIR ?= $(STAGE_DIR)
EQUIV_GOLDEN ?=

# The synthesis stages guide the proof, so synthesis comes first.
equiv: $(EQCHECK_NETLIST) $(EQUIV_STAGE_DIR)/synth.v tools/eqcheck.sh tools/eqcheck.yaml
	$(call run_stage,eqcheck,env EQ_TOP=$(DESIGN) EQ_NETLIST=$(abspath $(EQCHECK_NETLIST)) \
	  EQ_WORK=$(abspath $(EQUIV_STAGE_DIR))/eqcheck EQ_STAGES=$(abspath $(EQUIV_STAGE_DIR)/synth_stages) \
	  EQ_JOB=$(abspath tools/eqcheck.yaml) EQ_LIBS="$(EQCHECK_LIBS)" EQ_PAD_LIB=$(PAD_LIBERTY) \
	  EQ_RTL_FILES="$(RTL_FILES)" EQ_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" EQ_PARAMETERS="$(RTL_PARAMETERS)" \
	  EQ_CLOCKS="$(CLOCK_PORTS)" EQ_CONSTANTS="$(FUNC_CONSTANTS)" EQ_WALL=$(EQCHECK_WALL) EQ_THREADS=$(THREADS) \
	  EQ_GOLDEN_NETLIST=$(EQUIV_GOLDEN) \
	  tools/eqcheck.sh)
