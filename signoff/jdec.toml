include = "signoff/jdec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jdec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jdec_shift.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# scan flops and chains come in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level"]
reason = "request level, held until the acknowledge returns, into the core's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge_level", "u_csr.irq_level"]
reason = "acknowledge and interrupt levels into the register port's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data"]
reason = "held from before request_level rises until the acknowledge; the core loads them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_data"]
reason = "held from before acknowledge_level rises until the request falls; the register port loads it after its synchronized acknowledge"

# Static IR feed: the chip's bumps over the block, each rail on a 50 um grid
# (rows at y = 30 and 80 um; VDD at x = 25 + 50i, VSS at x = 50 + 50i, inside
# the die), each bump joined to the nearest M9 strap of its net. The
# integration notes give the same pitch.
[power]
sources.VDD = [
  ["M9", 14.996, 30.0],
  ["M9", 14.996, 80.0],
  ["M9", 79.796, 30.0],
  ["M9", 79.796, 80.0],
  ["M9", 122.996, 30.0],
  ["M9", 122.996, 80.0],
  ["M9", 166.196, 30.0],
  ["M9", 166.196, 80.0],
  ["M9", 230.996, 30.0],
  ["M9", 230.996, 80.0],
  ["M9", 274.196, 30.0],
  ["M9", 274.196, 80.0],
  ["M9", 317.396, 30.0],
  ["M9", 317.396, 80.0],
  ["M9", 382.196, 30.0],
  ["M9", 382.196, 80.0]
]
sources.VSS = [
  ["M9", 47.396, 30.0],
  ["M9", 47.396, 80.0],
  ["M9", 90.596, 30.0],
  ["M9", 90.596, 80.0],
  ["M9", 155.396, 30.0],
  ["M9", 155.396, 80.0],
  ["M9", 198.596, 30.0],
  ["M9", 198.596, 80.0],
  ["M9", 241.796, 30.0],
  ["M9", 241.796, 80.0],
  ["M9", 306.596, 30.0],
  ["M9", 306.596, 80.0],
  ["M9", 349.796, 30.0],
  ["M9", 349.796, 80.0],
  ["M9", 392.996, 30.0],
  ["M9", 392.996, 80.0]
]

# AXI4 attributes that the block never varies
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst"]
reason = "every burst uses ID 0, 16-byte beats and INCR, as the interface description states"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_bresp", "m_axi_rresp"]
reason = "one ID in each direction with responses in order, and response codes not checked, as the interface description states"
