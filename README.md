# Aljanah-JDEC

Aljanah-JDEC is the progressive JPEG decoder block of a TV application
processor. Software parses the headers and programs one scan at a time; the
block decodes each scan's entropy-coded segment into a whole-image
coefficient store in DRAM through a 128-block tile cache, and an output pass
then dequantizes, transforms and upsamples every block and streams 4:4:4
YCbCr MCU tiles. It is hardened flat as one level, `jdec`, on ASAP7, with
about 94,000 cells and 15 SRAM macros, and one layout is sold at two core
clock grades, 900 MHz and 1 GHz.

![Routed layout of release 3.0 (grade-6): M2 to M7, SRAM outlines in black, west edge on the left](doc/images/layout.png)

**Release 3.0, commit a4995fb: SIGNOFF PASS at both grades.** Release 3.0
adds the 1 GHz grade: release 2.0's RTL, function, outline, pins, pin order
and cycle counts, synthesized and laid out again at 1.0 ns, and signed off
at 900 MHz with the limits as they were and at 1 GHz with its own locked
limits. The plan, its review and the measurement it started from are in
the specification (section Speed grades), the design review (rows S1 to S8)
and runs/speed.rst. No RTL change was needed: synthesis and repair at
1.0 ns, with SLVT cells on the critical paths (10.5% of the cells), closed
every group that release 2.0's layout missed by up to 59.7 ps at 1.0 ns.
From a clean clone of 747426a with an empty build folder and an empty HOME,
`make signoff SIGNOFF_FLAGS=--record` (run signoff-11) gave SIGNOFF PASS
for both configurations, with the same layout and figures as signoff-10 (a
clean clone of 3c5e1e8), and 18 of its 19 project checks passed. The
power breakdown's fault copy failed, because it did not pass the core period
that the function constraints require; commit 4aa1daf mended it, and it then
passed in the same clone on the same build (runs/release.rst). `signoff run --release` then gave
SIGNOFF PASS for `signoff/jdec.toml` (release-5) and `signoff/jdec_1ghz.toml`
(release-6), 28 passed each with the record held to runs/signoff.csv, in a
clean clone of 7b0bb1f on signoff-11's build. CI (ci-3) passed on a4995fb. The commits after 3c5e1e8 change no design, constraint or flow
file; they add records, documents, checks and the unit bench tests.

Release 2.0 (commit 6b20e82, signoff-9 and release-4) is rebuilt with
`git checkout 6b20e82 && make signoff`; it added 25 clock gates for power,
so the RTL has 30 in all against release 1.1's 5.
Release 1.1 (commit 35e08fa, signoff-7 and release-3) added
STATUS.BUS_ERROR as a functional ECO on release 1.0's layout, and is rebuilt
with `git checkout 35e08fa && make signoff`. Release 1.0 is commit b376c23
(signoff-5, release-1). The ECO stage (flow/eco.tcl, scripts/eco_cones.py,
`make eco`) stays as the flow's ECO stage; `make eco` without a patch in
eco/ stops with a message.

## Targets and results

Figures at 1 GHz come from the run of `signoff/jdec_1ghz.toml` in
signoff-11, figures at 900 MHz from the run of `signoff/jdec.toml`, unless
the last column names another run. signoff-10 gave the same figures.

| target | specification | release 3.0, 1 GHz | release 3.0, 900 MHz | release 2.0, 900 MHz | from (release 3.0) |
|---|---|---|---|---|---|
| core clock, setup at SS | 1.0 ns (1 GHz), 1.111 ns (900 MHz), 0.63 V, 100 C | +47.4 ps at 1.0 ns | +158.4 ps | +51.3 ps (-59.7 ps at 1.0 ns, speed-1) | signoff-11 (slack), both modes at SS, TT and FF |
| hold | at SS, TT and FF, both modes | +12.0 ps at FF | +12.0 ps at FF | +12.0 ps at FF | signoff-11 |
| power at TT on the workload | at most 33.0 mW (1 GHz), 30.0 mW (900 MHz) | 28.8 mW (estimate) | 27.9 mW (estimate) | 28.1 mW (29.0 mW at 1 GHz, speed-1-power) | signoff-11 (power, goals) |
| power outside the SRAMs, by the project's breakdown | at least 15% below release 1.1 at 900 MHz | 9.27 mW (9.54 mW for release 2.0 at 1 GHz, power-3) | 8.54 mW, 57.3% below release 1.1's 19.98 mW | 8.78 mW, 56.1% below | power-5 (`make power-breakdown-1ghz`), power-4 (`make power-breakdown`, `make check-power-saving`) |
| Huffman symbols | at most 2.0 cycles each | 2.0000 | 2.0000 | 2.0000 | bench run test=workload |
| correction bits | at most 1.0 cycle each | 1.0000 | 1.0000 | 1.0000 | same run |
| output pass | at most 15.745 cycles a block | 15.745 | 15.745 | 15.745 | same run |
| DC refinement | at most 3.5 cycles a block | 3.5 | 3.5 | 3.5 | same run |
| IDCT columns | 4 | 4 | 4 | 4 | same run (CAPS register) |
| cache read latency | 4 cycles | 4 | 4 | 4 | `make check-cache-latency` |
| clock gates | every gated load under an open gate | 30 (release 1.1's 5 and the 25 that release 2.0 added), no load or chip enable behind a closed gate | same RTL | 30 | `make check-gate-enables` |
| cells | about 50,000 | 94,079 after synthesis | same netlist | 92,939 | signoff-11 (size) |
| die, pins | 423.36 x 105.84 um; release 2.0's pins and pin order | 44,808 um2; 790 pins as release 2.0 | same layout | 44,808 um2 | signoff-11 (goals), `make check-pins` |
| SLVT share | at most 32% of cells | 10.5% (IDCT 23.1%, front end 36.1%) | same layout | 3.8% | `make check-vt` |
| scan | 12 chains within 10% | 12 chains, four of 1,569 and eight of 1,570 flops (18,836), shifted through on the routed netlist | same layout | 1,569 and 1,570 | `make check-scan`, `make check-floorplan`, signoff-11 |
| static IR drop | at most 3% per rail | 0.96% on VDD, 0.99% on VSS | 0.95% on VDD, 0.98% on VSS | 0.98%, 0.93% | signoff-11 (ir), estimate |
| port budgets, crossings, slew, capacitance, fanout | see the specification | met | met | met | signoff-11 (sdc, electrical, clocks, constrained) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 98.4%, branches 97.9% (98.0% at 900 MHz); mutants 27 of 30 (survivors 12, 17, 31), control mutants 19 of 20 at both grades | same RTL | 98.4%, 98.0%; 27 of 30, 20 of 20 | signoff-11 |
| gate-level simulation, RTL match, equivalence, routing, DRC, LVS | bench on the netlists; netlist equals the RTL; no router or deck marker | passed | passed | passed | signoff-11 |

Figures marked estimate rest on the SRAMs' typical-only views or on the
SRAM power that the specification assumes. Sign-off's power adds the
limits' fixed SRAM figures (15.0 mW) to the views' power, which no clock
rate changes. The 900 MHz setup figure is that of a layout closed at 1 GHz.

## Closed and open

Closed in release 3.0: the 1 GHz grade's locked limits and configuration
(`signoff/jdec_1ghz.toml`, with `design_1ghz.json`, design.json with the
core clock at 1.0 ns, written and checked by scripts/grade_design.py), what
both grades share in `signoff/parts/jdec_block.toml`, and the function
constraints' period and crossings' bound by grade (`CORE_PERIOD_PS`, an
error when unset); release 2.0's layout measured at 1.0 ns (speed-1,
`make speed-report`); the plan in the specification (section Speed grades)
and its review (design review, rows S1 to S8); the flow closed at 1 GHz
(flow/grade.tcl), with the pins placed from release 2.0's pin map
(flow/pin_map.txt, `make check-pins` in CI), the global route's M2 setting
at the AC value SRAM's corner and the inputs' buffers kept (runs/speed.rst);
the power breakdown at both grades; hand-off SDC for each grade and the
timing models compared at 1.0 ns; `make signoff` running both
configurations. Also closed: every reStructuredText file renders (`make
check-docs` in CI), make names FLOW_HOME when it is unset, the clock gate
count reads 30 in all wherever it is given, the register port's unit bench
catches mutant 12 (`make unit-mutants`), and mutants 12, 31 and control
mutant 98 are analysed (runs/mutants.rst). The RTL and the locked bench are
release 2.0's.

Open, each with its figure and cause:

- Three mutants survive the top-level bench in signoff-11 at both grades,
  as in signoff-9 and signoff-10 (27 of 30, above the 85% bar), and control
  mutant 98 survives (19 of 20, above the 70% bar), where signoff-9 set it
  aside on the same RTL (runs/mutants.rst):
  - Mutant 17, as in every release: a decoder write to working register 1
    that leaves the coefficient's nonzero flag clear, which no input can
    show at the ports (specification, section Scan types).
  - Mutant 12 clears bit 4 of DC table 1's length-6 Huffman count on every
    table write. Only a register write of a count of 16 or more to that
    entry and its read-back show it, since an 8-bit DC table has at most 12
    codes, and no locked case writes one. The register port's unit bench now
    fills every entry with ones and zeros and catches it (`make
    unit-mutants`, in CI); the locked top-level bench still does not.
  - Mutant 31 inverts a constant in the entropy decoder's DC pending count,
    in a term that is read only in a state where both forms are 0, so no
    input shows it (from a reading of the RTL, with no proof). The entropy
    unit bench passes on it.
  - Control mutant 98 lets the cache start on an operation kind of none.
    The register file never starts with that kind (`make prove-start-kind`
    proves it), so no input shows it. Sign-off's own analysis of it ended
    undecided at its time limit in signoff-10 and signoff-11, on a loaded
    machine, and finished in signoff-9; its logs of signoff-9 are gone, so
    the cause is likely but not shown.
- Sign-off set aside three mutants in the gate logic (the enables of a
  cache group gate, of the quantization gate and of the AC value gate stuck
  at 1). A gate that opens on more
  edges changes only power, which no functional test sees; the gate enable
  check fails on an enable that misses a load, not on one that is wider.
- The SRAM part of the saving rests on the SRAMs' views, which charge every
  clock edge alike; a compiled SRAM draws far less on an edge with its chip
  enable low, so the saving is an estimate and likely an upper bound.
- Sign-off's power adds the limits' fixed SRAM figures, which count the two
  line buffers at 1.2 mW, where the requirements give 0.6 mW to macros other
  than the coefficient macros: 1.2 mW high, on the safe side for power and
  IR drop (design review P10).
- `m_axi_aresetn` asserted alone during a fill loses the outstanding R beats,
  so the scan waits until ABORT (design review P4). The specification has the
  chip assert it only with `rst_n`; the function and the locked bench stay
  as release 1.1's.
- Two outcomes of the bus-error table are specified but not tested at the
  ports: an error response in the very cycle that ABORT is taken, and one on
  a read still queued in the AXI4 manager at a normal end. The bench is
  locked, so they stay listed.
- The shorter-code chain has settled before a scan can start only because
  the register port takes more than 15 core cycles between performed
  accesses at the specified clocks; with a 5 ns core clock the register
  port's unit bench shows 12. This held in release 1.1 too.
- In a scan capture cycle each clock gate follows its functional enable, so
  pattern generation must model the gates; the project has no pattern
  generation.
- The power breakdown leaves 0.5% of the pins without simulated activity
  (the SRAMs' read data and the cells fed only from it), about 0.02 mW. Its
  AXI4 manager enable duty (90%) comes mostly from flops that sample the
  response pins while the bench drives random response fields.
- The timing models' delay arcs are nominal: a chip that does not derate the
  block's outputs reads the earliest output change up to 21.6 ps late at SS,
  which is optimistic for hold (integration notes, Timing models against the
  routed block). 30 data ports have no arc, and 7 of the 12 `scan_in` pins
  carry checks against `reg_clk` that the constraints do not.
- The IR figure rests on each bump landing on a 16 um pad over its strap;
  with one feed point a bump release 3.0 reads 1.52% on VDD and 1.06% on
  VSS at 1 GHz (ir-single-12, `make ir-single IR_GRADE=jdec_1ghz`), against
  1.53% and 1.00% for release 2.0 at 900 MHz (ir-single-11) and 2.97% and
  2.08% for release 1.1's layout. It was not run at 900 MHz on release
  3.0's layout, where the power is lower.
- The 1 GHz grade closes on SLVT cells at SS with typical-only SRAM views:
  the AC value memory's reads into the front end (36.1% SLVT there) and the
  IDCT accumulators carry the least slack at 1.0 ns, and both rest on the
  SRAMs' estimated read times. The RTL reserves of the plan (specification,
  Speed grades) were not needed and are not built or tested.
- The speed report (`make speed-report`) loads both corners in one session
  and reads setup about 2 ps lower than sign-off on the same layout.
- Most figures in the integration notes that name signoff-9 or route-11
  (clock arrivals, scan chain lengths, pin and strap checks) were read on
  release 2.0's layout and were not measured again on release 3.0's.
- Sign-off's DRC deck ran on a sample of the die's windows. ASAP7 has no LVS
  deck, so LVS traced the metal to the cells' pins without extracting
  devices, and it has no antenna rules. The SRAMs have empty layouts and
  typical-only timing views, so paths through them, their power and the IR
  drop are estimates.
- Sign-off's rtl check rests part of its compare points on random
  simulation rather than a proof.
- The delivered parasitics are the flow's own extraction, with more wire
  capacitance than sign-off's, so the flow's own timing reads a few ps worse
  than sign-off's.
- Two scan input pins, `scan_in[3]` and `scan_in[9]`, sit on the M4 track
  next to another pin (48 nm apart, against 96 nm elsewhere).
- A band outside the specification's scan type table is undefined, and an
  AC refinement band with Se / 8 below Ss / 8 does not end until ABORT
  (from a reading of the RTL, not simulated).
- The cell count is about twice the plan's estimate, so the outline is
  423 x 106 um rather than the trial 354 x 88 um.
- DC refinement scans run at 3.5 cycles a block (`FIGURE
  dc_refinement_block_cycles`), below the plan's one a cycle: two working
  registers and the four-cycle cache read, both fixed by the requirements,
  allow two block loads in flight.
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
| constraints by mode and grade | jdec_func.sdc (900 MHz), jdec_func_1ghz.sdc (1 GHz), jdec_shift.sdc |
| timing models against the routed netlist at 1.0 ns | model_compare.rst |

doc/integration.rst tells the chip team how to place and connect the block,
and doc/memory_map.rst lists every macro with its place.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit testbenches, sign-off's lock,
design, bench, coverage and mutant checks on the RTL, the flow from
synthesis through global placement with its checks, equivalence of that
netlist with the RTL, the early sign-off on the placed design, the
project's own checks with their fault tests (the clock gate check among
them), and ends with a pass and fail count. In a clean clone of commit
a4995fb with an empty HOME it gave "ci: 34 passed, 0 failed" in 47 minutes
on a machine loaded with a sign-off run (ci-3; 21 minutes unloaded for
release 2.0).

`make signoff` builds every stage to GDS, the layout picture and the
hand-off views, runs the whole sign-off of each speed grade's
configuration, one after the other, and then the project's own checks
on the routed layout (the power breakdown and the power saving, the clock
gate check, the worst-path report and the bus-error hand mutants among
them); the sign-off run counts as passed only on SIGNOFF PASS. `make signoff
SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.
It took 4 h 11 min in signoff-11, on 15 cores shared with the release runs
and CI. Stages are
redone when their sources' content changes. Other targets: `make place`,
`make route`, `make gds`, `make eco`, `make layout-picture`, `make
handoff`, `make power-breakdown`, `make power-breakdown-1ghz`, `make
check-power-saving`, `make speed-report` (the speed record's tables, from a
sign-off run's parasitics), `make check-pins`, `make check-grade-design`, `make power-release-1.1`
(release 1.1's layout rebuilt from its commit and its breakdown), `make
check-gate-enables`, `make ir-single`, `make bus-error-mutants`, `make
report-paths`, `make flow-pictures`, `make checks`, `make unit-tests`, `make
model-test`, `make mutant-proof`, `make prove-start-kind`, and `python3 -m
model.gen_cases --out tests/cases` to regenerate the cases.

Tools needed: the sign-off command `signoff` (the project's sign-off; only
its SIGNOFF PASS counts as signed off), Verilator, OpenROAD, KLayout, Yosys
with SymbiYosys and Z3 (for the start-kind proof), GNU patch, Python 3 with
Pillow and pytest, and the synthesis, place-and-route, simulation and
equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `jdec` |
| tb/ | top-level testbench, unit testbenches, macro and cell models |
| model/ | Python reference model and the encoder for the test images |
| tests/cases/, tests/faults/ | test cases generated by the model; patches and edits for copies of the RTL that checks must catch |
| eco/ | where an ECO's patches to the RTL and the bench go; empty between ECOs |
| doc/ | specification, interface, memory map, design review, integration notes, release |
| constraints/ | timing constraints by mode, clock and interface |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finish, the ECO stage, hand-off |
| tools/ | tool command lines, the synthesis script, the mutant proof |
| scripts/, checks/ | the project's own checks and reports |
| signoff/ | the sign-off configuration of each speed grade, what they share, the specification's limits, open items |
| runs/ | run table and run records |
