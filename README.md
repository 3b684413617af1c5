# Aljanah-JDEC

Aljanah-JDEC is the progressive JPEG decoder block of a TV application
processor. Software parses the headers and programs one scan at a time; the
block decodes each scan's entropy-coded segment into a whole-image
coefficient store in DRAM through a 128-block tile cache, and an output pass
then dequantizes, transforms and upsamples every block and streams 4:4:4
YCbCr MCU tiles. It is hardened flat as one level, `jdec`, on ASAP7 at
900 MHz, with about 92,000 cells and 15 SRAM macros.

![Routed layout of signoff-3 (commit 9e3eff2): M2 to M7, SRAM outlines in black, west edge on the left](doc/images/layout.png)

**Status: not signed off.** The last whole sign-off, signoff-3, ran
`make signoff` from a clean checkout of commit 9e3eff2 and ended SIGNOFF OPEN (27
checks passed, goals open; frozen, antenna, rebuilt, levels, faults and
record had nothing to judge). Every check passed but one goal: the bench's
correction-bit figure reads 1.002 cycles against at most 1.0, a miss that
stands in signoff/pending with its cause (the bench's window counts the bits
accepted at the bitstream port, about 40 bytes ahead of what the decoder
takes; the decoder's own trace of the window shows one cycle a bit). The RTL
is frozen (commit 8a47547, IDCT_COLUMNS = 4) and has not changed since. The
figures below come from signoff-3 unless the table says otherwise; runs/ has
the records.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 1.111 ns at SS, 0.63 V, 100 C | +55.9 ps at SS (function); met in both modes at SS, TT and FF | signoff-3 (slack 36 of 36) |
| hold | at SS, TT and FF, both modes | +32.8 ps at SS, +10.9 ps at FF | signoff-3 |
| Huffman symbols | at most 2.0 cycles each | 1.998 | bench run test=workload, signoff-3 |
| correction bits | at most 1.0 cycle each | 1.002: **miss**, listed in signoff/pending (see the status) | same run |
| output pass | at most 64 / IDCT_COLUMNS cycles a block | 15.745 at 4 columns (62.98 of 64) | same run |
| IDCT columns | 4 to 8 | 4 | same run (CAPS register) |
| cache read latency | 4 cycles | 4 | `make check-cache-latency` in signoff-3 |
| cells | about 50,000 (ceiling 100,000) | 92,165 after synthesis; 104,011 placed, with taps and the flow's buffers | signoff-3 (size) |
| die | 423.36 x 105.84 um, the frozen outline | 44,808 um2 | signoff-3 (goals) |
| SLVT share | at most 32% of cells | 9.5% | `make check-vt` in signoff-3 |
| scan | 12 chains within 10%, chain i from scan_in[i] to scan_out[i] | 12 chains of 1,569 flops, each shifted on the routed netlist | `make check-scan` in signoff-3 |
| static IR drop | at most 3% per rail | 1.34% on VDD, 1.35% on VSS, bumps on 16 um pads | signoff-3 (ir) |
| power | reported | 58.4 mW at TT on the workload | signoff-3 (power) |
| port budgets, slew, capacitance, fanout | see the specification | met | signoff-3 (sdc, electrical, clocks, constrained) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 98.4%, branches 98.5%; 29 of 30 and 20 of 20 control mutants caught | signoff-3 |
| gate-level simulation, RTL match, routing, DRC, LVS | bench on the netlists; netlist equals the RTL; no router or deck marker | passed | signoff-3 |

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit testbenches, sign-off's lock,
design, bench, coverage and mutant checks on the RTL, the flow from
synthesis through global placement with its checks, equivalence of that
netlist with the RTL, the early sign-off on the placed design, and the
project's own checks with their fault tests (scan chains and the IR feed
points among them), and ends with a pass and fail count; it took about 17
minutes in a clean clone at commit 9e3eff2.

`make signoff` builds every stage to GDS, the layout picture and the
hand-off views, runs the whole sign-off and the project's own checks on the
routed design, and counts the sign-off run as passed only on SIGNOFF PASS;
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
runs/signoff.csv. Stages are redone when their sources' content changes. Other
targets: `make place`, `make route`, `make gds`, `make layout-picture`, `make handoff`,
`make flow-pictures`, `make checks`, `make unit-tests`, `make model-test`,
and `python3 -m model.gen_cases --out tests/cases` to regenerate the cases.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, OpenROAD, KLayout, Yosys,
Python 3 with Pillow and pytest, and the synthesis, place-and-route,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `jdec` |
| tb/ | top-level testbench, unit testbenches, macro and cell models |
| model/ | Python reference model and the encoder for the test images |
| tests/cases/ | test cases generated by the model |
| doc/ | specification, interface, memory map, design review, integration notes |
| constraints/ | timing constraints by mode, clock and interface |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish, hand-off |
| tools/ | tool command lines and the synthesis script |
| scripts/, checks/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, open items |
| runs/ | run table and run records |

## Open items

- The correction-bit figure (1.002 against 1.0) is a miss until the bench
  counts the symbols and bits that the decoder takes in its window, as the
  specification defines the figure, rather than those of the beats accepted
  at the port; runs/signoff_clean.rst gives the trace and the arithmetic.
- IR drop is judged with each bump on a 16 um pad over the M9 strap beneath
  it, an assumption that the integration notes pass to the chip. With a
  single feed point a bump the same grid read 2.99% on VDD (route-6, power
  grid trials), just inside the limit.
- Sign-off's DRC deck ran on 95 of the die's 473 windows, a sample; ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins without
  extracting devices. The SRAMs have empty layouts and typical-only timing
  views, so paths through them and their power are estimates.
- The cell count is about twice the plan's estimate, so the outline is
  423 x 106 um rather than the trial 354 x 88 um.
- DC refinement scans run at one block every three cycles, below the plan's
  one a cycle (no locked target measures it).
- One mutant survives (number 17 of signoff-3): the write path of a working
  register's nonzero flag in the entropy decoder, whose effect no top-level
  output shows; only a check of that register's flag in a unit bench would
  see it, and sign-off's mutants run the top-level benches.
- The project lists no faults of its own for sign-off's faults check (its own
  checks carry *-fault targets in CI instead), and there is no hardened
  sub-block, so faults and levels have nothing to judge.
