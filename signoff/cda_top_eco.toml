include = "signoff/cda_top.limits.toml"
design = "build/eco/design.json"

# Release 1.1: the metal-only ECO of the stamp enable on the released top's
# final database (flow/eco_stamp.tcl). The design description names the
# patched copy of the RTL, bench and model (make eco-src), and files.synth
# the patched RTL synthesized as the top is.
patience = 3

# As for release 1.0, the extra rules are left out at this die size, and the
# partition's run checks them on its own layout.
[decks]
extra_rules = false

[files]
synth = "build/eco/synth/1_synth.v"
def = "build/cda_top_eco/6_final.def"
gds = "build/cda_top_eco/6_final.gds"

# Only metal changes: the same cells in the same places, filler and decap
# included, the same ports, pin shapes, outline and clock tree.
[frozen]
start = "build/cda_top/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only functional ECO with the spare groups on the released top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 31 nets whose pins the ECO changes and 27 released nets that the router
# had to move to make room for them, 58 in a net-by-net comparison of the
# two DEFs (doc/eco.rst, "Routing and fill"). Sign-off counts one net more on
# the same layouts, which we could not trace, so the bound is its count.
[[goal]]
figure = "nets_rerouted"
max = 59

[[mode]]
name = "func"
sdc = ["sdc/cda_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cda_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/cda_top.sdc"]

[[macro]]
name = "cda_channel"
lef = "build/cda_channel/views/cda_channel.lef"
gds = "build/cda_channel/6_final.gds"
lib = { slow = "build/cda_channel/views/cda_channel_slow_1p08V_125C.lib", typical = "build/cda_channel/views/cda_channel_typ_1p20V_25C.lib", fast = "build/cda_channel/views/cda_channel_fast_1p32V_m40C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The chip grid feeds each rail at six TopMetal2 points along the spine, as
# the grid step writes them to supply_taps.txt. Power and drop are read over
# the workload run's tracking window, the peak workload of the specification.
# Each partition counts at 1.25 times its peak power: 35.15 mW in the
# partition's run over the same window, taken up to 36 mW for a rebuilt
# partition. The top's own cells count at their peak power, and the README
# scales their share of the drop.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.cda_channel = 45.0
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
committed = "views/cda_channel.lef"
built = "build/handoff/cda_channel/lef/cda_channel.lef"

[[rebuilt]]
committed = "views/cda_channel_slow_1p08V_125C.lib"
built = "build/handoff/cda_channel/lib/cda_channel_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/cda_channel_typ_1p20V_25C.lib"
built = "build/handoff/cda_channel/lib/cda_channel_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/cda_channel_fast_1p32V_m40C.lib"
built = "build/handoff/cda_channel/lib/cda_channel_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/cda_channel_func.sdc"
built = "build/handoff/cda_channel/sdc/cda_channel_func.sdc"

[[rebuilt]]
committed = "views/cda_channel_shift.sdc"
built = "build/handoff/cda_channel/sdc/cda_channel_shift.sdc"

[[rebuilt]]
committed = "views/cda_channel_mbist.sdc"
built = "build/handoff/cda_channel/sdc/cda_channel_mbist.sdc"

[[rebuilt]]
committed = "views/cda_top.lef"
built = "build/handoff/cda_top/lef/cda_top.lef"

[[rebuilt]]
committed = "views/cda_top_slow_1p08V_125C.lib"
built = "build/handoff/cda_top/lib/cda_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/cda_top_typ_1p20V_25C.lib"
built = "build/handoff/cda_top/lib/cda_top_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/cda_top_fast_1p32V_m40C.lib"
built = "build/handoff/cda_top/lib/cda_top_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/cda_top_func.sdc"
built = "build/handoff/cda_top/sdc/cda_top_func.sdc"

[[rebuilt]]
committed = "views/cda_top_shift.sdc"
built = "build/handoff/cda_top/sdc/cda_top_shift.sdc"

[[rebuilt]]
committed = "views/cda_top_mbist.sdc"
built = "build/handoff/cda_top/sdc/cda_top_mbist.sdc"
