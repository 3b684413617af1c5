Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of the repository with an empty build
folder and an empty HOME: synthesis, every layout stage to GDS, the layout
picture, the hand-off views, the whole sign-off (``signoff run
signoff/jdec.toml``, both modes, SS, TT and FF) and the project's own checks
on the routed design. The flow's stages take about six minutes in all on
four threads; the sign-off about 50 minutes on eight.

signoff-2 (commit 97ff8af, layout route-7)
------------------------------------------

The grid on the bump map, the pad feed, and the extra global routing rounds.
The flow gave 0 overflow, 0 router violations, setup +35.2 ps and hold
+12.4 ps in its own extracted timing. Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  placement    4 of 4 items passed, 118 s
    PASS  crossings    6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 517 s
    PASS  grid         7 of 7 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 940 s
    PASS  slack        36 of 36 items passed, 942 s
    PASS  corners      11 of 11 items passed, 942 s
    PASS  power        4 of 4 items passed, 1239 s
    PASS  gatesim      24 of 24 items passed, 1447 s
    PASS  ir           2 of 2 items passed, 1475 s
    PASS  macros       19 of 19 items passed, 1596 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  constrained  19 of 19 items passed, 1851 s
    PASS  exceptions   3 of 3 items passed, 1851 s
    PASS  clocks       13 of 13 items passed, 1851 s
    PASS  sdc          23 of 23 items passed, 1852 s
    PASS  routing      6 of 6 items passed, 1863 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  rtl          7 of 7 items passed, 2796 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_correction_bit_cycles: 1.002 (at most 1)
    SIGNOFF FAIL jdec (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +44.3 ps (function, SS), hold +12.0 ps (FF, both modes),
IR drop 1.34% on VDD and 1.35% on VSS, power 58.5 mW at TT on the workload,
29 of 30 mutants caught (95% of control mutants), lines 98.4% and branches
98.5% covered, 0 DRC markers in the judged rules.

Two misses came out of it:

* goals: the correction-bit figure, 1.002 cycles against at most 1.0. The
  earlier notes took 1.002 for a pass; it never was one, and no earlier
  whole run had reached the goals check. A trace of the entropy decoder over
  the bench's window (a scratch copy of the bench, not committed) counts
  8,432 cycles: 577 symbols at two cycles each and 7,278 correction bits at
  one cycle each, with no cycle lost to a stall or a block change. The bench
  counts 591 symbols and 7,236 bits, those of the beats accepted at the
  bitstream port in the window, which lead the decoder by about 40 bytes of
  the front end's buffers; counted 40 bytes back, the same window reads
  1.000. The miss stands in signoff/pending until the bench counts what the
  decoder takes, as the specification defines the figure.
* check-scan (the project's own): the chains were whole and balanced, but
  chain i ended at another scan output than scan_out[i], because the stitch
  paired inputs and outputs by height and the pin placer had put the scan
  pins in no particular order; the trace also stopped after six buffers,
  fewer than hold repair puts after a scan input. The scan pins now stand in
  chain order at the strips' heights, the trace follows up to 32 buffers,
  and the check joins CI.

The other own checks passed: floorplan, capture-mode timing, reset (RTL and
netlist), Vt mix (7.8% SLVT), cache read latency (4), clock tree and the
hand-off views.

signoff-3 (commit 9e3eff2, layout route-8)
------------------------------------------

The scan pins in chain order and the correction-bit miss listed in
signoff/pending; the layout is otherwise built as signoff-2's. The flow gave
0 overflow and 0 router violations, setup +50.5 ps and hold +11.0 ps in its
own extracted timing. The run was started with ``SIGNOFF_FLAGS=--record``
and wrote runs/signoff.csv. Sign-off::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 55 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  grid         7 of 7 items passed, 634 s
    PASS  electrical   13 of 13 items passed, 850 s
    PASS  parasitics   3 of 3 items passed, 851 s
    PASS  slack        36 of 36 items passed, 853 s
    PASS  corners      11 of 11 items passed, 853 s
    PASS  power        4 of 4 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 1362 s
    PASS  macros       19 of 19 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  routing      6 of 6 items passed, 1654 s
    PASS  exceptions   3 of 3 items passed, 1727 s
    PASS  constrained  19 of 19 items passed, 1727 s
    PASS  clocks       13 of 13 items passed, 1727 s
    PASS  sdc          23 of 23 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  rtl          7 of 7 items passed, 2615 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_correction_bit_cycles: 1.002 (at most 1) [open: 1.002 cycles per correction bit against at most 1.0 (test=workload, window on packet 5: 8,432 cycles, 591 symbols, 7,236 correction bits). A trace of the entropy decoder over the same cycles shows 577 symbols at 2 cycles and 7,278 correction bits at 1 cycle each, with no stall: the bench's window counts the symbols and bits of the beats accepted at the bitstream port, which run about 40 bytes ahead of the decoder behind the front end's buffers. The measurement does not yet count what the decoder takes in its window, as the specification defines the figure.]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN jdec (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================== ===================================================
figure                     signoff-3
========================== ===================================================
setup, function            +55.9 ps SS, +195.1 ps TT, +253.7 ps FF
setup, shift               +5,487 ps SS
hold, both modes           +32.8 ps SS, +18.1 ps TT, +10.9 ps FF
IR drop                    1.34% VDD, 1.35% VSS (80 feed points a rail)
power, TT, workload        58.4 mW (38.5 mW in the macros, 2.2 mW leakage)
clock tree (sign-off)      33.1 ps skew, 325 ps mean latency
mutants                    29 of 30 (96.7%), control 20 of 20
coverage                   lines 98.4%, branches 98.5%
cells                      92,165 synthesized, 104,011 placed; utilization 56.3%
========================== ===================================================

Sign-off's clock figures count one level's registers only; the project's
clock report (``make check-clock-tree``) measures every register and macro
clock pin at SS:

========================== ========== =================== ==========
sinks                      count      insertion (ps)      skew (ps)
========================== ========== =================== ==========
clk, registers             18,746     326.5 to 361.6      35.1
clk, SRAM clock pins       15         346.4 to 378.8      32.4
reg_clk, registers         82         130.8 to 141.5      10.7
========================== ========== =================== ==========

The project's own checks on the routed design all passed (``signoff: 10
passed, 0 failed``; the sign-off run counts there as run, with its verdict
above): floorplan (utilization 54.6% of the core at placement, 12 chains of
1,569 flops), capture-mode timing (hold +33.1 ps SS, +11.0 ps FF), reset on
the RTL and on the routed netlist, Vt mix (9.5% SLVT), cache read latency
(4), scan (every chain shifted on the routed netlist, chain i from scan_in[i]
to scan_out[i]), clock tree and the hand-off views (790 ports in the
netlist, the abstract, the pin order and the SS and FF timing views).

What this run did not judge: faults (the project lists none of its own for
sign-off; its checks' fault tests run in CI), levels (no hardened
sub-block), frozen and rebuilt (nothing listed), antenna (ASAP7 has no
antenna rules), and record (the first run written, so nothing to compare).
The DRC deck ran on 95 of the die's 473 windows.
