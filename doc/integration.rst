Aljanah-JDEC integration notes
==============================

``jdec`` is delivered as a hardened flat block for the channel between the
video decoder and the GPU. This page lists what chip integration needs
beyond the ports and registers of the interface description.

Hand-off views
--------------

``make handoff`` builds every view from the routed database in
``build/handoff/``. None of them is committed; each is rebuilt from the
committed sources.

=============== ======================================================
view            content
=============== ======================================================
GDS             ``jdec.gds``, the routed block with its filler cells,
                merged with the cells' layouts; the SRAMs stay empty
                cells, since the kit ships them without layout
LEF             ``jdec.lef``, the abstract: outline, pins on M4 and M6,
                M9 supply straps, obstructions on M1 to M9
Liberty         ``jdec_SS.lib`` and ``jdec_FF.lib``, each written in a
                session with that corner alone, for the functional mode
                and without the input drivers
netlist         ``jdec.v``, the routed netlist with scan chains
SPEF            ``jdec.spef``, the one extraction, which serves both
                corners because the kit gives one set of RC rules
SDC             ``jdec_func.sdc`` and ``jdec_shift.sdc``
pin order       ``jdec.pins``, each pin with its edge, layer and position
                in um, from south to north along the west and east edges
=============== ======================================================

Placement in the chip
---------------------

The block must be placed in R0 or MX, so that the AXI4, bitstream and
register pins face west toward their sources and the pixel pins face east.
Its pins sit on M4 and M6 on the west and east edges only, at every other
track. Nothing of the chip may route over the block below M8.

Supplies
--------

VDD and VSS come in on the M9 straps, 1.6 um wide, one pair every 10 um
(VSS at x = 10.036 + 10i um from the die's west edge, VDD 5 um east of each).
The block's IR limit of 3% per rail assumes bumps on a 50 um grid for each
rail directly over the block, at the sites the specification's power grid
section gives, each on a pad at least 16 um square centred over an M9 strap
of its net, so that the pad joins that strap over its whole height. A chip
whose bumps are sparser, off those straps or on smaller pads must feed the
straps through its own grid and budget that drop apart from the block's.

Clocks and resets
-----------------

``clk`` (1.111 ns) and ``reg_clk`` (10 ns) are asynchronous. In scan the
chip drives ``scan_mode`` = 1, which clocks the register port's flops from
``clk``; all twelve chains are then on ``clk``. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The chip's reset controller asserts and
releases ``rst_n`` and ``m_axi_aresetn`` together, synchronous to ``clk``,
and ``reg_rst_n`` synchronous to ``reg_clk``. The register port's reset rule
holds while three ``clk`` periods are shorter than two ``reg_clk`` periods.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers:
AXI4 600 ps, bitstream 500 ps, pixel 450 ps, register port 5 ns, in and out,
every other port 40% of its clock. Every port is registered next to its pins
and driven or loaded as by a BUFx4 cell and 10 fF.
