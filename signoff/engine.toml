include = "signoff/engine.limits.toml"
design = "designs/engine.json"
# The slow-corner constraint audit times each of the engine's 2,098 ports on its own, before
# and after the exceptions; on the layout of run 16 it ran past the 60-minute time-out twice
# (about 92% done at 61 minutes, nothing else running), so every time-out is tripled.
patience = 3

[vars]
tile_views = "build/flow/tile"

[files]
synth = "build/synth/engine/synth.v"
def = "build/flow/engine/final.def"
gds = "build/flow/engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine.shift.sdc"]

[timing]
depth_derates = "the tile views are written with the tile's own 5% derates, so the tile instances carry none at this level"

# scan pins are static in functional mode and take 40% of the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "rajgir_tile"
lef = "build/flow/tile/rajgir_tile.lef"
gds = "build/flow/tile/final.gds"
lib = { slow = "$tile_views/rajgir_tile_ss.lib", typical = "$tile_views/rajgir_tile_tt.lib", fast = "$tile_views/rajgir_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# request, acknowledge and core reset status between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_req$*", "u_core_regs.cmd_ack$*", "u_core_reset.rst_n$*", "u_apb_regs.cfg_ack$*", "u_apb_regs.cmd_req$*"]
reason = "each is one bit of a four-phase handshake or the core reset status, into a two-flop synchronizer without reset, which flushes while its own domain is held in reset"

# configuration copy, held while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_ack_enable$*", "u_apb_regs.cfg_ack_allow_restart$*"]
reason = "the core loads the copy only after the synchronized acknowledge rises, and the APB side holds it until the request falls"

# command bits, held while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_snapshot$*", "u_apb_regs.cmd_pop$*"]
reason = "the core acts on the command bits only after the synchronized request rises, and they stay unchanged until the acknowledge is seen"

# snapshot read over APB
[[crossing]]
scheme = "other"
from = ["u_core_regs.snap_*"]
reason = "the snapshot registers have no reset and load only at the core's acknowledge of a SNAPSHOT command, while the APB bus is held by that command's transfer, so no APB read is in progress when they change. A core reset leaves them unchanged, and the APB read multiplexer returns 0 in their place unless a snapshot taken since the last reset of either domain is held"

# core and APB resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "prst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

# every read is an INCR burst of one or two 32-byte beats
[[allow]]
what = "constant_output"
names = ["m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_arlen[1]", "m_axi_arlen[2]",
  "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]"]
reason = "ARBURST is always INCR, ARSIZE always 32 bytes and ARLEN at most 1, since a fetch is one 16-entry piece"

# word-aligned APB addresses, two-bit registers, and errors told apart by RRESP[1] alone
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]", "m_axi_rresp[0]"]
reason = "APB registers are word aligned and CTRL and CMD hold two bits; SLVERR and DECERR both set RRESP[1], and EXOKAY counts as OKAY"

# the scan data ports are false paths in the functional mode, where scan_en is held at 0
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan data is static in the functional mode: scan_en is held at 0, so the tiles' chains never shift it in"

# the collector's lane registers are a packed array of [half][lane][bit], which the
# netlist names per dimension; the register-by-register comparison with the RTL then
# pairs none of them, while the equivalence of the synthesized netlist with the RTL
# (make equiv) and of the final netlist with the synthesized one (check equiv) hold
[[retimed]]
registers = ["u_collector.*"]
reason = "packed lane array named per dimension in the netlist; proved equal by the equivalence tools instead"
