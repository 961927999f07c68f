# Five-lane derivative

RTL_PARAMETERS := LANES=5
FROZEN_OUTLINE := flow/ddc_chip_l5/outline_frozen.tcl
BLOCK_FILES := flow/ddc_chip_l5/settings.tcl
SIGNOFF_CONFIG := signoff/ddc_chip_l5.toml

# sources of release 1.5, listed once make has written them
-include $(L5_BUILD)/sources.mk
RTL_FILES := $(L5_RTL_FILES)
RTL_INCLUDE_DIRS := $(L5_SRC)/rtl
