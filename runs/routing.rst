Routing: congestion in the macro channels
=========================================

Signals route on M2 to M7 (M1 holds the cells' pins, M8 and M9 the supply
mesh). We judge congestion at global routing and start detailed routing
only on a route without overflow; make stops the stage otherwise. Timing
at global routing uses the route's estimates; after detailed routing it
uses extracted parasitics.

route-1: channels of the mirrored pairs filled with cells
---------------------------------------------------------

With the platform's adjustment of 0.25 on every layer, the first global
route overflowed on 136 gcell edges, 110 of them on M6::

    Tightest area (166.4, 98.0) (168.7, 100.3) um: 107% of what detailed routing can fill
    M6   759096   271173   35.72%   1 / 0 / 110
    Total                   22.87%   3 / 2 / 136

The congestion report puts nearly all of them in the 10.8 um channels of
cache groups 0 and 1 (x from 161 to 172 um and from 207 to 218 um), in the
upper half of the macros, and its nets are the cache's own. Placement had
filled those channels with cells, so the wires to about 200 pins on each
facing macro edge competed with the cells' own wiring there.

A lower adjustment (0.15) left 15 edges. Fix: the floorplan now puts a soft
blockage over the channel of each mirrored pair (seven channels), so that
global placement leaves them empty while repair may still use them.

route-2 and route-3
-------------------

With the blockages, four M6 edges and then a single M4 edge overflowed by
one track each at the north-east corner of the AC value SRAM (around 88 um,
46 um), which the entropy decoder's logic surrounds. Detailed routing of
the route with those edges ended with no violation in 18 s, so the router
needs less capacity held back than the platform reserves. Fix: 0.10 on
every layer, with which no edge overflows.

========================== ========== ========== ========== ==========
figure                     route-1    route-1    route-2    route-3
                           0.25       0.15       0.15       0.10
========================== ========== ========== ========== ==========
channel blockages          no         no         yes        yes
overflow (edges)           136        15         4          0
setup, global route (SS)   n/a        +43.6 ps   +13.5 ps   +65.2 ps
detailed route violations  not run    0          0          0
wire length                n/a        813 mm     809 mm     812 mm
========================== ========== ========== ========== ==========

Detailed routing takes 15 to 40 s on 8 threads. The kit's LEF has no
antenna rules, so check_antennas finds nothing and no repair runs.

Setup at placement fell from +0.6 ps to -114.8 ps with the blockages (a
buffered fanout into the we_in pin of cache group 3's low macro), which
timing repair after the tree mends: +16.0 ps after the tree.

route-4 to route-6: hold after detailed routing
-----------------------------------------------

From route-4 on the RTL has four IDCT columns and the register port's clock
mux built from two kit cells (18,828 flops, core 419 x 102 um). The mux's
clk input moved up the tree as before (port flops 82 ps after the core's at
FF, then 15 ps). The routed hold at FF then fell to nothing::

    ff min_delay/hold group clk  u_axi_mgr.fill_data[31]$_DFFE_PP_/D  0.04 (MET)
    check_capture: FAIL, hold slack -0.9 ps at ff, at u_axi_mgr.fill_data[31]$_DFFE_PP_/D

Global routing repaired hold to 10 ps at FF, and then routed the whole
design again for its congestion table, which took 9 ps; detailed routing
and extraction took the rest. A margin of 20 ps in that repair
(hold-margin-20) took 15,616 hold buffers, against 963 at 10 ps, and left
one edge of overflow, so it was dropped. Fixes: the stage keeps the
incremental routes of its repair, whose table make now reads (route-5), and
hold is repaired once more on the extracted wires after detailed routing,
where the nets of every added or moved cell are routed again (route-6).

========================== ========== ========== ==========
figure                     route-4    route-5    route-6
========================== ========== ========== ==========
hold at FF, global route   +1.1 ps    +10.0 ps   +10.0 ps
hold at FF, routed         +0.0 ps    +2.2 ps    +12.2 ps
setup at SS, routed        +41.3 ps   +40.2 ps   +40.2 ps
hold buffers after routing 0          0          1,379
router violations          0          0          0
capture check at FF        -0.9 ps    +1.3 ps    +12.1 ps
========================== ========== ========== ==========

The flow's static IR drop at SS with default activity fell to 8.3% (VDD)
and 8.7% (VSS) on these runs, against a limit of 3%.
