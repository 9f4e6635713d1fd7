include = "signoff/cda_channel_g125.limits.toml"
design = "build/g125/cda_channel.json"

# The 125 MHz grade, built by make g125-layouts from the release 1.1 RTL
# with the grade's patches (build/g125/src).

[files]
synth = "build/g125/cda_channel/1_synth.v"
def = "build/g125/cda_channel/6_final.def"
gds = "build/g125/cda_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/g125/cda_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/g125/cda_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/g125/cda_channel.sdc"]

# Every pin is registered on both sides of the boundary, next to the pin, so
# the partition and the top each take half of the clock period.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's dump SRAM, which the channel's bench builds with the rest of the
# design.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Strobes and waveform reads placed to the cycle at the partition's pins, which the top's ports cannot drive so
[[extra_bench]]
top = "cda_channel_tb"
files = ["tests/partition/cda_channel_tb.sv"]
plusargs = ["+test=skip_flag"]

# Power and drop are read over the workload run's tracking window, from the
# timed start of all four channels to their third dump, which is the peak
# workload of the specification. The configuration and readback before and
# after it, with the channels parked, would otherwise take a third of the run.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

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

[[allow]]
what = "unread_input"
names = ["ph_in[16]", "ph_in[17]", "ph_in[18]", "ph_in[19]", "ph_in[20]", "ph_in[21]", "ph_in[22]", "ph_in[23]", "ph_in[24]", "ph_in[25]", "ph_in[26]", "ph_in[27]", "ph_in[28]", "ph_in[29]", "ph_in[30]", "ph_in[31]"]
reason = "the upper half of the pilot's phase word is its dump number, which a data channel does not compare (design review R2-1), so synthesis removes those pin registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# HAND-OFF VIEWS
# The committed abstract, timing views and constraints of each mode equal
# those that make signoff builds from this layout ahead of the run
# (make g125-views-built; make g125-handoff-views copies them into views/g125/).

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
