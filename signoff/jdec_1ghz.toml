# Aljanah-JDEC, 1 GHz speed grade: the release layout judged with the core
# clock at 1.0 ns and the port budgets in ns as at 900 MHz. The design
# description differs from design.json in the core clock alone, so that the
# bench runs at 1.0 ns. What both grades share stands in
# signoff/parts/jdec_block.toml.
include = ["signoff/jdec_1ghz.limits.toml", "signoff/parts/jdec_block.toml"]
design = "design_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/jdec_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/jdec_shift.sdc"]

# Release 3.0's targets at 1 GHz (specification, Speed grades): power on the
# workload run at 1 GHz at most 33.0 mW, release 2.0's 900 MHz figure scaled
# by the clock with a margin for the faster cells' leakage.
[[goal]]
figure = "power_mw"
max = 33.0
