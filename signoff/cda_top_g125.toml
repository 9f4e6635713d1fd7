include = "signoff/cda_top_g125.limits.toml"
design = "build/g125/design.json"

# The 125 MHz grade, built by make g125-layouts from the
# release 1.1 RTL with the grade's patches (build/g125/src), on the grade's
# partition.

# The top's decks read an 8.9 mm2 die with its four partitions flat.
patience = 3

# The extra rules took over two hours on this die in one part alone; as at a
# release of over 10,000 cells, they are left out here. The partition's run
# checks them on each partition's layout.
[decks]
extra_rules = false

[files]
synth = "build/g125/cda_top/1_synth.v"
def = "build/g125/cda_top/6_final.def"
gds = "build/g125/cda_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/g125/cda_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/g125/cda_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/g125/cda_top.sdc"]

[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[macro]]
name = "cda_channel"
lef = "build/g125/cda_channel/views/cda_channel.lef"
gds = "build/g125/cda_channel/6_final.gds"
lib = { slow = "build/g125/cda_channel/views/cda_channel_slow_1p08V_125C.lib", typical = "build/g125/cda_channel/views/cda_channel_typ_1p20V_25C.lib", fast = "build/g125/cda_channel/views/cda_channel_fast_1p32V_m40C.lib" }
report = "build/signoff/cda_channel_g125/report.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The chip grid feeds each rail at six TopMetal2 points along the spine, as
# the grid step writes them to supply_taps.txt. Power and drop are read over
# the workload run's tracking window, the peak workload of the specification.
# Each partition counts at 1.25 times its peak power at 8.000 ns: 39.14 mW
# in the grade partition's whole run over the same window, taken up to
# 39.2 mW. The top's own cells count at their peak power, and the README
# scales their share of the drop.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.cda_channel = 49.0
sources.VDD = [["TopMetal2", 398.72, 178.78], ["TopMetal2", 1196.16, 178.78], ["TopMetal2", 1993.60, 178.78], ["TopMetal2", 2791.04, 178.78], ["TopMetal2", 3588.48, 178.78], ["TopMetal2", 4385.92, 178.78]]
sources.VSS = [["TopMetal2", 398.72, 228.78], ["TopMetal2", 1196.16, 228.78], ["TopMetal2", 1993.60, 228.78], ["TopMetal2", 2791.04, 228.78], ["TopMetal2", 3588.48, 228.78], ["TopMetal2", 4385.92, 228.78]]

# Each lockup latch holds a partition's scan_out for half a cycle, so that the
# next partition's first flop can take it whatever the skew between them.
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches between partitions on the scan chains, open while clk is low"

# RESETS

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released by a synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that scan controls the reset of every flop"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset is asynchronous in both edges as IEEE 1149.1 defines it, and the TAP flops are not scanned"

# REGISTER PORT

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req*"]
reason = "request of the four-phase handshake from reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_ack*"]
reason = "acknowledge of the four-phase handshake from clk to reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage2*"]
reason = "the synchronized clk reset, read by the register port as PORT_STATUS.clk_in_reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we*", "u_reg_port.cross_addr*", "u_reg_port.cross_wdata*"]
reason = "held by reg_clk while the request is high, and read in clk only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_rdata*"]
reason = "held by clk until the next access, and read in reg_clk only after the acknowledge synchronizer"

# TEST ACCESS AND MEMORY BIST

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_tck*"]
reason = "BIST start level from the TAP into clk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done_q*", "mbist_fail_q*", "u_mbist.mbist_done*", "u_mbist.mbist_fail*"]
reason = "BIST status levels from clk into the TAP"

[[inserted]]
hold = { scan_en = 0, "u_chan*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and stitched after global placement, which rewires the partitions' scan inputs from their ties to the chains"

# HAND-OFF VIEWS
# The committed abstract, timing views and constraints of each mode of both levels equal
# those that make signoff builds from this layout ahead of the run
# (make views-built; make handoff-views copies them into views/).
# The partition's are those that this run reads for it.

[[rebuilt]]
committed = "views/g125/cda_channel.lef"
built = "build/g125/handoff/cda_channel/lef/cda_channel.lef"

[[rebuilt]]
committed = "views/g125/cda_channel_slow_1p08V_125C.lib"
built = "build/g125/handoff/cda_channel/lib/cda_channel_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/g125/cda_channel_typ_1p20V_25C.lib"
built = "build/g125/handoff/cda_channel/lib/cda_channel_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/g125/cda_channel_fast_1p32V_m40C.lib"
built = "build/g125/handoff/cda_channel/lib/cda_channel_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/g125/cda_channel_func.sdc"
built = "build/g125/handoff/cda_channel/sdc/cda_channel_func.sdc"

[[rebuilt]]
committed = "views/g125/cda_channel_shift.sdc"
built = "build/g125/handoff/cda_channel/sdc/cda_channel_shift.sdc"

[[rebuilt]]
committed = "views/g125/cda_channel_mbist.sdc"
built = "build/g125/handoff/cda_channel/sdc/cda_channel_mbist.sdc"

[[rebuilt]]
committed = "views/g125/cda_top.lef"
built = "build/g125/handoff/cda_top/lef/cda_top.lef"

[[rebuilt]]
committed = "views/g125/cda_top_slow_1p08V_125C.lib"
built = "build/g125/handoff/cda_top/lib/cda_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/g125/cda_top_typ_1p20V_25C.lib"
built = "build/g125/handoff/cda_top/lib/cda_top_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/g125/cda_top_fast_1p32V_m40C.lib"
built = "build/g125/handoff/cda_top/lib/cda_top_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/g125/cda_top_func.sdc"
built = "build/g125/handoff/cda_top/sdc/cda_top_func.sdc"

[[rebuilt]]
committed = "views/g125/cda_top_shift.sdc"
built = "build/g125/handoff/cda_top/sdc/cda_top_shift.sdc"

[[rebuilt]]
committed = "views/g125/cda_top_mbist.sdc"
built = "build/g125/handoff/cda_top/sdc/cda_top_mbist.sdc"
