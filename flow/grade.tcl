# The layout is closed at the faster speed grade, 1 GHz. The 900 MHz grade's
# constraints differ from it only in the core period and the crossings'
# bound, both longer, so the same layout holds them too.
set ::env(CORE_PERIOD_PS) 1000
