Power recovery by clock gating
==============================

Release 2.0 cuts the block's power by clock gates in the RTL, as the
specification plans it (section Power), and keeps release 1.1's function,
clocks, modes, limits, outline and pins. This record gives the power of
release 1.1 by part, the layout runs that decided the gates' placement and
size, the flow settings that were judged, and the figures before and after.

How power is measured
---------------------

Two figures are used, from the same workload run of the top-level bench
(``+test=workload``, 178,060 core cycles at 1.111 ns) and the same routed
parasitics, at TT:

* Sign-off's ``power_mw``. Sign-off adds the limits' fixed SRAM figures (1.2
  mW for each 256 x 64 macro and 0.6 mW for each other macro, 15.0 mW in
  all) to what the Liberty views give, so its SRAM part is 15.0 mW higher
  than the breakdown's.
* The project's breakdown, ``make power-breakdown`` (scripts/power_breakdown.tcl
  and .py, checks/power.mk). The routed netlist runs the workload with the
  kit's cell models, the simulator writes the activity of every cell pin,
  the clock tree's included, and the timer reads it with the routed SPEF and
  the TT views, so that a gated clock counts as gated. The script sums the
  power of each SRAM, and of the clock network, registers, combinational
  cells and leakage by unit, and gives each SRAM's chip-enable duty and each
  register group's enable duty from probes in the same run. It needs about
  18 minutes. It fails without parasitics or without activity
  (``make power-breakdown-fault``: "the parasitics file is empty", "only
  0.00% of the pins have activity").

About 0.5% of the pins keep no simulated activity: the SRAMs' read data and
the cells fed only from it, since the timer carries no activity past a
macro's clock-to-output arc (about 0.02 mW, estimated).

Release 1.1 (power-1)
---------------------

The breakdown of release 1.1's layout, rebuilt from commit 35e08fa
(``make power-release-1.1``; the report is kept as
checks/power/release-1.1.txt). Its 43.26 mW plus the fixed 15.0 mW is
sign-off's 58.1 mW (signoff-7)::

    total                  43.260  100.0%
    SRAMs                  23.276   53.8%
    outside SRAMs          19.984   46.2%
    clock network           5.855   13.5%
    registers              11.990   27.7%
    combinational           1.887    4.4%
    leakage outside SRAMs   0.251    0.6%
    leakage in SRAMs        1.933    4.5%

Each SRAM view charges 1.345 pJ on every clock edge, so a macro clocked on
every cycle draws 2.55 mW with its leakage. The eight cache macros sit on
the ungated ``clk``, so they take 20.4 mW though each group is enabled in
6.2% of its cycles::

    instance                                    clocked  ce high  ce duty  clocked share
    u_ccache.g_group[0].u_group.u_high.u_macro   178060    10954     6.2%         100.0%
    u_dequant.u_quant_high.u_macro                 6463     6193    95.8%           3.6%
    u_entropy.u_values.u_macro                   105116    72090    68.6%          59.0%
    u_mcubuf.g_buffer[0].u_sram.u_macro            6399     3072    48.0%           3.6%
    u_upsample.g_line[0].u_line.u_macro            6399      168     2.6%           3.6%

Outside the SRAMs the register file is the largest unit (7.62 mW, 5.41 of it
in registers), then the entropy decoder (3.91), the cache (3.74) and the
AXI4 manager (2.85). The register groups' enable duty is the share of cycles
in which at least one of their flops changes, the least that a gate could
leave open::

    group                                         flops  enable duty  clock duty
    Huffman code registers (u_csr.u_huff)          4160         0.7%      100.0%
    entropy working registers (u_entropy.g_wreg)   2176        29.4%       59.0%
    IDCT (u_idct)                                  2801         3.5%        3.6%
    upsampler (u_upsample)                         1265         1.9%        3.6%
    dequantizer (u_dequant)                        2341         3.5%        3.6%
    front end (u_bsfe)                              455        41.6%       58.6%
    cache control (u_ccache)                       2201        27.2%      100.0%
    AXI4 manager (u_axi_mgr)                       1328        90.1%      100.0%

The AXI4 manager's 90% comes mostly from three flops that sample the
response pins in every cycle; the bench drives random response fields while
the valids are low, so the figure says little about the manager's own
registers.

Layout runs
-----------

fold-1, commit 7830b53 (release 1.1's RTL folded into ``rtl/``, laid out
again from the sources). Setup +34.3 ps and hold +10.6 ps in the flow's own
timing, no overflow. Sign-off's power check on it (power-probe-1) read 58.4
mW, as release 1.1.

cts-buf-1, draft, on fold-1's placement. The tree built from BUFx4f,
BUFx6f, BUFx8 and BUFx12f instead of BUFx12f alone. Clock power at SS with
the clocks' own activity fell from 7.39 to 7.23 mW (2%), and setup after
the tree's repair from +31.5 to +13.5 ps. Not taken.

gates-1, draft, with the cache, AXI4 manager, MCU buffer and upsampler
gates only. Setup +21.7 ps, hold +11.8 ps; it showed that the clock tree
stage handles the macro gates.

route-9, commit 9212449, every gate of the plan. Setup +50.0 ps, hold +9.1
ps, no overflow, no router violations. Sign-off on it (signoff-probe-2,
``--only power,slack,electrical,clocks``) read 28.0 mW and passed slack and
clocks, but failed the slew limit at three clock gate outputs::

    fail slew/func/SS: 3 pins over; worst u_dequant.u_quantization_clock_gate.u_icg/GCLK 0.3219 ns (at most 0.32), u_ccache.g_group[1].u_group.u_group_clock_gate.u_icg/GCLK 0.3213 ns (at most 0.32)

The RTL's gate is the kit's x2 size. Driving a pair of macro clock pins it
took about 160 ps, so the cache macros were clocked 145 ps after the
registers (release 1.1: 17 ps). The clock tree stage now resizes each macro
gate to the kit's x8 gate, and the placement puts a pair's gate between its
two clock pins.

route-10, commit d0e129f. Setup +42.7 ps and hold +12.2 ps in the flow,
no overflow. Sign-off (signoff-probe-3, ``--only slack,electrical``) passed
both: setup +50.0 ps, hold +12.0 ps. The macros are now clocked 35 ps after
the registers on average and 67 ps for the farthest cache pair, and every
register bank's gated branch within 6 ps of the ungated registers' mean
(372 ps), with 2 to 19 ps of skew under each gate (``make
check-clock-tree``).

signoff-8, ``make signoff`` from a clean clone of af4ba08 on route-10.
Every check of the sign-off run passed but one goal::

    FAIL  goals        10 of 11 items passed, 0 s
            fail die_area_um2: 46656 (at most 44808)
    figures: ... synth_cells=92939 die_area_um2=46656 ... power_mw=27.984 period_ns=1.111 setup_slack_ns=0.050046 hold_slack_ns=0.011957 ...

The floorplan chose its height as the one whose core came nearest 52%
utilization. The gates' area moved that height one step of 2.16 um up, and
the die grew from 423.36 x 105.84 um to 432.00 x 108.00 um. The outline is
frozen with the RTL, so the floorplan now keeps its 47 rows whatever the
cell area, and the utilization rises from 52.0% to 53.2%. The project's
checks that ran before the run was stopped (floorplan, capture, reset on
the RTL and the netlist, Vt mix, cache latency, scan, clock tree, hand-off,
rate stall, the start-kind proof, the bus-error hand mutants and the gate
enables) passed.

route-11, commit 8b3a929, the frozen outline. Setup +41.3 ps and hold +12.2
ps in the flow, no overflow, no router violations. The macros of the entropy
decoder, the cache and the dequantizer sit 0.6 to 1.0 um west of their
release 1.1 places. The registers' mean clock arrival at SS is 379.9 ps with
26.4 ps of skew, and the macros' 414.2 ps (``make check-clock-tree``).
Release 2.0 is this layout.

Flow power settings
-------------------

Judged on the breakdowns of release 1.1 and of route-11 against the parts
they could move:

============================= ========================================== ===========
setting                       what the breakdown shows                   decision
============================= ========================================== ===========
Vt mix (SLVT share, swap by   leakage outside the SRAMs is 0.25 mW at    unchanged
slack)                        TT in release 1.1, so a swap to LVT could
                              save at most that
sizing by slack               combinational power 1.9 mW; downsizing     unchanged
                              off the critical paths would save a small
                              part of it and cost setup margin
hold buffers                  about 6,900 hold cells take 0.10 mW        unchanged
                              (power-probe-1)
clock tree buffers            smaller buffers saved 2% of clock power    unchanged
                              and 18 ps of setup (cts-buf-1)
macro clock gates             x2 broke the slew limit; x8 meets it       x8 (route-10)
============================= ========================================== ===========

Release 2.0 (power-2)
---------------------

The breakdown of route-11 (``make power-breakdown``, 15 minutes), from the
same workload run as release 1.1's::

    total                  13.159  100.0%
    SRAMs                   4.383   33.3%
    outside SRAMs           8.776   66.7%
    clock network           2.864   21.8%
    registers               3.847   29.2%
    combinational           1.859   14.1%
    leakage outside SRAMs   0.206    1.6%
    leakage in SRAMs        1.933   14.7%

    power_saving: PASS, outside the SRAMs 8.776 mW against 19.984 mW, 56.1% lower (at least 15%)

Every SRAM is now clocked only on the cycles with its chip enable high (ce
duty 100% of its clocked cycles, or 99.7% for the quantization pair, whose
gate also opens on a repeated read). The cache macros take 0.28 mW each,
mostly leakage. Outside the SRAMs the register file fell from 7.62 to 0.37
mW, the AXI4 manager from 2.85 to 1.78, the cache from 3.74 to 2.60 and the
entropy decoder from 3.91 to 2.38. The register group table's clock duty
counts a group as clocked when any of its flops is, so the Huffman group
reads 100% for its four settling-count flops on ``clk``; the gates behind it
clock the tables' 3,699 flops on 0.39% of the cycles and the shorter-code
chain's 960 on 1.94% (``make check-gate-enables``).

Before and after
----------------

============================================= ============ ============ ======================
figure                                        release 1.1  release 2.0  runs
============================================= ============ ============ ======================
power at TT, sign-off                         58.1 mW      28.1 mW      signoff-7; signoff-9
SRAMs, Liberty views                          23.28 mW     4.38 mW      power-1; power-2
SRAMs, fixed by the limits                    15.0 mW      15.0 mW      limits
clock network                                 5.86 mW      2.86 mW      power-1; power-2
registers                                     11.99 mW     3.85 mW      power-1; power-2
combinational                                 1.89 mW      1.86 mW      power-1; power-2
leakage, all                                  2.19 mW      2.14 mW      power-1; power-2
outside the SRAMs                             19.98 mW     8.78 mW      power-1; power-2
                                                           (-56.1%)
flops behind a clock gate                     10,396 of    16,798 of    clock report on
                                              18,832 (55%) 18,836 (89%) release 1.1; route-11
cache macros' clocked share                   100%         6.2%         power-1; power-2
SRAM chip-enable duty of their clocked cycles 6.2% (cache) 100% (99.7%  power-1; power-2
                                              to 95.8%     for the
                                                           quantization
                                                           pair)
cells after synthesis                         92,785       92,939       signoff-7; signoff-9
clock gates                                   5            30           RTL
setup, function, SS                           +55.9 ps     +51.3 ps     signoff-7; signoff-9
hold, worst                                   +7.8 ps      +12.0 ps     signoff-7; signoff-9
IR drop, VDD / VSS, pads                      1.34% /      0.98% /      signoff-7; signoff-9
                                              1.35%        0.93%
IR drop, one point a bump                     2.97% /      1.53% /      ir-single-8;
                                              2.08%        1.00%        ir-single-11
============================================= ============ ============ ======================
