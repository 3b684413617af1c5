Clock tree: SRAM clocks and the register port's clock mux
=========================================================

The tree stage builds clk and reg_clk with BUFx12f buffers, clock wires
estimated on M5 and skew bounded to 30 ps, then reads the constraints again
with the tree in place and repairs setup at SS and hold at SS and FF. From
this stage on both sign-off modes are loaded, function and scan shift, each
at both corners. All figures below are placement estimates.

cts-1: SRAM clock pins on the nearest leaf net
----------------------------------------------

The fifteen SRAM clock pins were taken off before the tree, so that the
builder would not give them a tree of their own, and then tied to the
nearest leaf net of the register tree under the same clock gate. Four cache
macros landed on one leaf, up to 75 um from its buffer, and each SRAM clock
pin loads 25 fF (about 40 flops)::

    network latency u_ccache.g_group[3].u_group.u_low.u_macro/clk  534.51
    hold skew -204.95 (u_ccache.u_fill.entry[428] to that macro)
    u_ccache.g_group[3].u_group.u_high.u_macro/wd_in[49]  -43.41 (VIOLATED)

Hold repair then took 5,971 buffers (hold TNS before repair -29,934 ps).

Fix: each SRAM gets a copy of the nearest leaf buffer, fed from that
buffer's own input net and placed at the macro's clock pin, so that it is
clocked as the flops of that leaf are.

========================== =========== ===========
figure                     cts-1       route-1
========================== =========== ===========
latest SRAM clock (SS)     534 ps      424 ps
hold TNS before repair     -29,934 ps  -6,949 ps
hold buffers               5,971       3,694
setup after repair (SS)    +18.9 ps    +39.2 ps
hold after repair          +9.9 ps     +10.0 ps
========================== =========== ===========

The latest SRAM clock of route-1 was read again on route-3, whose placement
differs; the flops there arrive from 323 to 377 ps at SS.

route-2: shift hold into the register port's first flops
--------------------------------------------------------

With the shift mode timed beside function, hold repair left three ends at
FF that it could not mend, and the routed layout kept them::

    shift_ff  u_regport.request_data[28]$_DFF_P_/SI  -15.31 (VIOLATED)
    startpoint scan_in[4], through scan_in_buffer_5

Each of these chains starts at a register port flop. In shift, clk reaches
those flops through the register port's clock mux and the reg_clk tree
behind it, and the builder had hung the mux on a leaf of clk, so the port
flops were clocked 90 ps (FF) after the core's. Hold on the scan input then
needed about 200 ps of delay at SS, while the function constraints bound
the same path (scan_in into a port flop's SI) to 1,111 ps from an input
delay of 444 ps after the mean clock arrival, which left 266 ps. Setup
repair gave back what hold repair took.

Fix: after the tree, the mux's clk inputs move up the clk tree to the net
whose arrival is earlier by that 90 ps, found by timing at FF. The port
flops are now 35 ps after the core's (the tree's levels are about 30 ps
apart).

========================== =========== ===========
figure                     route-2     route-3
========================== =========== ===========
port flops after core (FF) 90 ps       35 ps
hold, every scene (tree)   -14.0 ps    +10.0 ps
hold buffers (tree)        3,902       3,513
========================== =========== ===========

scan_en keeps the buffer tree that placement gave it; timing repair does
not touch it, since function holds it at 0.
