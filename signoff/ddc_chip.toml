include = "signoff/ddc_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ddc_chip/synth.v"
def = "build/ddc_chip/final.def"
gds = "build/ddc_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ddc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_chip_shift.sdc"]
