include = "signoff/mbr.limits.toml"
design = "design.json"

[files]
synth = "build/mbr/synth.v"
odb = "build/mbr/final.odb"
gds = "build/mbr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
