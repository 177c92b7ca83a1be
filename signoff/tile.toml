include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/synth/tile/synth.v"
def = "build/flow/tile/final.def"
gds = "build/flow/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.shift.sdc"]

# every tile port is registered at the tile edge, and each delay is the engine's side of
# the cycle as the specification budgets the tile ports
[[timing.port]]
name = ["feed_data", "feed_valid", "feed_chain", "feed_kind", "feed_mask", "feed_value", "res_ready", "spill_ready", "replay_*"]
modes = ["func"]
input_ns = [0.0, 0.532]

[[timing.port]]
name = ["credit_ret", "res_*", "spill_*"]
modes = ["func"]
output_ns = [0.0, 0.532]

# reduction bus, registered once in the tile between abutting neighbours
[[timing.port]]
name = ["rbus_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
load_ff = 5.0

# reset and scan, from engine flops
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.450]

# scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# the unused top byte of each B entry is carried on the feed word but never stored
[[allow]]
what = "unread_input"
names = ["feed_data[24]", "feed_data[25]", "feed_data[26]", "feed_data[27]", "feed_data[28]",
  "feed_data[29]", "feed_data[30]", "feed_data[31]", "feed_data[56]", "feed_data[57]",
  "feed_data[58]", "feed_data[59]", "feed_data[60]", "feed_data[61]", "feed_data[62]",
  "feed_data[63]"]
reason = "bits 31:24 of a B entry are unused by the format, so the tile does not store them"

# a spill word holds column and value in bits 47:0; the top 16 bits are written as zero
[[allow]]
what = "unread_input"
names = ["replay_data[48]", "replay_data[49]", "replay_data[50]", "replay_data[51]",
  "replay_data[52]", "replay_data[53]", "replay_data[54]", "replay_data[55]", "replay_data[56]",
  "replay_data[57]", "replay_data[58]", "replay_data[59]", "replay_data[60]", "replay_data[61]",
  "replay_data[62]", "replay_data[63]"]
reason = "bits 63:48 of a spill-queue word are zero by the format, so replay does not read them"
