# Aljanah-JDEC, 900 MHz speed grade: the release layout judged with the core
# clock at 1.111 ns. The 1 GHz grade, signoff/jdec_1ghz.toml, judges the same
# layout; what both share stands in signoff/parts/jdec_block.toml.
include = ["signoff/jdec.limits.toml", "signoff/parts/jdec_block.toml"]
design = "design.json"

# CORE_PERIOD_PS sets the core clock's period in the function mode's
# constraints, and with it the crossings' bound (specification, Speed grades).
[[mode]]
name = "func"
sdc = ["constraints/jdec_func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/jdec_shift.sdc"]

# Release 3.0's targets at 900 MHz (specification, Speed grades): power at
# most release 2.0's 28.1 mW plus about 7%, so that the faster grade's layout
# does not give back release 2.0's saving.
[[goal]]
figure = "power_mw"
max = 30.0
