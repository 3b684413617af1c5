# Aljanah-JDEC

Aljanah-JDEC is the progressive JPEG decoder block of a TV application
processor. Software parses the headers and programs one scan at a time; the
block decodes each scan's entropy-coded segment into a whole-image
coefficient store in DRAM through a 128-block tile cache, and an output pass
then dequantizes, transforms and upsamples every block and streams 4:4:4
YCbCr MCU tiles. It is hardened flat as one level, `jdec`, on ASAP7, with
about 102,000 cells and 15 SRAM macros, and one layout is sold at two core
clock grades, 900 MHz and 1 GHz.

![Routed layout of release 3.3 (route-21): M2 to M7, SRAM outlines in black, west edge on the left](doc/images/layout.png)

**Release 3.3, commit e7fd595 (RTL and layout of deb574b): SIGNOFF PASS at
900 MHz and at 1 GHz (signoff-21).** Release 3.3 mends the cycles that
dense AC refinement blocks still lost in the coefficient cache when their
correction bits were spread over 3 to 8 fetched beats (up to 1.29 cycles a
bit in release 3.2). The cache's bank group of a beat now follows the beats
of consecutive blocks around the four groups, and the drain reads only the
beats that a refinement block changed, sending an unchanged beat inside the
burst with zero strobes. The bench has sixteen new dense shapes, with
random and with all-one correction bits, in a case of their own whose
passes at read latencies 4 and 20 end the formats and padding runs; they
fail on release 3.2's RTL and read 1.0 cycle a bit now. Global routing
keeps less of M4 back, and synthesis aims 1% rather than 5% past the
layout's derate, so that the larger netlist fits the floorplan check
(runs/release_3_3.rst). `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of e7fd595 rebuilt the layout (route-21, the same netlist and
parasitics as signoff-20's) and gave SIGNOFF PASS for `signoff/jdec.toml`
and for `signoff/jdec_1ghz.toml` (27 passed each), then ran the project's
checks on that build (all nineteen passed; the make run ended "signoff:
21 passed, 0 failed"). An earlier run on deb574b
(signoff-20) had failed at 1 GHz on the gate-level simulation alone, when
the dense shapes still made the back_to_back run 1.3 ms long; commit
f55e17d, the bench split, changed no design, constraint or flow file. The
commit after e7fd595 adds the run's records and documents.

Release 3.2 (commit 9f23d8a, signoff-18) mended two block-change losses in
AC refinement scans. Release 3.1 (commit a6b3680, signoff-13) mended five port-level defects.
Release 3.0 (commit a4995fb, signoff-11, release-5 and release-6) added the
1 GHz grade with release 2.0's RTL. Release 2.0 (commit 6b20e82, signoff-9
and release-4) is rebuilt with `git checkout 6b20e82 && make signoff`; it
added 25 clock gates for power. Release 1.1 (commit 35e08fa, signoff-7 and
release-3) added STATUS.BUS_ERROR as a functional ECO on release 1.0's
layout, and is rebuilt with `git checkout 35e08fa && make signoff`. Release
1.0 is commit b376c23 (signoff-5, release-1). The ECO stage (flow/eco.mk,
flow/eco.tcl, scripts/eco_cones.py, eco/) and the mutant proof
(tools/mutant_wreg_proof.sh with tests/faults/mutant_wreg_nonzero.patch)
stay in the tree outside the build and CI: they run at commit 35e08fa
(release 1.1), and `make eco` without a patch in eco/ stops with a message.
Releases 3.2 and 3.3 needed no ECO, since they were laid out again.

## Targets and results

Figures at 1 GHz come from the run of `signoff/jdec_1ghz.toml` in
signoff-21, figures at 900 MHz from the run of `signoff/jdec.toml`, unless
the last column names another run. Both runs ended SIGNOFF PASS.

| target | specification | release 3.3, 1 GHz | release 3.3, 900 MHz | release 3.2, 1 GHz | from (release 3.3) |
|---|---|---|---|---|---|
| core clock, setup at SS | 1.0 ns (1 GHz), 1.111 ns (900 MHz), 0.63 V, 100 C | +19.5 ps at 1.0 ns (`bs_tvalid` into the front end's buffer) | +98.8 ps (`scan_in[4]` into the register port, path-delay group) | +16.5 ps | signoff-21 (slack), both modes at SS, TT and FF |
| hold | at SS, TT and FF, both modes | +11.5 ps at FF | +11.5 ps at FF | +11.7 ps at FF | signoff-21 |
| power at TT on the workload | at most 33.0 mW (1 GHz), 30.0 mW (900 MHz) | 30.3 mW (estimate) | 29.3 mW (estimate) | 30.0 mW | signoff-21 (power, goals) |
| power outside the SRAMs, by the project's breakdown | at least 15% below release 1.1 at 900 MHz | 10.79 mW | 9.96 mW, 50.1% below release 1.1's 19.98 mW | 10.56 mW | `make power-breakdown-1ghz`, `make power-breakdown`, `make check-power-saving` in signoff-21 |
| Huffman symbols | at most 2.0 cycles each | 2.0000 | 2.0000 | 2.0000 | bench run test=workload |
| correction bits | at most 1.0 cycle each | 1.0000 | 1.0000 | 1.0000 | same run |
| Huffman symbols, short blocks (an EOB alone, a coefficient and an EOB, a one-coefficient band, refinement blocks of new coefficients alone that end at Se) | at most 2.0 cycles each | 2.0000 | 2.0000 | 2.0000 | test=rates, worst of its twelve shapes at latencies 4 and 20 |
| correction bits, short blocks (2, 3, 4 and 5 bits in one fetch beat, 8 in four, 12 in eight) | at most 1.0 cycle each | 1.0000 | 1.0000 | 1.0000 | same test |
| correction bits, dense blocks (one or two bits more than beats, spread over 3, 4, 7 and 8 beats, random and all-one bits) | at most 1.0 cycle each | 1.0000 | 1.0000 | 1.2943 (8 bits over 7 beats, all ones; release 3.3's shapes on release 3.2's RTL) | test=formats (latency 4) and test=padding (latency 20), worst of the sixteen dense shapes (runs/release_3_3.rst) |
| output pass | at most 15.745 cycles a block | 15.745 | 15.745 | 15.745 | test=workload |
| DC refinement | at most 3.5 cycles a block | 1.5 | 1.5 | 1.5 | same run |
| IDCT columns | 4 | 4 | 4 | 4 | same run (CAPS register) |
| cache read latency | 4 cycles | 4 | 4 | 4 | `make check-cache-latency` |
| clock gates | every gated load under an open gate | 31, no load or chip enable behind a closed gate | same RTL | 31 | `make check-gate-enables` |
| cells | about 50,000 | 101,639 after synthesis (20,525 flops) | same netlist | 101,929 | signoff-21 (size) |
| die, pins | 423.36 x 105.84 um; release 2.0's pins and pin order | 44,808 um2; 790 pins as release 2.0 | same layout | 44,808 um2 | signoff-21 (goals), `make check-pins` |
| scan | 12 chains within 10% | 12 chains of 1,710 and 1,711 flops (20,525), shifted through on the routed netlist | same layout | 1,706 and 1,707 | `make check-scan`, `make check-floorplan` |
| static IR drop | at most 3% per rail | 1.14% on VDD, 0.97% on VSS | 1.13% on VDD, 0.96% on VSS | 1.01%, 1.00% | signoff-21 (ir), estimate |
| port budgets, crossings, slew, capacitance, fanout | see the specification | met | met | met | signoff-21 (sdc, electrical, clocks, constrained) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 98.6%, branches 98.0%; mutants 29 of 30 (survivor 13; one more proved equivalent), control mutants 20 of 20 (the cache start-kind mutant proved equivalent) | lines and branches the same; mutants 29 of 30 (survivor 13), control mutants 19 of 20 (the start-kind mutant undecided within sign-off's proof time; see Closed and open) | 98.6%, 98.0%; 27 of 30, 20 of 20 | signoff-21 |
| gate-level simulation | the bench on the netlists | passed; longest run test=errors, 1,009 s of the 20-minute limit | passed; longest run test=errors, 938 s | passed | signoff-21 (Verilator wall times in its logs) |
| RTL match, equivalence, routing, DRC, LVS | netlist equals the RTL; no router or deck marker | passed | passed | passed | signoff-21 |
| no control output unknown after reset | four-state simulation | none, through a clear, every scan and an output pass of two cases, RTL and routed netlist | same | same check | `make check-reset`, `make check-reset-netlist` in signoff-21 |

Figures marked estimate rest on the SRAMs' typical-only views or on the
SRAM power that the specification assumes. Sign-off's power adds the
limits' fixed SRAM figures (15.0 mW) to the views' power, which no clock
rate changes. The 900 MHz setup figure is that of a layout closed at 1 GHz.
Sign-off's lock check read no locked copy in the clean clone, so it stood
as not applicable there (27 checks passed rather than 28); `signoff lock`
in the working tree compares the limits with the locked ones.

## Closed and open

Closed in release 3.3: dense AC refinement blocks take one cycle a
correction bit wherever their bits lie; sixteen shapes in the bench's
dense_rates case, with one or two bits more than beats in bands of 3, 4, 7
and 8 beats, random and all-one bits, hold it at both grades through their
own goals, and a probe of 48 such shapes read 1.0 on every one
(runs/release_3_3.rst). Release 3.3 is signed off at both grades from one
`make signoff` in a clean clone (signoff-21). The
specification states the cache's beat-to-group map and the refinement
scans' written beats, and the integration notes state what release 3.2 left
slower. A band outside the scan type table is simply undefined.

Closed in release 3.2: refinement blocks of two to four correction bits in a
one-beat band take one cycle a bit, and refinement blocks that end by
placing a coefficient at Se take two cycles a symbol; each has shapes in the
rates test and a sign-off goal at both grades (runs/release_3_2.rst). The
specification's Rates section states the rates once and how the decoder's
reads, load queue and write-back give them, and the pending list is empty.
Release 3.2 was signed off from one `make signoff` in a clean clone.

Closed in release 3.1: the cache arbiter grants the fill's second beat only
to another bank group; an aborted output pass leaves nothing in the cache's
streams or the IDCT for the next one; an output pass or a scan with no
block ends with DONE; `pix_tlast` and `pix_tuser` load only with a beat.
The top-level testbench has five tests for them (refine_bands,
output_after_abort, empty_operations, reset_output, rates; tb/README.rst),
the reset check runs real operations, the entropy unit bench checks the
beats that each block writes back and catches sign-off's survivor 0 (`make
unit-mutants`), and the specification and interface settle ten points that
a reader could not (runs/release_3_1.rst, design review rows D1 to D4).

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
mutant 98 are analysed (runs/mutants.rst).

Open, each with its figure and cause:

- One mutant survives the top-level bench in signoff-21 at both grades
  (29 of 30, above the 85% bar; one more, an inverted bit of the chroma
  upsampler's line word, was proved equivalent). At 1 GHz all 20 control
  mutants are caught and the control mutant on the cache's start kind
  (control mutant 100) was proved equivalent; at 900 MHz the same mutant's
  analysis and proof printed nothing before their CPU limits, so it stood
  as a survivor and control mutants read 19 of 20, above the 70% bar. The
  project's start-kind proof (`make prove-start-kind`, among the project's
  checks) shows that no input can reach it (runs/mutants.rst,
  runs/release_3_3.rst). Mutant 0, which marks beat 7 of every block
  as changed, is now caught at the ports (test=formats in signoff-21), since a changed
  beat is written to DRAM.
  - Mutant 13 clears bit 4 of DC table 1's length-6 Huffman count on every
    table write. Only a register write of a count of 16 or more to that
    entry and its read-back show it, since an 8-bit DC table has at most 12
    codes, and no locked case writes one. The register port's unit bench
    fills every entry with ones and zeros and catches it (`make
    unit-mutants`); the locked top-level bench does not.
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
- Sign-off's gate-level simulation keeps a 20-minute limit a run. Its
  longest run in signoff-21 is test=errors (0.96 ms simulated at 1 GHz): 1,009 s at
  1 GHz and 938 s at 900 MHz, 16% under the limit; back_to_back, formats
  and padding took 507 to 633 s. A slower or busier machine could reach
  the limit. In signoff-20 the back_to_back run, which then ended with all
  28 rate shapes at two latencies, had no verdict within it at 1 GHz.
- The IR figure rests on each bump landing on a 16 um pad over its strap;
  with one feed point a bump release 3.1 reads 1.59% on VDD and 0.94% on
  VSS at 1 GHz (ir-single-13, `make ir-single IR_GRADE=jdec_1ghz` on
  route-13), against 1.52% and 1.06% for release 3.0 (ir-single-12), 1.53%
  and 1.00% for release 2.0 at 900 MHz (ir-single-11) and 2.97% and 2.08%
  for release 1.1's layout. It was not run on release 3.2's or 3.3's
  layout (route-21), where sign-off's drop at 1 GHz (signoff-21) is 1.14% on VDD and 0.97% on VSS, against
  release 3.2's 1.01% and 1.00%.
- The 1 GHz grade closes on SLVT cells at SS with typical-only SRAM views:
  the AC value memory's reads into the front end (36.1% SLVT there) and the
  IDCT accumulators carry the least slack at 1.0 ns, and both rest on the
  SRAMs' estimated read times. The RTL reserves of the plan (specification,
  Speed grades) were not needed and are not built or tested.
- The speed report (`make speed-report`) loads both corners in one session
  and reads setup about 2 ps lower than sign-off on the same layout. It was
  not run on releases 3.1 to 3.3.
- Most figures in the integration notes that name signoff-9, route-11 or
  signoff-10 (clock arrivals, scan chain lengths, pin and strap checks, the
  timing models against the routed block) were read on release 2.0's or
  3.0's layout and were not measured again on release 3.3's; `make
  handoff` in signoff-21 wrote build/handoff/model_compare.rst for route-21,
  which the notes do not yet quote.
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
- A band outside the specification's scan type table is undefined.
- The cell count is about twice the plan's estimate, so the outline is
  423 x 106 um rather than the trial 354 x 88 um.
- DC refinement scans run at 1.5 cycles a block (`FIGURE
  dc_refinement_block_cycles`), below the plan's one a cycle: a working
  register decodes a block's bit in one cycle and takes its next block two
  cycles later, so each register needs three cycles a block.
- Synthesis maps for timing over the whole netlist, so units whose RTL did
  not change move with the rest: the IDCT took 3,487 more cells in release
  3.2 than in 3.1, and 620 more again with release 3.3's RTL at the old
  synthesis margin.
- The placed cells and macros fill 57.95% of the frozen core (route-21),
  0.05 points under the floorplan check's 58%. Release 3.3's netlist at the
  old synthesis margin filled 58.36%, and the margin was cut from 5% to 1%
  past the layout's derate to fit; a further growth of the netlist will
  need the outline, the margin or the check looked at again.
- The five new top-level tests also end five existing runs, since sign-off
  takes at most twelve runs. `refine_bands` shows the arbiter fault of
  release 3.0 in only 2 of its 17 scans, always the same two words, so a
  partial mend could pass it; the cache unit bench fails 9 of its 24 scans
  on that fault.
- The reset check runs the greyscale and the 4:2:0 resident cases only, with
  OKAY responses in order; it does not cover ABORT, a reset during an
  operation, 4:2:2 and 4:4:4, restarts or long `pix_tready` stalls in four
  states, and on the RTL an unknown `if` or `case` condition resolves
  silently (the netlist run is stricter). A clock gate closed during reset
  shows only in its random two-state starts.
- The entropy unit bench's hazard checks were seen to fail on copies
  without their guards while the bench still loaded the working register
  a cycle early (design review D2). Release 3.2 widened its load check to a
  beat freed in its block's settle cycle; the checks pass on the RTL, and no
  fault copy was run against the new load queue.
- Setup at 1 GHz has +19.5 ps at SS in signoff-21, from `bs_tvalid` into
  the front end's buffer; the flow's own worst path is +15.2 ps (route-21),
  with synthesis now aiming only 1% past the layout's derate. The AXI4 manager's counts behind `m_axi_arready` and
  `m_axi_awready` needed an RTL change to close at 1.0 ns with this netlist
  (runs/release_3_2.rst).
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
e7fd595 with an empty HOME it gave "ci: 33 passed, 0 failed" in 39 minutes
(ci-10), beside signoff-21's project checks.

`make signoff` builds every stage to GDS, the layout picture and the
hand-off views, runs the whole sign-off of each speed grade's
configuration, one after the other, and then the project's own checks
on the routed layout (the power breakdown and the power saving, the clock
gate check, the worst-path report and the bus-error hand mutants among
them); the sign-off run counts as passed only on SIGNOFF PASS. `make signoff
SIGNOFF_FLAGS=--record` also writes the run's figures to runs/signoff.csv.
It took 3 h 47 min in signoff-21, on 15 cores shared with CI for about 40
minutes of its project checks. Stages are redone when their sources' content changes. Other targets: `make place`,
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
