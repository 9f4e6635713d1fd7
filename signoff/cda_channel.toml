include = "signoff/cda_channel.limits.toml"
design = "designs/cda_channel.json"

[files]
synth = "build/cda_channel/1_synth.v"
def = "build/cda_channel/6_final.def"
gds = "build/cda_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cda_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cda_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/cda_channel.sdc"]

# Every pin is registered on both sides of the boundary, next to the pin, so
# the partition and the top each take half of the clock period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's dump SRAM, which the channel's bench builds with the rest of the
# design.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "reset from the top, asserted asynchronously and released by the channel's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so that scan controls the reset of every flop"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
