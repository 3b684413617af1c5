First placements of the whole design
====================================

These runs took the full RTL (IDCT_COLUMNS = 8, 98,904 cells after
synthesis, 20,207 registers) through floorplan, power grid, scan swap,
global placement with chain stitching, and detailed placement, on a core of
436.32 x 105.84 um (4:1), 51.3% utilized at the floorplan and 52.9% after
placement. Clocks are ideal at this stage.

placement-1: entropy decoder region too short
---------------------------------------------

The floorplan gave the entropy decoder the plan's 35 um west of the cache.
The Huffman code registers (about 5,000 flops) and their compare logic did
not fit there and were pushed 250 um east, far from the AC value memory on
the south edge, so the symbol loop crossed most of the block::

    wns max -58 ps, tns -1202 ps
    endpoint u_entropy ... value memory address

Fix: synthesis keeps the unit borders, so every cell carries its unit's
name, and the floorplan sizes the regions west and east of the cache from
the units' own cell areas, found by query.

placement-2: adder chains slower than synthesis thought
-------------------------------------------------------

With the regions sized, the remaining misses were ripple carry chains in the
dequantizer's multiply and the IDCT's sums, whose delay synthesis estimated
about 1% short of the placed figure (worst -6 ps, total -56 ps).

Fix: synthesis now aims 5% past the layout's late derate. That costs 0.4%
of area.

placement-3
-----------

Worst setup slack +0.6 ps, no negative slack, worst hold +22 ps (ideal
clocks). SLVT cells are 5.9% of the placed cells. The twelve scan chains hold
1,683 to 1,684 flops each.

Not run yet: clock tree synthesis, routing, extraction, the fast corner and
IR drop. The channels between the mirrored cache macro pairs filled with
cells during placement; global routing will show whether they congest.
