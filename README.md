# Aljanah-JDEC

Aljanah-JDEC is the progressive JPEG decoder block of a TV application
processor. Software parses the headers and programs one scan at a time; the
block decodes each scan's entropy-coded segment into a whole-image
coefficient store in DRAM through a 128-block tile cache, and an output pass
then dequantizes, transforms and upsamples every block and streams 4:4:4
YCbCr MCU tiles. It is hardened flat as one level, `jdec`, on ASAP7 at
900 MHz, with about 92,000 cells and 15 SRAM macros.

![Routed layout of the release (layout route-8): M2 to M7, SRAM outlines in black, west edge on the left](doc/images/layout.png)

**Release 1.0, commit b376c23: signed off.** In a clean checkout of that
commit, with an empty build folder and an empty HOME, `make signoff` rebuilt
every stage to GDS and gave SIGNOFF PASS with every project check on the
routed design passing (run signoff-5), and `signoff run signoff/jdec.toml
--release` then gave SIGNOFF PASS under the release bars (run release-1).
signoff/pending holds no row. The figures below come from those two runs;
runs/release.rst has their report lines and doc/release.rst summarizes the
release. The RTL has been frozen since commit 8a47547 (IDCT_COLUMNS = 4),
and the layout is route-8, which every clean build since commit 9e3eff2 has
reproduced exactly.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, setup | 1.111 ns at SS, 0.63 V, 100 C | +55.9 ps at SS (function); met in both modes at SS, TT and FF | release-1 (slack 36 of 36) |
| hold | at SS, TT and FF, both modes | +32.8 ps at SS, +10.9 ps at FF | release-1 |
| Huffman symbols | at most 2.0 cycles each | 2.0000 | bench run test=workload, release-1 |
| correction bits | at most 1.0 cycle each | 1.0000 | same run |
| output pass | at most 64 / IDCT_COLUMNS cycles a block | 15.745 at 4 columns | same run |
| IDCT columns | 4 to 8 | 4 | same run (CAPS register) |
| cache read latency | 4 cycles | 4 | `make check-cache-latency`, signoff-5 |
| cells | about 50,000 | 92,165 after synthesis; 104,011 placed, with taps and the flow's buffers | release-1 (size) |
| die | 423.36 x 105.84 um, the frozen outline | 44,808 um2 | release-1 (goals) |
| SLVT share | at most 32% of cells | 9.5% | `make check-vt`, signoff-5 |
| scan | 12 chains within 10%, chain i from scan_in[i] to scan_out[i] | 12 chains of 1,569 flops, each shifted on the routed netlist | `make check-scan`, signoff-5 |
| static IR drop | at most 3% per rail | 1.34% on VDD, 1.35% on VSS, bumps on 16 um pads (estimate) | release-1 (ir) |
| power | reported | 58.1 mW at TT on the workload (estimate) | release-1 (power) |
| port budgets, slew, capacitance, fanout | see the specification | met | release-1 (sdc, electrical, clocks, constrained) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 98.4%, branches 98.5%; 29 of 30, and 20 of 20 control mutants (19 of 20 where the proof of control mutant 97 is cut off by its time limit) | release-1 |
| gate-level simulation, RTL match, routing, DRC, LVS | bench on the netlists; netlist equals the RTL; no router or deck marker | passed | release-1 |

Figures marked estimate rest on the SRAMs' typical-only views or on the
SRAM power that the specification assumes.

## Closed and open

Closed in this release: every check of the sign-off command at the release
bars; the throughput goals, measured at the block's ports from pairs of
scans whose fixed offsets cancel (the specification, section Rates); the
cache latency, Vt mix, scan, reset, capture-mode timing, clock tree,
floorplan, memory map and hand-off checks of the project; the hand-off views
and the integration notes.

Open, each with its figure and cause:

- One mutant of sign-off's draw survives (29 of 30): a decoder write to
  working register 1 that leaves the coefficient's nonzero flag clear. No
  input can show it at the ports, because that flag is not read again
  before the register is cleared or reloaded (the specification, section
  Scan types). An equivalence attempt at the entropy decoder's outputs
  (`make mutant-proof`) ended undecided after its 1,200 s budget, which is
  not a proof; tools/README.rst has the checker's verdicts.
- The IR figure rests on each bump landing on a 16 um pad over its strap, an
  assumption that the integration notes pass to the chip. With one feed
  point a bump the release layout reads 2.97% on VDD and 2.08% on VSS
  (ir-single-8, runs/power_grid.rst), inside the 3% limit by 0.03 points.
- Sign-off's DRC deck ran on 95 of the die's 473 windows, a sample. ASAP7
  has no LVS deck, so LVS traced the metal to the cells' pins without
  extracting devices, and it has no antenna rules. The SRAMs have empty
  layouts and typical-only timing views, so paths through them, their power
  and the IR drop are estimates.
- Sign-off's rtl check rests 623 of its 58,030 compare points on 20,000
  random cycles rather than a proof.
- The timing models carry nominal clock-to-output delays (5% below the
  routed netlist with OCV) and setup checks with OCV, so the chip must
  derate the block's delay arcs as it derates its own cells; 32 data ports
  have no arc, and 7 of the 12 `scan_in` pins carry checks against
  `reg_clk` that the constraints do not (integration notes, section
  Hand-off views).
- The delivered parasitics are the flow's own extraction, with about 9%
  more wire capacitance than sign-off's (150.1 pF against 138.2 pF), so the
  flow's own timing reads about 5 ps worse than sign-off's.
- Two scan input pins, `scan_in[3]` and `scan_in[9]`, sit on the M4 track
  next to another pin (48 nm apart, against 96 nm elsewhere).
- A band outside the specification's scan type table is undefined, and an
  AC refinement band with Se / 8 below Ss / 8 does not end until ABORT
  (from a reading of the RTL, not simulated).
- The cell count is about twice the plan's estimate, so the outline is
  423 x 106 um rather than the trial 354 x 88 um.
- DC refinement scans run at 3.5 cycles a block (`FIGURE
  dc_refinement_block_cycles`, release-1), below the plan's one a cycle:
  two working registers and the four-cycle cache read, both fixed by the
  requirements, allow two block loads in flight. No locked target reads it.
- The project lists no faults of its own for sign-off's faults check (its
  own checks carry fault targets in CI instead), and there is no hardened
  sub-block, so faults and levels have nothing to judge.

## Hand-off views

`make handoff` builds them from the routed database into build/handoff/,
and `make check-handoff` holds every view's pins to the netlist's ports:

| view | file |
|---|---|
| layout, SRAM cells empty | jdec.gds |
| gate netlist | jdec.v |
| parasitics, for SS, TT and FF | jdec_SS_TT_FF.spef |
| abstract | jdec.lef |
| pin order | jdec.pins |
| timing models, function mode | jdec_SS.lib, jdec_TT.lib, jdec_FF.lib |
| constraints by mode | jdec_func.sdc, jdec_shift.sdc |
| timing models against the routed netlist | model_compare.rst |

doc/integration.rst tells the chip team how to place and connect the block,
and doc/memory_map.rst lists every macro with its place.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit testbenches, sign-off's lock,
design, bench, coverage and mutant checks on the RTL, the flow from
synthesis through global placement with its checks, equivalence of that
netlist with the RTL, the early sign-off on the placed design, and the
project's own checks with their fault tests, and ends with a pass and fail
count; it took about 18 minutes in a clean clone at commit 0d7bd4e.

`make signoff` builds every stage to GDS, the layout picture and the
hand-off views, runs the whole sign-off and the project's own checks on the
routed design (the worst-path report among them), and counts the sign-off
run as passed only on SIGNOFF PASS; `make signoff SIGNOFF_FLAGS=--record`
also writes the run's figures to runs/signoff.csv. It takes about 50
minutes. Stages are redone when their sources' content changes. Other
targets: `make place`, `make route`, `make gds`, `make layout-picture`,
`make handoff`, `make report-paths`, `make flow-pictures`, `make checks`,
`make unit-tests`, `make model-test`, `make mutant-proof`, and
`python3 -m model.gen_cases --out tests/cases` to regenerate the cases.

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
| tests/cases/, tests/faults/ | test cases generated by the model; patches for copies of the RTL that checks must catch |
| doc/ | specification, interface, memory map, design review, integration notes, release |
| constraints/ | timing constraints by mode, clock and interface |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish, hand-off |
| tools/ | tool command lines, the synthesis script, the mutant proof |
| scripts/, checks/ | the project's own checks and reports |
| signoff/ | sign-off configuration, the specification's limits, open items |
| runs/ | run table and run records |
