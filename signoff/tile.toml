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

# every tile port is registered at the tile edge, so each budget is the engine's share
# of the cycle: feed_data comes straight from a bank SRAM read, every other input from
# an engine flop, and each output leaves 450 ps for the engine logic behind it
[[timing.port]]
name = ["feed_data"]
modes = ["func"]
input_ns = [0.02, 0.400]

[[timing.port]]
name = ["feed_valid", "feed_chain", "feed_kind", "feed_mask", "feed_value", "res_ready", "spill_ready", "replay_*", "rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.02, 0.250]

[[timing.port]]
name = ["credit_ret", "res_*", "spill_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.450]

# reduction bus, registered once in the tile between abutting neighbours
[[timing.port]]
name = ["rbus_*"]
modes = ["func"]
input_ns = [0.02, 0.250]
output_ns = [0.0, 0.250]
load_ff = 5.0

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
