# Ardara-MC sign-off configuration
include = "signoff/ardara_mc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/ardara_mc/synth/synth.v"
odb   = "build/ardara_mc/final/final.odb"
gds   = "build/ardara_mc/final/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ardara_mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ardara_mc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released by a two-flop synchronizer in each domain"
