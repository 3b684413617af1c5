# Aljanah-JDEC: the block's sign-off settings that both speed grades share
# (one layout, one netlist). Each grade's configuration, signoff/jdec.toml
# (900 MHz) and signoff/jdec_1ghz.toml (1 GHz), includes this file beside
# its own limits, design description, modes and goals.

[files]
synth = "build/synth/jdec.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
# the die), each on a 16 um pad over the M9 strap of its net that runs under
# it. The integration notes give the same pitch and the pad.
# Written by scripts/bump_sources.py; edit that script, not these lines.
[power]
sources.VDD = [
  ["M9", 25.036, 23.0],
  ["M9", 25.036, 26.5],
  ["M9", 25.036, 30.0],
  ["M9", 25.036, 33.5],
  ["M9", 25.036, 37.0],
  ["M9", 25.036, 73.0],
  ["M9", 25.036, 76.5],
  ["M9", 25.036, 80.0],
  ["M9", 25.036, 83.5],
  ["M9", 25.036, 87.0],
  ["M9", 75.036, 23.0],
  ["M9", 75.036, 26.5],
  ["M9", 75.036, 30.0],
  ["M9", 75.036, 33.5],
  ["M9", 75.036, 37.0],
  ["M9", 75.036, 73.0],
  ["M9", 75.036, 76.5],
  ["M9", 75.036, 80.0],
  ["M9", 75.036, 83.5],
  ["M9", 75.036, 87.0],
  ["M9", 125.036, 23.0],
  ["M9", 125.036, 26.5],
  ["M9", 125.036, 30.0],
  ["M9", 125.036, 33.5],
  ["M9", 125.036, 37.0],
  ["M9", 125.036, 73.0],
  ["M9", 125.036, 76.5],
  ["M9", 125.036, 80.0],
  ["M9", 125.036, 83.5],
  ["M9", 125.036, 87.0],
  ["M9", 175.036, 23.0],
  ["M9", 175.036, 26.5],
  ["M9", 175.036, 30.0],
  ["M9", 175.036, 33.5],
  ["M9", 175.036, 37.0],
  ["M9", 175.036, 73.0],
  ["M9", 175.036, 76.5],
  ["M9", 175.036, 80.0],
  ["M9", 175.036, 83.5],
  ["M9", 175.036, 87.0],
  ["M9", 225.036, 23.0],
  ["M9", 225.036, 26.5],
  ["M9", 225.036, 30.0],
  ["M9", 225.036, 33.5],
  ["M9", 225.036, 37.0],
  ["M9", 225.036, 73.0],
  ["M9", 225.036, 76.5],
  ["M9", 225.036, 80.0],
  ["M9", 225.036, 83.5],
  ["M9", 225.036, 87.0],
  ["M9", 275.036, 23.0],
  ["M9", 275.036, 26.5],
  ["M9", 275.036, 30.0],
  ["M9", 275.036, 33.5],
  ["M9", 275.036, 37.0],
  ["M9", 275.036, 73.0],
  ["M9", 275.036, 76.5],
  ["M9", 275.036, 80.0],
  ["M9", 275.036, 83.5],
  ["M9", 275.036, 87.0],
  ["M9", 325.036, 23.0],
  ["M9", 325.036, 26.5],
  ["M9", 325.036, 30.0],
  ["M9", 325.036, 33.5],
  ["M9", 325.036, 37.0],
  ["M9", 325.036, 73.0],
  ["M9", 325.036, 76.5],
  ["M9", 325.036, 80.0],
  ["M9", 325.036, 83.5],
  ["M9", 325.036, 87.0],
  ["M9", 375.036, 23.0],
  ["M9", 375.036, 26.5],
  ["M9", 375.036, 30.0],
  ["M9", 375.036, 33.5],
  ["M9", 375.036, 37.0],
  ["M9", 375.036, 73.0],
  ["M9", 375.036, 76.5],
  ["M9", 375.036, 80.0],
  ["M9", 375.036, 83.5],
  ["M9", 375.036, 87.0]
]
sources.VSS = [
  ["M9", 50.036, 23.0],
  ["M9", 50.036, 26.5],
  ["M9", 50.036, 30.0],
  ["M9", 50.036, 33.5],
  ["M9", 50.036, 37.0],
  ["M9", 50.036, 73.0],
  ["M9", 50.036, 76.5],
  ["M9", 50.036, 80.0],
  ["M9", 50.036, 83.5],
  ["M9", 50.036, 87.0],
  ["M9", 100.036, 23.0],
  ["M9", 100.036, 26.5],
  ["M9", 100.036, 30.0],
  ["M9", 100.036, 33.5],
  ["M9", 100.036, 37.0],
  ["M9", 100.036, 73.0],
  ["M9", 100.036, 76.5],
  ["M9", 100.036, 80.0],
  ["M9", 100.036, 83.5],
  ["M9", 100.036, 87.0],
  ["M9", 150.036, 23.0],
  ["M9", 150.036, 26.5],
  ["M9", 150.036, 30.0],
  ["M9", 150.036, 33.5],
  ["M9", 150.036, 37.0],
  ["M9", 150.036, 73.0],
  ["M9", 150.036, 76.5],
  ["M9", 150.036, 80.0],
  ["M9", 150.036, 83.5],
  ["M9", 150.036, 87.0],
  ["M9", 200.036, 23.0],
  ["M9", 200.036, 26.5],
  ["M9", 200.036, 30.0],
  ["M9", 200.036, 33.5],
  ["M9", 200.036, 37.0],
  ["M9", 200.036, 73.0],
  ["M9", 200.036, 76.5],
  ["M9", 200.036, 80.0],
  ["M9", 200.036, 83.5],
  ["M9", 200.036, 87.0],
  ["M9", 250.036, 23.0],
  ["M9", 250.036, 26.5],
  ["M9", 250.036, 30.0],
  ["M9", 250.036, 33.5],
  ["M9", 250.036, 37.0],
  ["M9", 250.036, 73.0],
  ["M9", 250.036, 76.5],
  ["M9", 250.036, 80.0],
  ["M9", 250.036, 83.5],
  ["M9", 250.036, 87.0],
  ["M9", 300.036, 23.0],
  ["M9", 300.036, 26.5],
  ["M9", 300.036, 30.0],
  ["M9", 300.036, 33.5],
  ["M9", 300.036, 37.0],
  ["M9", 300.036, 73.0],
  ["M9", 300.036, 76.5],
  ["M9", 300.036, 80.0],
  ["M9", 300.036, 83.5],
  ["M9", 300.036, 87.0],
  ["M9", 350.036, 23.0],
  ["M9", 350.036, 26.5],
  ["M9", 350.036, 30.0],
  ["M9", 350.036, 33.5],
  ["M9", 350.036, 37.0],
  ["M9", 350.036, 73.0],
  ["M9", 350.036, 76.5],
  ["M9", 350.036, 80.0],
  ["M9", 350.036, 83.5],
  ["M9", 350.036, 87.0],
  ["M9", 400.036, 23.0],
  ["M9", 400.036, 26.5],
  ["M9", 400.036, 30.0],
  ["M9", 400.036, 33.5],
  ["M9", 400.036, 37.0],
  ["M9", 400.036, 73.0],
  ["M9", 400.036, 76.5],
  ["M9", 400.036, 80.0],
  ["M9", 400.036, 83.5],
  ["M9", 400.036, 87.0]
]

# AXI4 attributes that the block never varies
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_arid", "m_axi_awsize", "m_axi_arsize", "m_axi_awburst", "m_axi_arburst"]
reason = "every burst uses ID 0, 16-byte beats and INCR, as the interface description states"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "one ID in each direction with responses in order; bit 0 of a response only tells EXOKAY from OKAY and DECERR from SLVERR, which count alike, as the interface description states"


# Both grades' throughput targets (specification, Speed grades): the cycle
# counts of release 2.0, so that the faster grade changes no latency that a
# user sees in cycles.
[[goal]]
figure = "bench_output_block_cycles"
max = 15.745

[[goal]]
figure = "bench_dc_refinement_block_cycles"
max = 3.5

[[goal]]
figure = "bench_idct_columns"
min = 4
max = 4

# The requirements' decoder rates hold on short blocks too: the worst of the
# rates run's pairs at both memory latencies. Symbols: a coefficient and an
# EOB, a one-coefficient band, an EOB alone, and refinement blocks of new
# coefficients alone that end at Se (bands 10-10 and 46-46 with one, 1-7
# with seven). Correction bits: refinement blocks of 12, 8 and 5 bits in
# bands of 8, 4 and 1 beats, and of 2, 3 and 4 bits in band 1-7.
[[goal]]
figure = "bench_short_symbol_cycles"
max = 2.0

[[goal]]
figure = "bench_short_correction_bit_cycles"
max = 1.0

# Dense refinement blocks with one or two correction bits more than fetched
# beats, spread one or two a beat over bands of 3, 4, 7 and 8 beats, with
# random and with all-one bits: the worst of the dense_rates pairs at each
# memory latency, each latency at the end of a run of its own (formats and
# padding) so that no gate-level run outgrows sign-off's time limit.
[[goal]]
figure = "bench_short_correction_bit_cycles_dense_latency4"
max = 1.0

[[goal]]
figure = "bench_short_correction_bit_cycles_dense_latency20"
max = 1.0
