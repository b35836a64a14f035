# Ardara-MC sign-off configuration
include = "signoff/ardara_mc.limits.toml"
design  = "design.json"
# Every tool's time-out, times 8. With the machine's cores all busy, the rtl
# check of sign-off run 6 re-read the RTL in a second form after about 100
# minutes (its read_slang-optimised folder) and failed on 4,156 registers
# that sign-off run 5 had proved on a netlist with the same register names.
patience = 8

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

# Shift mode comes first for the resets: scan_mode bypasses the reset
# synchronizers, so the raw pins reach the flops there.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_reader.u_fill_read.gray[*]_reg", "u_axi_reader.u_fill_write.gray[*]_reg",
          "u_axi_reader.u_request_read.gray[*]_reg", "u_axi_reader.u_request_write.gray[*]_reg"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2_reg", "u_axi_reset_sync.stage2_reg"]
to     = ["u_axi_reader.u_core_running_sync.stage1_reg", "u_axi_reader.u_axi_running_sync.stage1_reg"]
reason = "the released reset of each domain, seen by the other through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_reader.request_storage[*]_reg"]
reason = "request FIFO words, read by the AXI side only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_reader.fill_storage[*]_reg"]
reason = "fill FIFO half-lines, read by the core side only below the synchronized write pointer"

# Chain 10 passes from core_clk to axi_clk once, through a negative-level
# latch on the launching flop's clock.
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
reason = "scan lockup latch of chain 10, read only through the SCD pin of an axi_clk flop while scan_en is high; the tester drives both shift clocks in phase and the latch holds the last core_clk bit through their common rising edge"

# Scan chains are stitched after placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by placement after global placement, so the scan data inputs and outputs are wired only in the layout"

# Fixed AXI fields
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
          "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
          "axi_arsize", "axi_arburst"]
reason = "every burst is aligned to its 32- or 64-byte line, has ID 0 or 1, 4 or 8 beats of 8 bytes and INCR type"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where chain 10 passes from core_clk to axi_clk; it carries shift data only"

[[allow]]
what   = "unread_input"
names  = ["axi_rid[1]", "axi_rid[2]", "axi_rid[3]"]
reason = "the block issues only IDs 0 and 1, so the upper ID bits of a read beat carry nothing"

# Six TopMetal2 taps a rail on the north and south ring segments, at 1/6, 1/2
# and 5/6 of the die width. The pdn stage writes these lines for the current
# outline to build/ardara_mc/pdn/power_sources.toml.
[power]
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
sources.VDD = [["TopMetal2", 467.84, 2099.22], ["TopMetal2", 1403.52, 2099.22], ["TopMetal2", 2339.20, 2099.22], ["TopMetal2", 467.84, 6.24], ["TopMetal2", 1403.52, 6.24], ["TopMetal2", 2339.20, 6.24]]
sources.VSS = [["TopMetal2", 467.84, 2084.22], ["TopMetal2", 1403.52, 2084.22], ["TopMetal2", 2339.20, 2084.22], ["TopMetal2", 467.84, 21.24], ["TopMetal2", 1403.52, 21.24], ["TopMetal2", 2339.20, 21.24]]

# The runs beyond the twelve of the sign-off bench, at the default column
# count (make bench-extra runs them at both).
[[extra_bench]]
top      = "ardara_tb"
files    = ["tb/ardara_tb.sv"]
plusargs = ["+test=narrow", "+test=window_load_top +rdata=interleave", "+test=window_load_bottom +rdata=burst"]
