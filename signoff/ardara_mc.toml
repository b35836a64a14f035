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
sources.VDD = [["TopMetal2", 446.88, 2003.72], ["TopMetal2", 1340.64, 2003.72], ["TopMetal2", 2234.40, 2003.72], ["TopMetal2", 446.88, 7.24], ["TopMetal2", 1340.64, 7.24], ["TopMetal2", 2234.40, 7.24]]
sources.VSS = [["TopMetal2", 446.88, 1989.72], ["TopMetal2", 1340.64, 1989.72], ["TopMetal2", 2234.40, 1989.72], ["TopMetal2", 446.88, 21.24], ["TopMetal2", 1340.64, 21.24], ["TopMetal2", 2234.40, 21.24]]
