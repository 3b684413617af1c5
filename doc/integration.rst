Aljanah-JDEC integration notes
==============================

``jdec`` is the progressive JPEG decoder block of the TV application
processor, hardened flat on ASAP7 at 900 MHz for the channel between the
video decoder (north) and the GPU (south). It reads and writes its
coefficient store in DRAM through an AXI4 manager, takes each scan's
entropy-coded segment on an AXI4-Stream input, is programmed through a
four-phase register port on its own clock, and streams MCU tiles out of its
east edge. The ports and registers are in the interface description, and the
behaviour behind them in the specification.

This page describes release 3.3 (route-21, judged in signoff-21), whose
changes from release 3.2, 3.1 and 3.0 are listed at the end. Its pins, outline,
grid and port budgets are release 3.0's (grade-6), and the power, IR, model
and port figures below come from release 3.0's signoff-10, ``make signoff``
with both grades' sign-off and the project's own checks from a clean
checkout, where they name it; they were not measured again on route-21.
Sign-off's own figures for release 3.3 (power 30.3 and 29.3 mW, IR drop
1.14% and 1.13%) are in the README; release 3.3 is signed off at both
grades. Figures
that name signoff-9 or route-11 were read on release 2.0's layout (release
2.0, commit 6b20e82) and were not measured again: the pins, the outline and
the grid are the same, but the clock arrivals, the scan chain lengths and
the cell counts may differ by a few ps and flops. Pins, pin order, the outline and the power grid come from
the same floorplan and grid scripts as in release 1.0 and 1.1, so the pin and
strap figures below, read on route-8 (signoff-5), hold for route-11 too. The
run records (*Power recovery by clock gating*, *Release 2.0*) give the report
lines. Figures marked *estimate* rest on the SRAMs' typical-only timing
views or on assumed SRAM power (see `What the views leave out`_).

Outline and pins
----------------

The block is 423.36 x 105.84 um, the outline frozen with the RTL. Its core
of 419.04 x 101.52 um starts 2.16 um inside each die edge. Every signal pin
sits on the west or east edge, and there are none on the north or south
edges.

=================================== ====== ====== ====== ===================
interface                           edge   M4     M6     y (um)
=================================== ====== ====== ====== ===================
AXI4 manager (``m_axi_*``)          west   242    169    0.78 to 105.04
bitstream input (``bs_*``)          west   43     32     41.29 to 64.33
register port (``reg_*``)           west   46     34     2.22 to 38.29
``clk``, ``rst_n``, ``scan_en``,    west          4      31.63 to 56.72
``scan_mode``
``scan_in``                         west   12            4.43 to 101.44
pixel output (``pix_*``)            east   119    77     28.62 to 79.21
``scan_out``                        east   12            4.43 to 101.44
total                                      474    316    790 pins
=================================== ====== ====== ====== ===================

The counts and positions are read from route-8's routed DEF (signoff-5).
``reg_clk`` and ``reg_rst_n`` are counted with the register port, and
``m_axi_aresetn`` with the AXI4 manager. The floorplan puts every pin on M4
or M6, on the layer's track grid. M4 pins (84 x 24 nm) sit on the 48 nm M4
grid and M6 pins (69 x 32 nm) on the 64 nm M6 grid, and the pin placer keeps
one track free between two pins (96 nm and 128 nm apart). The scan pins are
fixed first, at the middle of twelve 8.82 um strips from the south, so
``scan_in[i]`` and ``scan_out[i]`` share one height. Two of them have a
placed M4 pin on the next track, 48 nm away: ``scan_in[3]`` (between
``reg_rdata[4]`` and ``m_axi_araddr[2]``) and ``scan_in[9]`` (above
``m_axi_rdata[60]``). The pin order view gives every pin's exact position.

The block is placed in R0 or MX, so that the AXI4, bitstream and register
pins face west toward their sources and the pixel pins face east. Every
position on this page is in the block's own R0 frame. Signals route inside
the block on M1 to M7, and M8 and M9 carry its power grid. The block was
extracted, timed and checked with nothing above it, so the chip routes no
signal across the outline. A chip wire over it, on M8 or M9 between the
straps included, would fall outside the block's extraction, timing and IR
analysis.

Power
-----

VDD and VSS enter on the M9 straps, which are the block's supply pins. The
grid below them is the one of the specification's section *Power grid*:

====== ============ ====================== ===================================
layer  width (um)   pitch, each net (um)   role
====== ============ ====================== ===================================
M1, M2 0.018        every row              rails along the standard-cell rows
M5     0.12         5.4                    straps, which also take the SRAMs'
                                           M4 supply pins
M6     0.288        5.4                    straps
M7     0.544        21.6                   straps carrying M6 up to the mesh
M8     1.6          10.8                   east-west mesh
M9     1.6          10.0                   north-south supply pins, VSS at
                                           x = 10.036 + 10i um, VDD 5 um east
                                           of each
====== ============ ====================== ===================================

In route-8's DEF there are 41 VDD and 42 VSS straps on M9, each running from
y = 2.151 to 103.689 um, with 3.4 um between neighbouring straps.

The chip's bumps over the block are expected on a 50 um grid for each rail,
in two rows, so that a strap of each rail runs under each of its bumps:

====== ============================ ========== ====================== =====
rail   bump x (um)                  rows y     strap under the pad    bumps
                                    (um)       x (um)
====== ============================ ========== ====================== =====
VDD    25 + 50i, i = 0 to 7         30, 80     25.036 + 50i           16
VSS    50 + 50i, i = 0 to 7         30, 80     50.036 + 50i           16
====== ============================ ========== ====================== =====

Each bump must land on a pad at least 16 um square, centred over the M9 strap
of its net beneath it, and joined to that strap over the pad's whole height.
Sign-off models this as five feed points 3.5 um apart along the strap, 80
points a rail. A 16 um pad also covers the two straps of the other rail,
5 um to either side of its centre, so its vias must land on the centre strap
alone.

============================================= ============== ============== ===================================
feed                                          VDD drop       VSS drop       run
============================================= ============== ============== ===================================
16 um pad over each bump's strap              0.98%          0.93%          signoff-9 (ir) on route-11, estimate
one point a bump on the nearest strap         1.53%          1.00%          ir-single-11 on route-11, estimate
16 um pad, release 1.1                        1.34%          1.35%          release-1 (ir) on route-8
one point a bump, release 1.1                 2.97%          2.08%          ir-single-8 on route-8
============================================= ============== ============== ===================================

The limit is 3% static drop per rail. Release 2.0 draws half of release
1.1's current, so its drop is lower on both feeds. A chip that can give a
bump only a single point of contact now leaves about 1.5 points of margin on
VDD. Bumps that are sparser than the table, off its straps or on smaller pads
must feed the straps through the chip's own grid, and that drop is the
chip's to budget. The chip's grid above the bumps is outside the block's 3%
in every case. The block draws 28.1 mW at TT on the decoding workload, 19.4
mW of it in the SRAMs, of which 15.0 mW is the specification's fixed SRAM
figure (signoff-9, power, estimate; release 1.1: 58.1 mW).

Clocks and resets
-----------------

=========== ====================== ===================================================
clock       frequency              use
=========== ====================== ===================================================
``clk``     900 MHz (1.111 ns) or  every unit but the register port's ``reg_clk`` side
            1 GHz (1.0 ns)         in function, by speed grade
``clk``     100 MHz (10 ns)        scan shift and capture, with ``scan_mode`` = 1
``reg_clk`` 100 MHz (10 ns)        register port, asynchronous to ``clk``
=========== ====================== ===================================================

The constraints allow 30 ps of clock uncertainty for setup and 8 ps for hold
on both clocks, with 5% on-chip variation. Jitter of the chip's clocks beyond
that is not covered. In signoff-9 the mean clock arrival at the block's
registers, measured from the clock port, was (release 1.1: 325.3, 244.1 and
198.6 ps on ``clk``):

=========== ========== ========== ==========
clock       SS (ps)    TT (ps)    FF (ps)
=========== ========== ========== ==========
``clk``     358.5      269.0      218.9
``reg_clk`` 113.8      84.4       67.8
=========== ========== ========== ==========

The three resets are active low and synchronous to their own clocks, and the
block takes them without synchronizers. The chip's reset controller must
therefore both assert and release ``rst_n`` and ``m_axi_aresetn`` on ``clk``
edges and ``reg_rst_n`` on ``reg_clk`` edges, within the port budgets below.
Both clocks must run during a reset. The clock gates are forced open while
``rst_n`` is low so that the gated flops see it, and that takes ``clk``
edges.

At power-up the sequence is:

1. Start ``clk`` and ``reg_clk`` with all three resets low.
2. Hold ``rst_n`` and ``m_axi_aresetn`` low for at least four ``reg_clk``
   periods (40 ns, 36 ``clk`` cycles at 900 MHz), and ``reg_rst_n`` with
   them.
3. Release ``rst_n`` and ``m_axi_aresetn`` together on a ``clk`` edge, and
   ``reg_rst_n`` on a ``reg_clk`` edge.
4. Software writes the tables held in memories (the AC values and the
   quantization tables) before they are used, since their contents are
   undefined after power-up.

The reset check runs this sequence and then a case's program (a clear,
every scan and an output pass) in four states. In signoff-12 it found no
control output unknown from the release to the end of the program, on the
RTL or on the routed netlist. After power-up
each reset has its own use, as the specification's section *Abort and
resets* sets out:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - reset
     - alone
     - effect
   * - ``rst_n``
     - allowed
     - Returns every core register to its reset value (every register reads
       zero but ID and CAPS); the memory-held tables keep their contents.
       ``bs_tready`` and ``pix_tvalid`` are low from the first ``clk`` edge
       that samples ``rst_n`` low. A register access waits until the reset
       ends. With ``m_axi_aresetn`` high, the AXI4 manager issues no new
       address, completes an open write burst with zero strobes and accepts
       and discards outstanding R and B responses. The bitstream source must
       be restarted before the next scan.
   * - ``m_axi_aresetn``
     - never
     - Asserted and released only together with ``rst_n``, for at least one
       ``clk`` edge. It resets the AXI4 manager's transaction tracking, and
       every channel valid drops, whatever burst is open, so the
       interconnect's side of the port must be reset with it.
   * - ``reg_rst_n``
     - allowed
     - Held low for at least one ``reg_clk`` edge. Resets the register port's
       ``reg_clk`` side only. ``reg_ack`` and ``reg_irq`` are low from the
       second ``reg_clk`` edge of the reset, and ``reg_irq`` follows
       IRQ_STATUS again from the third ``reg_clk`` edge after the release. The core decodes on. A
       request in flight is abandoned, and its write has taken effect unless
       the request was up for fewer than about five core cycles. This relies
       on three ``clk`` periods being shorter than two ``reg_clk`` periods,
       so ``clk`` must run above 150 MHz whenever ``reg_rst_n`` is used with
       ``reg_clk`` at 100 MHz.

Scan
----

Every flop is a scan flop, in 12 chains, four of 1,569 flops and eight of
1,570 (18,836 in all, from signoff-11's floorplan and scan checks; the scan
check shifted every chain on the routed netlist). Chain i runs from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge.

========== ============== ============ ================================
mode       ``scan_mode``  ``scan_en``  clock
========== ============== ============ ================================
function   0              0            ``clk`` 900 MHz, ``reg_clk``
shift      1              1            ``clk`` 100 MHz
capture    1              0            ``clk`` 100 MHz
========== ============== ============ ================================

With ``scan_mode`` = 1 the register port's flops run on ``clk``, so every
chain has one clock and ``reg_clk`` is not used. ``scan_en`` also holds the
clock gates open; in a capture cycle each gate follows its functional
enable, which pattern generation must model. The three resets are held high
in shift and capture. Each flop inverts, so a bit shifted in at
``scan_in[i]`` comes out at ``scan_out[i]`` after as many shift edges as the
chain has flops, inverted after 1,569 and not after 1,570 (the scan check's
chain table, signoff-9: chains 0, 2, 4, 7 and 9 have 1,569 flops). Capture
is timed at 10 ns by the project's own capture check (hold +33.1 ps at SS and
+12.2 ps at FF, signoff-9), not by the hand-off constraints.

Port timing
-----------

A port budget is the chip's share of the clock cycle, counted from the clock
edge at the block's registers (the mean arrival above). An input must be
stable at its pin no later than the budget after that edge, and an output
leaves the chip the budget from its pin to the capturing register. Every
minimum delay is zero, so the block's hold checks assume that the chip's
inputs change no earlier than that edge and that the chip needs no hold time
of its own beyond it.

==================================== =========== ============= ====================
ports                                clock       budget, in    budget, in
                                                 and out       shift
==================================== =========== ============= ====================
AXI4 manager, ``m_axi_aresetn``      ``clk``     600 ps        4 ns
bitstream input                      ``clk``     500 ps        4 ns
pixel output                         ``clk``     450 ps        4 ns
register port, ``reg_rst_n``         ``reg_clk`` 5 ns          4 ns, on ``clk``
``rst_n``, ``scan_en``,              ``clk``     444 ps (40%)  4 ns
``scan_mode``, ``scan_in``,
``scan_out``
==================================== =========== ============= ====================

Every input is driven as by a ``BUFx4_ASAP7_75t_L`` and every output loaded
with 10 fF, in both modes. In shift every port has 40% of the 10 ns clock and
the resets are held inactive. signoff-9 met every budget in both modes, with
12.6 ps of skew among the port registers at SS (release 1.1: 20.3 ps).

AXI4 manager
------------

================================ ==============================================
property                         value
================================ ==============================================
data, address                    128 bits, 40 bits
IDs                              ``awid`` and ``arid`` always 0, one ID each
                                 way; ``bid`` and ``rid`` are not read
bursts                           INCR, ``awsize``/``arsize`` = 4 (16-byte
                                 beats), one to eight beats inside one
                                 128-byte block, never across 4 KB
responses                        expected in order; bit 1 of ``rresp`` and
                                 ``bresp`` checked (release 1.1), bit 0 not
                                 read
write strobes                    exactly the coefficients of the scan's band;
                                 all set for the clear; none on an unchanged
                                 beat inside an AC refinement burst
ordering                         no address read that the same operation
                                 wrote; every B response waited for before
                                 DONE
================================ ==============================================

From release 1.1, an SLVERR or DECERR on any R beat or B response sets
STATUS.BUS_ERROR and, at the end of the operation, IRQ_STATUS.ERROR. The
operation otherwise runs to its end with the data as received, so software
must treat an image decoded with BUS_ERROR set as damaged. Responses to
requests issued before a core reset are dropped without setting it. The chip
must reset its AXI4 subordinate with ``m_axi_aresetn``, since the block
expects no response to an earlier request after that reset. The port has no
lock, cache, protection, QoS, region or user signals, and the
interconnect supplies its own values for them.

Changes from release 3.2
------------------------

Release 3.3 mends the cycles that dense AC refinement blocks lost in the
coefficient cache, and is laid out again from the same floorplan script:

* Dense refinement blocks, with more correction bits than fetched beats,
  take one cycle a correction bit wherever their bits lie; release 3.2 took
  up to 1.29 on blocks whose bits were spread over 3 to 8 beats. The cache's
  bank groups now follow the beats of consecutive blocks without a jump,
  and only changed beats are written back and read by the drain.
* AC refinement scans write only the beats from the first that a block
  changes to the last, with zero strobes on an unchanged beat between them,
  and no burst for a block that they leave unchanged. The chip sees fewer
  and shorter write bursts, and W beats with no strobe set; the values left
  in DRAM are the same. No other cycle count of the rates test changed.
* Ports, pins, pin order, registers, reset values and port budgets are
  release 3.2's. The design has about 40 more flops (20,525 in scan
  chains), and the macros of the entropy decoder, the cache and the
  dequantizer moved 0.4 to 0.7 um east (memory map).

Changes from release 3.1
------------------------

Release 3.2 mends two losses of decoder cycles at block changes in AC
refinement scans, and is laid out again from the same floorplan script:

* Refinement blocks of two to four correction bits in a one-beat band take
  one cycle a correction bit; release 3.1 took 1.75 to 1.13. Each working
  register queues its next two blocks and reads their beats at once, and a
  beat that it still needs waits in a six-beat load queue.
* A refinement block that ends by placing a coefficient at Se costs no
  extra cycle, so blocks of new coefficients alone take two cycles a symbol;
  release 3.1 took 4.0 with one coefficient a block and 2.14 with seven.
* DC refinement scans take 1.5 cycles a block instead of 3.0. Dense
  refinement blocks whose correction bits are spread over 3 to 8 fetched
  beats still took up to about 1.3 cycles a correction bit, some of them
  more than in release 3.1 (see `Changes from release 3.2`_); the other
  rates of the rates test were unchanged.
* Ports, pins, pin order, registers, reset values and port budgets are
  release 3.1's. The design has about 800 more flops (20,482 in all), and
  the macros of the entropy decoder, the cache and the dequantizer moved
  about 2 um west (memory map).

Changes from release 3.0
------------------------

Release 3.1 mends five defects of release 3.0 that showed at the ports, and
is laid out again from the same floorplan script:

* ``pix_tlast`` and ``pix_tuser`` are low from a core reset until the first
  pixel beat, as the interface description states; release 3.0 could show
  the previous frame's last flags, or unknowns after power-up, with
  ``pix_tvalid`` low.
* An output pass over a frame with no MCU column or row, and a scan with no
  block, end with DONE (the scan once its packet has been taken through
  ``bs_tlast``); release 3.0 stayed BUSY until ABORT.
* An output pass after an aborted one emits the frame's pixels; release 3.0
  could emit rows of the aborted pass first, or hang.
* AC refinement scans of bands with 2 or 6 fetched beats write the right
  coefficients; release 3.0 could write wrong ones back to DRAM.
* The short blocks of release 3.1's rates test keep the entropy decoder's
  rates (2.0 cycles a symbol, 1.0 a correction bit), and DC refinement scans
  take 3.0 cycles a block instead of 3.5. Shorter refinement blocks still
  lost cycles (see `Changes from release 3.1`_). No other cycle count
  changed.
* Ports, pins, pin order, registers, reset values and port budgets are
  release 3.0's. The decoder has about 800 more flops, so the cache and the
  AC value SRAM moved 3.4 to 7.5 um east (memory map).

Changes from release 2.0
------------------------

Release 3.0 is release 2.0's RTL laid out again so that one layout is sold
at two speed grades, 900 MHz and 1 GHz (specification, section Speed
grades):

* Ports, pins, pin order, pin sides and the outline are release 2.0's. The
  floorplan now places every pin from release 2.0's pin map, since the pin
  placer ordered pins by the netlist, and ``make check-pins`` holds each
  layout to it.
* No register, field, reset value or port budget changed, and no cycle
  count. The RTL is release 2.0's, and the same locked testbench passes at
  1.111 ns and at 1.0 ns.
* The netlist is synthesized and repaired at 1.0 ns, so it has about 1,150
  more cells and three times as many SLVT cells (10.5% of the cells), and the
  floorplan's unit regions moved the macros of the entropy decoder, the
  cache and the dequantizer 0.8 to 1.5 um west (memory map).
* The hand-off has a function-mode SDC for each grade
  (``jdec_func.sdc`` at 1.111 ns, ``jdec_func_1ghz.sdc`` at 1.0 ns). The
  timing models hold the same arcs at both grades and were compared with the
  routed block at 1.0 ns. The chip's timing run must read the SDC of the
  grade that it signs off.
* At 1 GHz the block draws about 5% more power than at 900 MHz on the same
  workload, and the chip's grid sees that much more current.

Changes from release 1.1
------------------------

Release 2.0 adds clock gates for power (specification, section Power) and
changes nothing that the chip sees at the block's edges:

* Ports, pin order, pin sides and the outline are unchanged. The pins are
  placed by the same floorplan script, so their places are release 1.1's.
* No register, field or reset value changed, and no port timing budget.
  The function is release 1.1's, and the same locked testbench passes.
* 25 clock gates were added behind and beside the five unit gates: one for
  each SRAM or SRAM pair, and one for each large register bank. Every gate's
  test enable is ``scan_en``, so scan shift is unchanged; in a capture cycle
  each gate follows its functional enable, which pattern generation must
  model.
* The macros of the entropy decoder, the cache and the dequantizer moved
  0.6 to 1.0 um west, since the floorplan sizes each unit's region from its
  cell area (memory map).
* The block draws about half of release 1.1's power on the workload, so the
  chip's power budget and its grid above the bumps see less current.

Changes from release 1.0
------------------------

Release 1.1 is a functional ECO on release 1.0's routed layout, and the chip
sees the same block at its edges:

* Ports, pins, pin order and outline are unchanged, and the abstract is the
  same but for the new cells' obstructions on M1 and M2.
* ``m_axi_rresp[1]`` and ``m_axi_bresp[1]`` are now read. Each has an input
  buffer next to its pin and goes to a flop of the AXI4 manager, so the
  timing models now carry setup and hold arcs for them, and 30 data ports
  have none (32 in release 1.0).
* STATUS bit 7 is BUS_ERROR, and IRQ_STATUS.ERROR is also set at the end of
  an operation with BUS_ERROR (interface description, Registers).
* Four scan flops joined the chain from ``scan_in[7]``, which now has 1,573
  flops; the other eleven keep 1,569.
* Every cell of release 1.0 stays where it was, but for the 18 gates of the
  old status read cone that the ECO removed; 74 cells were added (the
  bus-error logic, two input buffers and three hold buffers).

Hand-off views
--------------

``make handoff`` builds every view from the routed database into
``build/handoff/``. None of them is committed, and each is rebuilt from the
committed sources.

====================================== ==================================================
view                                   content
====================================== ==================================================
``jdec.gds``                           the flow's final layout with its fillers, merged
                                       with the standard cells' layouts. The kit has no
                                       SRAM layouts, so each of the 15 SRAMs is an
                                       empty cell.
``jdec.v``                             the routed netlist with its scan chains
``jdec_SS_TT_FF.spef``                 the flow's own extraction, one file that serves
                                       SS, TT and FF
``jdec.lef``                           the abstract: outline, the 790 signal pins on M4
                                       and M6 on the west and east edges, the VDD and
                                       VSS pins on M9, and obstructions
``jdec.pins``                          one line for each signal pin with its edge,
                                       layer, centre x and y in um and interface, the
                                       west edge first and then the east, each from
                                       south to north
``jdec_SS.lib``, ``jdec_TT.lib``,      timing models of the function mode, one corner
``jdec_FF.lib``                        each, on the delivered parasitics and without
                                       the input drivers. The ``reg_`` ports are timed
                                       on ``reg_clk`` and every other port on ``clk``.
``jdec_func.sdc``,                     both modes' constraints as the routed block
``jdec_func_1ghz.sdc``,                resolves them, function at 900 MHz and at 1 GHz,
``jdec_shift.sdc``                     grouped by interface with each budget in a
                                       comment. Port delays are referenced to the clock
                                       pin of an internal register at the mean clock
                                       arrival at SS.
``model_compare.rst``                  the timing models compared with the routed
                                       netlist's own timing at 1.0 ns, with and without
                                       OCV
====================================== ==================================================

The hand-off check of ``make handoff`` on route-11 (signoff-9) held the
netlist, the abstract, the pin order, the three timing models and the
parasitics to the netlist's 790 ports, and found the 15 SRAMs in ``jdec.gds``
as empty cells.

Sign-off extracts the routed layout once, with the kit's one set of RC rules,
and times every corner on that extraction, so one file is handed off for all
three. It is the flow's own extraction, with 149.7 pF of total net
capacitance (``make handoff`` in signoff-9). Sign-off's own re-extraction of
the same layout gave 137.4 pF of wire capacitance (signoff-9), so the
delivered parasitics are the
more pessimistic of the two.

The abstract's obstructions keep the chip's router out of the block but let it
reach every pin from the edge:

================ ================================================================
layer            in the abstract
================ ================================================================
M1 to M3, M5, M7 blocked over the whole outline
M4               signal pins, blocked over the outline except a strip 0.084 um
                 deep (the pins' depth) along the west and east edges
M6               signal pins, blocked over the outline except a strip 0.069 um
                 deep (the pins' depth) along the west and east edges
M8               blocked on its 18 power straps only
M9               the VDD and VSS straps as pins, with no obstruction
================ ================================================================

The abstract leaves M8 between its straps and M9 between the supply pins
open. The chip must still route no signal over the block on those layers, as
`Outline and pins`_ explains.

The timing models leave the block's OCV out of their clock-to-output arcs,
which carry nominal delays. The chip must therefore derate the block's delay
arcs as it derates its own cells (5%). The models' setup and hold checks, on the
other hand, already equal the routed netlist's with the 5% derates, so the
chip must not derate the block's timing checks as well (`Timing models
against the routed block`_).

In the models 30 data ports have no setup or clock-to-output arc:

* the AXI4 outputs that never change (``m_axi_arid``, ``m_axi_awid``,
  ``m_axi_arsize``, ``m_axi_awsize``, ``m_axi_arburst`` and
  ``m_axi_awburst``, 18 bits),
* the AXI4 inputs that the block never reads (``m_axi_bid``, ``m_axi_rid``
  and bit 0 of ``m_axi_bresp`` and ``m_axi_rresp``, 10 bits),
* ``scan_en`` and ``scan_mode``, which the function mode holds at 0.

The models also give seven of the twelve scan inputs (``scan_in[0]`` to
``scan_in[6]``) setup and hold checks against ``reg_clk`` in function mode.
The constraints limit the paths from these pins to one core period (1,111
or 1,000 ps by grade) and give them no hold check, so these seven pins must
be timed by the hand-off constraints and not by the models. The other five scan inputs are checked against ``clk``,
as the constraints set them.

Timing models against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables come from ``make handoff`` on release 3.0's layout (grade-6) in
signoff-10, with the function constraints at 1.0 ns. For each interface they give the port with the worst slack among
its data inputs and the one with the worst slack among its outputs, at each
corner, first for setup and then for hold. The routed netlist is timed with
the models' constraints and the delivered parasitics, once with the 5%
derates and once with every derate at 1.0 (nominal), on the port that is
worst with the derates. Setup is the time the data must arrive at the pin
before the clock edge at the block's clock pin, hold the time it must stay
after it, and clock-to-output the time from that edge to the data at the
pin (early clock-to-output: the earliest change), all in ps and without the
constraints' clock uncertainty.

====== ================ =============== ======= =============== ============== ===== ========================== ===========================
corner port             kind            clock   routed with OCV routed nominal model model minus routed nominal model minus routed with OCV
====== ================ =============== ======= =============== ============== ===== ========================== ===========================
SS     m_axi_wready     setup           clk     -11.3           -36.4          -11.3 +25.1                      0.0
SS     m_axi_wdata[113] clock-to-output clk     561.0           534.3          534.5 +0.2                       -26.6
SS     bs_tvalid        setup           clk     56.2            27.5           56.2  +28.7                      0.0
SS     bs_tready        clock-to-output clk     486.5           463.3          463.8 +0.4                       -22.7
SS     pix_tready       setup           clk     67.9            39.3           67.9  +28.6                      0.0
SS     pix_tvalid       clock-to-output clk     505.5           481.4          481.9 +0.4                       -23.6
SS     reg_rst_n        setup           reg_clk 216.5           196.0          216.5 +20.5                      0.0
SS     reg_rdata[16]    clock-to-output reg_clk 403.4           384.2          384.1 -0.1                       -19.4
TT     m_axi_wready     setup           clk     -15.4           -34.5          -15.4 +19.1                      0.0
TT     m_axi_wdata[14]  clock-to-output clk     427.0           406.7          407.0 +0.3                       -20.0
TT     bs_tvalid        setup           clk     23.9            2.8            23.9  +21.1                      0.0
TT     bs_tready        clock-to-output clk     354.9           338.0          338.4 +0.4                       -16.5
TT     pix_tready       setup           clk     39.0            17.7           39.0  +21.3                      0.0
TT     pix_tvalid       clock-to-output clk     367.6           350.1          350.6 +0.5                       -17.1
TT     reg_rst_n        setup           reg_clk 145.5           130.6          145.5 +15.0                      0.0
TT     reg_rdata[16]    clock-to-output reg_clk 283.8           270.3          270.1 -0.2                       -13.7
FF     m_axi_wready     setup           clk     -13.3           -29.1          -13.3 +15.8                      0.0
FF     m_axi_wdata[14]  clock-to-output clk     349.6           332.9          333.2 +0.2                       -16.4
FF     bs_tvalid        setup           clk     10.5            -6.4           10.5  +16.9                      0.0
FF     bs_tready        clock-to-output clk     280.1           266.8          267.1 +0.3                       -13.0
FF     pix_tready       setup           clk     27.1            9.7            27.1  +17.3                      0.0
FF     pix_tvalid       clock-to-output clk     289.8           276.0          276.5 +0.4                       -13.4
FF     reg_rst_n        setup           reg_clk 111.7           99.8           111.7 +11.9                      0.0
FF     reg_rdata[16]    clock-to-output reg_clk 214.8           204.6          204.5 -0.1                       -10.3
====== ================ =============== ======= =============== ============== ===== ========================== ===========================

====== ================ ===================== ======= =============== ============== ===== ========================== =========================== ================
corner port             kind                  clock   routed with OCV routed nominal model model minus routed nominal model minus routed with OCV model optimistic
====== ================ ===================== ======= =============== ============== ===== ========================== =========================== ================
SS     m_axi_rdata[101] hold                  clk     245.0           226.3          245.0 +18.7                      0.0                         no
SS     m_axi_awaddr[0]  early clock-to-output clk     382.4           402.6          402.5 -0.1                       +20.0                       with OCV
SS     bs_tvalid        hold                  clk     213.4           192.9          213.3 +20.5                      0.0                         no
SS     bs_tready        early clock-to-output clk     412.1           433.7          433.7 0.0                        +21.6                       with OCV
SS     pix_tready       hold                  clk     211.4           191.2          211.4 +20.2                      0.0                         no
SS     pix_tdata[68]    early clock-to-output clk     369.7           389.1          388.8 -0.3                       +19.2                       with OCV
SS     reg_wdata[11]    hold                  reg_clk 68.1            57.8           68.1  +10.2                      0.0                         no
SS     reg_ack          early clock-to-output reg_clk 250.3           263.5          263.5 0.0                        +13.2                       with OCV
TT     m_axi_rdata[49]  hold                  clk     186.6           172.2          186.6 +14.4                      0.0                         no
TT     m_axi_awaddr[0]  early clock-to-output clk     285.8           300.8          300.8 -0.1                       +15.0                       with OCV
TT     bs_tkeep[0]      hold                  clk     169.9           154.6          169.9 +15.3                      0.0                         no
TT     bs_tready        early clock-to-output clk     304.4           320.4          320.4 0.0                        +16.0                       with OCV
TT     pix_tready       hold                  clk     160.5           145.8          160.5 +14.7                      0.0                         no
TT     pix_tdata[68]    early clock-to-output clk     275.8           290.3          290.2 0.0                        +14.5                       with OCV
TT     reg_wdata[11]    hold                  reg_clk 51.7            44.0           51.7  +7.7                       0.0                         no
TT     reg_ack          early clock-to-output reg_clk 181.0           190.5          190.5 0.0                        +9.5                        with OCV
FF     m_axi_rdata[49]  hold                  clk     155.4           143.5          155.4 +11.8                      0.0                         no
FF     m_axi_awaddr[0]  early clock-to-output clk     230.6           242.7          242.6 0.0                        +12.1                       with OCV
FF     bs_tkeep[0]      hold                  clk     145.0           132.8          145.0 +12.3                      0.0                         no
FF     bs_tready        early clock-to-output clk     243.0           255.8          255.6 -0.2                       +12.6                       with OCV
FF     pix_tready       hold                  clk     135.2           123.3          135.2 +11.8                      0.0                         no
FF     pix_tdata[185]   early clock-to-output clk     221.6           233.2          233.2 -0.1                       +11.6                       with OCV
FF     reg_wdata[11]    hold                  reg_clk 43.8            37.5           43.8  +6.3                       0.0                         no
FF     reg_irq          early clock-to-output reg_clk 139.9           147.3          147.2 -0.1                       +7.3                        with OCV
====== ================ ===================== ======= =============== ============== ===== ========================== =========================== ================

Setup and hold in the models equal the routed netlist's with OCV to within
0.1 ps, and lie above its nominal figures (setup by 11.9 to 28.7 ps, hold by
6.3 to 20.5 ps). Clock-to-output and early clock-to-output in the models are
within 0.6 ps of the nominal netlist, so the models' delay arcs are nominal:
a chip that times the block's outputs without derating them reads clock to
output up to 26.6 ps early for setup (``m_axi_wdata[113]`` at SS), and the
earliest change up to 21.6 ps late for hold (``bs_tready`` at SS), which is
optimistic. The arcs do not depend on the period, so the same models serve
both grades. The chip must
derate the block's delay arcs early and late as it derates its own cells,
and must not derate the models' setup and hold checks, which carry the
derates already. Hold was compared for the first time in release 2.0.

What the views leave out
------------------------

* The SRAMs have typical-only timing views, which serve every corner with
  10% derating either way. Every figure that rests on them is an estimate:
  timing through the SRAMs, the SRAMs' share of power, and the IR drop, for
  which the specification assumes 1.2 mW for each coefficient macro and line
  buffer and 0.6 mW for every other macro.
* The kit ships the SRAMs without layouts, so ``jdec.gds`` holds them as
  empty cells and only their abstracts were used. The chip must merge real
  memory layouts, and DRC and LVS saw nothing inside the SRAMs.
* The DRC deck ran on a sample of 95 of the die's 473 windows in signoff-9,
  with no marker in the rules it judges. The router reported no violation
  over the whole block (route-11).
* ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins without
  extracting devices.
* ASAP7 has no antenna rules, so antennas were not checked.
* The timing views cover the function mode only, and the capture mode has no
  hand-off constraints.
