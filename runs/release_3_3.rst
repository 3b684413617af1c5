Release 3.3: dense refinement blocks in the coefficient cache
=============================================================

Release 3.2 still lost cycles on dense AC refinement blocks, with more
correction bits than fetched beats, whose bits were spread over bands of 3
to 8 beats: up to about 1.3 cycles a correction bit, some shapes slower
than in release 3.1. The cause was in the coefficient cache, and both parts
of it were mended there (commit ebd61a3). The rates test gained sixteen
shapes that fail on release 3.2's RTL and pass on release 3.3's (commit
3591f39). Global routing of the new netlist needed M4 to keep less
capacity back (commit 28ba7a6), and synthesis a smaller timing margin to fit
the floorplan check (commit 1e34dcd); route-21 is the layout of release 3.3.
The bench's dense shapes then moved to a case of their own (commit
f55e17d), and signoff-21 signed release 3.3 off at both grades.

Cause
-----

A block becomes current only with the seal of the block before it in the
same working register, and the cache takes a seal only when its drain is
free. In a dense refinement block of n fetched beats, which takes n + 1 or
more decoder cycles, the cache serves n reads, n fills, a write-back of
each changed beat and, before release 3.3, a drain read of every beat of the
band. Each of the four bank groups takes one access a cycle, in the order
read, fill, write-back, drain. A counting monitor bound to the cache in the
bench (scratch, not committed) read, on release 3.2's RTL and the long scan
of four bits in band 1-23 with random bits, 382 drain grants in 619 cycles
of drain requests: 138 lost to a read or a fill and 99 to a write-back.

Two things made the streams meet:

- Beat b of slot s sat in group (b + s) mod 4. A stream that walks a
  block's beats at one a cycle thus stepped back by n - 2 groups at every
  block change (for n other than 1 and 5), onto the group of a stream
  behind it, and the lowest-priority drain lost that cycle, again and
  again.
- The drain read every beat of the band from the cache, although a
  refinement block leaves most beats as fetched, and the write-back of
  scattered changed beats took the groups that the drain needed next.

Mend
----

- The group of beat b of slot s is now (b + s * n) mod 4, with n the
  operation's beats a block (8 in the output pass), one function
  (``cache_group`` in ``jdec_pkg``) for the read, fill, write-back, drain
  and output streams. Consecutive blocks' beats follow one another around
  the groups, so a stream moving at one beat a cycle keeps its group phase
  across block changes. For n = 1 and 5 the map is the old one.
- The seal carries the block's mask of changed beats (``sb_mask``). An AC
  refinement block's burst runs from its first to its last changed beat, a
  block with no changed beat writes nothing, and the drain sends an
  unchanged beat inside the burst with zero strobes and no group read.
  DRAM holds every beat as it was fetched, so the values written are those
  of release 3.2.

The map was tried alone, and then with the drain mask, on a scratch probe of 48 dense shapes (the
reported shapes, and a sweep of bands of 2 to 8 beats with 1 to 4 bits more
than beats, spread evenly, about half of the bits 1, and some with every bit
1), through the rates test with ``+case``: release 3.2 read 1.0 to 1.2943
cycles a bit; the new map alone 1.0 to 1.0938; the map and the drain mask
1.0000 on every shape at latencies 4 and 20. Giving the drain priority over
the write-back instead (also tried) brought the random-bit shapes to 1.0 to
1.0482 but the all-ones shapes to 1.4974, where the write-back starved.

The benches changed with the interface: the cache unit bench hands back
refinement blocks that skip beats inside their span or change none; the
entropy unit bench expects the changed span and checks ``sb_mask`` (it
fails, 413 errors over its three seeds, on a copy of the RTL whose mask
always marks beat 7); the top bench's error pass puts the third AC
refinement scan's error on the last write response by the words that a
clean run of the same packet wrote, since that count now depends on the
data.

Tests
-----

The rates test gained sixteen dense shapes (tb/README.rst, Figures), each
run with random correction bits (``_half``) and with every bit 1
(``_all``). Release 3.2 is the bench of commit 3591f39 built with the RTL of
commit cb9e7f5 (release 3.2's), release 3.3 the same bench with its own RTL,
both in the two-state simulator (``+test=rates``). Each figure is the same
at read latencies 4 and 20.

=============================== ================ ============ ============
shape                           history at k     release 3.2  release 3.3
=============================== ================ ============ ============
dense_3_beats_4_bits half, all  1, 8, 15, 23     1.1875,      1.0000,
                                                 1.0755       1.0000
dense_3_beats_6_bits half, all  1, 8, 15, 16,    1.0000,      1.0000,
                                22, 23           1.0000       1.0000
dense_4_beats_5_bits half, all  1, 8, 15, 16, 24 1.1583,      1.0000,
                                                 1.0000       1.0000
dense_4_beats_6_bits half, all  1, 8, 15, 16,    1.0330,      1.0000,
                                24, 31           1.0000       1.0000
dense_7_beats_8_bits half, all  1, 8, 16, 24,    1.2253,      1.0000,
                                31, 39, 47, 55   1.2943       1.0000
dense_7_beats_9_bits half, all  1, 8, 15, 16,    1.0995,      1.0000,
                                24, 32, 39, 47,  1.1725       1.0000
                                55
dense_8_beats_9_bits half, all  1, 8, 16, 24,    1.2141,      1.0000,
                                32, 40, 48, 56,  1.0521       1.0000
                                63
dense_8_beats_10_bits half, all 1, 8, 15, 16,    1.1062,      1.0000,
                                24, 32, 40, 47,  1.0750       1.0000
                                48, 56
twelve earlier shapes           as release 3.2   2.0000 S,    2.0000 S,
                                                 1.0000 B     1.0000 B
=============================== ================ ============ ============

Figures are cycles a correction bit except where S marks cycles a symbol.
The three-beat band with six bits, and the all-ones four-beat shapes, met
1.0 on release 3.2 too; they stay as guards. The workload run keeps 2.0000
cycles a symbol, 1.0000 a correction bit, 1.5 a DC refinement block and
15.745 a block in the output pass. The twelve runs that sign-off takes
pass, and took 18.0 s together in the two-state simulator; the rates test
needs about 1,135,000 cycles, so its watchdog is now three budgets.
``make unit-tests`` and ``make check-rate-stall`` were run in the working
tree (see below for their results in signoff-19).

Layout
------

========= ======= =============== ======== ======== ======= ======== ==== ============
run       commit  stage           WNS (ps) TNS (ps) hold    overflow DRC  design area
                                                    (ps)                  (um2)
========= ======= =============== ======== ======== ======= ======== ==== ============
route-18  ebd61a3 global route    n/a      n/a      n/a     1        n/a  n/a
route-19  28ba7a6 finish          +18.47   0        +12.20  0        0    n/a
route-20  draft   finish          +13.70   0        +11.92  0        0    n/a
route-21  draft   finish          +15.18   0        +11.67  0        0    n/a
========= ======= =============== ======== ======== ======= ======== ==== ============

route-18 and route-19 ran in the working tree, route-20 and route-21 in
clones with the synthesis derate changed (route-20 at 1.05, not committed);
the figures are the flow's own timing at 1.0 ns and SS, and n/a marks what
was not run or not read.
route-18 stopped at global routing: one M4 edge (capacity 57, usage 58) at
the north end of bank group 0's pin channel, in the die's top row of
gcells, stayed a track over through every incremental round. With M4
keeping 0.05 of its capacity back instead of 0.10, route-19's global route
had no overflow and +8.73 ps of setup after repair, and detailed routing
ended with no violation. Synthesis counted 103,610 cells (release 3.2:
101,944 by the same count).

The CI run on commit 178eaea (ci-7) then failed the project's floorplan
check: the placed cells and macros filled 58.36% of the frozen core (24,825
um2 of 42,541), over its 58% (release 3.2: 57.91%). Of the 134 um2 that
synthesis added, about 84 um2 are the entropy decoder's and the cache's
(the seal mask, the drain's mask and the group selects) and 57 um2 the
IDCT's, whose RTL did not change. A ``make signoff`` on that commit
(signoff-19) was stopped in its first sign-off run. Synthesis had aimed 5%
past the layout's late derate; with 1% past (``set_timing_derate -late
1.06``, commit 1e34dcd), the margin that its short estimate of the adder
chains needs, it gives 101,654 cells and 22,189 um2 with macros (192
less), and route-21 fills 57.95% after placement, routes with no overflow
or violation and keeps +15.18 ps at 1 GHz. At 1.05 (route-20) the fill was
57.87% and the slack +13.70 ps. The memory map and the layout picture of
release 3.3 come from route-21; its macros sit 0.4 to 0.7 um east of
route-17's.

CI
--

ci-8 is ``.ci/run`` in a clean clone of deb574b with an empty HOME, beside
signoff-20: "ci: 33 passed, 0 failed" in 38 min 19 s. ci-9, the same on
f55e17d (the bench split), gave "ci: 33 passed, 0 failed" in 41 min. ci-7, the same on
178eaea, had given "ci: 32 passed, 1 failed", the miss being
check-floorplan at 58.4%. route-21's DEFs (global placement and final)
and signoff-20's build are identical byte for byte.

Sign-off
--------

signoff-20 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
deb574b, with FLOW_HOME set and nothing else prepared, beside ci-8 for its
first 40 minutes. It built route-21 (identical to the working build), ran
both configurations and then the project's checks::

    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL jdec_1ghz (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 1 GHz gatesim item that failed::

    final/test=back_to_back: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The back_to_back run then ended with the rates test over all 28 shapes at
read latencies 4 and 20, 1.315 ms of simulated time; at 900 MHz its four
gate-level runs took 1,180 s each, 20 s inside the limit, and at 1 GHz they
were still in the dense shapes at the limit. Commit f55e17d moves the dense
shapes to the dense_rates case, whose latency-4 and latency-20 passes end
the formats and padding runs (0.564 and 0.653 ms; back_to_back 0.598 ms, in
the two-state simulator at 1.111 ns). gatesim-22 is ``signoff run
signoff/jdec_1ghz.toml --only bench,gatesim,goals`` with that bench on a
copy of signoff-20's build: its session stopped before it gave a verdict,
and signoff-21 took its place.

Worst paths::

    setup/func/SS 0.098837 ns (at least 0), scan_in[4] to u_regport.request_data[11]$_DFF_P_/SI   (900 MHz)
    setup/func/SS 0.019509 ns (at least 0), bs_tvalid to u_bsfe.buf_data_q[16]$_DFFE_PP_/D   (1 GHz)
    hold/func/FF 0.011548 ns (at least 0), u_csr.access_address[3]$_DFFE_PP_/QN to u_csr.access_address[4]$_DFFE_PP_/SI

========================== ============== ============== ==============
figure                     3.3, 1 GHz     3.3, 900 MHz   3.2, 1 GHz
========================== ============== ============== ==============
setup at SS                +19.5 ps       +98.8 ps       +16.5 ps
hold at FF                 +11.5 ps       +11.5 ps       +11.7 ps
power at TT, workload      30.27 mW       29.28 mW       30.03 mW
IR drop, VDD and VSS       1.14%, 0.97%   1.13%, 0.96%   1.01%, 1.00%
cells after synthesis      101,639        same           101,929
cell area                  17,490 um2     same           17,577 um2
lines, branches            98.6%, 98.0%   same           98.6%, 98.0%
mutants, control mutants   29/30, 20/20   29/30, 20/20   27/30, 20/20
gate-level simulation      failed         passed         passed
========================== ============== ============== ==============

Mutant 13 survives as before; mutant 0 is now caught by test=padding, and
mutant 6 (an inverted bit of the chroma upsampler's line word) was proved
equivalent. The power breakdown read 9.964 mW outside the SRAMs at 900 MHz
(50.1% below release 1.1's 19.984 mW) and 10.792 mW at 1 GHz. All nineteen project checks passed: the make run ended
"signoff: 20 passed, 1 failed", the miss being the 1 GHz sign-off run. The
whole ``make signoff`` took 3 h 53 min.

signoff-21: release 3.3 at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff-21 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
e7fd595 (the bench of f55e17d, the design, constraints and flow of deb574b)
with an empty HOME and FLOW_HOME set, alone on the machine for its two
sign-off runs. The flow rebuilt route-21 in about 10 minutes: its netlist,
parasitics, abstract, timing views and constraints in build/handoff are
identical byte for byte to signoff-20's, and so are its placement and
final DEFs. The two GDS files have the same size and differ in 1,230 bytes,
all within the first 3.8 MB of 197 MB; which records those bytes belong to
was not read. Both configurations passed::

    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jdec_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure in runs/signoff.csv is signoff-20's again (setup +98.8 and
+19.5 ps, hold +11.5 ps, power 29.278 and 30.269 mW, 101,639 cells, cell
area 17,490 um2); the run added the two dense goals' figures,
``bench_short_correction_bit_cycles_dense_latency4`` and ``_latency20``,
1.0 at both grades.

The gate-level runs' wall times, from the simulator's last line in each
log (the longest of the four runs of a test)::

    test            simulated   900 MHz    1 GHz
                    at 1 GHz
    errors          0.96 ms     938 s      1,009 s
    padding         0.64 ms     563 s        633 s
    restarts        0.59 ms     564 s        624 s
    back_to_back    0.59 ms     537 s        582 s
    formats         0.55 ms     507 s        531 s
    workload        0.19 ms     176 s        179 s

test=errors, untouched by the split, is now the longest, 191 s under the
20-minute limit at 1 GHz.

Mutants: the draw is signoff-20's. Survivor 13 stays at both grades (29 of
30). Control mutant 100, ``op_kind != OP_NONE`` stuck at 1 in the cache's
start condition (control mutant 98 of an earlier draw, runs/mutants.rst),
was proved equivalent at 1 GHz, as at both grades in signoff-20: the
set-aside analysis (``spread100``, PDR) proved it after 24.5 s of its 35 s
of CPU (25.7 s and 26.9 s in signoff-20). At 900 MHz
both its logs, ``spread100.log`` and ``proof100.log``, are empty: neither
printed a result before its CPU limit, so it stood as a survivor and
control mutants read 19 of 20 there (20 of 20 at 1 GHz). The start-kind
proof among the project's checks passed in the same run.

The project's checks then ran on the same build, beside ci-10 for their
first 40 minutes. All nineteen passed, and the make run ended "signoff: 21
passed, 0 failed". The power breakdown read 9.964 mW outside the SRAMs at
900 MHz (50.1% below release 1.1's 19.984 mW) and 10.792 mW at 1 GHz, as in
signoff-20. The whole ``make signoff`` took 3 h 47 min.

ci-10 is ``.ci/run`` in a clean clone of e7fd595 with an empty HOME:
"ci: 33 passed, 0 failed" in 38 min 48 s.

Not run on release 3.3: ``make ir-single``, ``make speed-report`` and the
``--release`` runs.
