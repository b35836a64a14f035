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

# Six TopMetal2 taps a rail on the north and south ring segments, at 1/6, 1/2
# and 5/6 of the die width. The pdn stage writes these lines for the current
# outline to build/ardara_mc/pdn/power_sources.toml.
[power]
sources.VDD = [["TopMetal2", 460.32, 2064.20], ["TopMetal2", 1380.96, 2064.20], ["TopMetal2", 2301.60, 2064.20], ["TopMetal2", 460.32, 7.24], ["TopMetal2", 1380.96, 7.24], ["TopMetal2", 2301.60, 7.24]]
sources.VSS = [["TopMetal2", 460.32, 2050.20], ["TopMetal2", 1380.96, 2050.20], ["TopMetal2", 2301.60, 2050.20], ["TopMetal2", 460.32, 21.24], ["TopMetal2", 1380.96, 21.24], ["TopMetal2", 2301.60, 21.24]]
