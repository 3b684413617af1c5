Release 3.0
===========

Release 3.0 was signed off at both speed grades from fresh clones with an
empty build folder and an empty HOME, on machines of 15 cores and 47 GB.
signoff-10 ran beside CI (ci-2) and other checks of the same layout, and
its machine was replaced before the project's checks ended. signoff-11
repeated it on a new machine, beside the release runs and the power
breakdowns (power-4, power-5).

signoff-10: make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 3c5e1e8:
synthesis and every layout stage to GDS (grade-6, the same DEF as the
draft run, byte for byte), the layout picture, the hand-off views, the
sign-off of ``signoff/jdec.toml`` and then of ``signoff/jdec_1ghz.toml``,
and the project's checks. Both sign-off runs gave SIGNOFF PASS. At 900 MHz::

    PASS  slack        36 of 36 items passed, 1670 s
    PASS  power        4 of 4 items passed, 2542 s
    PASS  ir           2 of 2 items passed, 3646 s
    PASS  mutants      2 of 2 items passed, 4291 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=94079 die_area_um2=44808 core_area_um2=42541 cell_area_um2=16129 ... power_mw=27.867 period_ns=1.111 setup_slack_ns=0.15843 hold_slack_ns=0.011978 ...
    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

At 1 GHz::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 1762 s
    PASS  slack        36 of 36 items passed, 1778 s
    PASS  power        4 of 4 items passed, 2120 s
    PASS  ir           2 of 2 items passed, 2723 s
    PASS  drc          3 of 3 items passed, 4293 s
    PASS  mutants      2 of 2 items passed, 4444 s
    PASS  clocks       13 of 13 items passed, 4526 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... synth_cells=94079 ... power_mw=28.763 period_ns=1 setup_slack_ns=0.047427 hold_slack_ns=0.011978 ... max_delays_ns=1 ...
    SIGNOFF PASS jdec_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed in both runs (size, structure, design, placement,
coverage, crossings, equiv, lvs, grid, parasitics, corners, rtl, gatesim,
macros, routing, exceptions, constrained, sdc). The clone has no locked
copy beside it, so the lock check had nothing to compare there; ``signoff
lock`` in the project's own checkout passed. The runs wrote their figures
to runs/signoff.csv, which commits f5abca8 and 747426a hold.

======================================= ============================ =============== ===============
figure                                  limit or target              1 GHz           900 MHz
======================================= ============================ =============== ===============
power at TT, workload                   at most 33.0 / 30.0 mW       28.8 mW         27.9 mW
setup, function, SS / TT / FF           met                          +47.4 / +141.5  +158.4 / +252.5
                                                                     / +185.6 ps     / +296.6 ps
hold, function, SS / TT / FF            met                          +34.0 / +19.1 / +12.0 ps (both)
hold, shift, FF                         met                          +12.0 ps        +12.0 ps
IR drop, VDD / VSS                      at most 3%                   0.96% / 0.99%   0.95% / 0.98%
cells after synthesis                   about 50,000                 94,079          94,079
die                                     at most 44,808.5 um2         44,808 um2      44,808 um2
lines, branches                         at least 90%                 98.4%, 97.9%    98.4%, 98.0%
mutants, control mutants                85%, 70%                     27 of 30,       27 of 30,
                                                                     19 of 20        19 of 20
======================================= ============================ =============== ===============

Mutants 12, 17 and 31 survived at both grades, as in signoff-9, and
control mutant 98, which signoff-9 had set aside (runs/mutants.rst).

Of the project's checks, signoff-10 passed the floorplan, capture, reset
(RTL and netlist), Vt, cache latency, scan, clock tree, hand-off, memory
map, rate stall and start-kind checks. The power breakdown at 900 MHz then
stopped when the simulator's netlist bench crashed with a segmentation fault
in the workload run, while two other sign-off runs shared the machine, and
the machine was replaced before the rest had run.

signoff-11: make signoff again
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 747426a
(the commit that holds signoff-10's figures) with an empty build folder and
an empty HOME. It rebuilt the same layout (DEF and netlist equal to
signoff-10's and the draft run's, byte for byte) and gave SIGNOFF PASS for
both configurations, with the same figures: ``--record`` left
runs/signoff.csv unchanged::

    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jdec_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's checks then ran on the routed layout, and the last line read
"signoff: 20 passed, 1 failed" (the two sign-off runs and 18 of the 19
checks), 4 h 11 min after the start on a machine shared with release-5,
release-6, CI (ci-3) and the power trials. Among them: floorplan
(utilization 55.3%, 12 chains of 1,569 and 1,570 flops, 18,836 flops),
capture, reset on the RTL and the netlist, Vt (SLVT 10.5%; IDCT 23.1%,
front end 36.1%), cache latency 4, scan shift through every chain, clock
tree, hand-off (``compare_models: PASS``, the largest difference from the
nominal netlist +28.7 ps), memory map, rate stall (1.0156 cycles a
correction bit), the start-kind proof, 13 of 13 bus-error hand mutants, the
gate enables, the power breakdown at 900 MHz and at 1 GHz (8.538 and
9.268 mW outside the SRAMs), ``power_saving: PASS, outside the SRAMs
8.538 mW against 19.984 mW, 57.3% lower``, and the worst-path report
(setup +47.4 ps at SS at 1.0 ns, hold +12.0 ps at FF, as sign-off).

The power breakdown's fault copy failed: its run with the ports' activity
alone stopped on the function constraints' missing core period, not on the
activity share it must show. Commit 4aa1daf passes the period, and ``make
power-breakdown-fault`` then passed in the same clone on the same build,
after a pull of a4995fb::

    power_breakdown: FAIL: the parasitics file is empty (build/power/fault/empty.spef)
    power_breakdown: FAIL: only 0.00% of the pins have activity from build/power/fault/ports.saif

Both sign-off runs and every project check have therefore passed on
release 3.0's layout, but not all in one run of ``make signoff``.

release-5 and release-6: the release bars
-----------------------------------------

``signoff run signoff/jdec.toml --release --out build/signoff/release-5 -j 4``
and then ``signoff run signoff/jdec_1ghz.toml --release --out
build/signoff/release-6 -j 8`` ran in a fresh clone of 7b0bb1f with an empty
HOME, on signoff-11's build (the same layout), partly beside signoff-11's
1 GHz run and its project checks. release-5 took 2 h 7 min and release-6
1 h 16 min, and both gave SIGNOFF PASS with nothing open::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check held each run's figures to those signoff-10 wrote. The
mutant verdicts were those of signoff-11: survivors 12, 17, 31 and control
98 (runs/mutants.rst).


Release 2.0
===========

Both runs of release 2.0 started from a fresh clone with an empty build
folder and an empty HOME, one after the other in the same clone, on a
machine of 15 cores and 47 GB.

signoff-9: make signoff
-----------------------

``make signoff`` ran in a fresh clone of 8b3a929 with ``SIGNOFF_FLAGS=--record``:
synthesis and every layout stage to GDS (route-11), the layout picture, the
hand-off views, the whole sign-off and then the project's checks on the
routed layout. The sign-off run gave SIGNOFF PASS::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    PASS  bench        16 of 16 items passed, 67 s
    PASS  slack        36 of 36 items passed, 876 s
    PASS  power        4 of 4 items passed, 1447 s
    PASS  clocks       13 of 13 items passed, 1833 s
    PASS  ir           2 of 2 items passed, 2075 s
    PASS  drc          3 of 3 items passed, 2213 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  rtl          7 of 7 items passed, 2872 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=92939 die_area_um2=44808 core_area_um2=42541 cell_area_um2=16161 ... power_mw=28.095 ... setup_slack_ns=0.051312 hold_slack_ns=0.01197 ...
    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed too (size, design, structure, placement,
crossings, coverage, equiv, lvs, grid, electrical, parasitics, corners,
exceptions, constrained, sdc, macros, gatesim, routing). The lock line is
given in words above as the run printed it; the clone has no locked copy
beside it, and ``signoff lock`` in the project's own checkout passed. The
run wrote its figures to runs/signoff.csv, which commit 6b20e82 holds.

==================================== ============================ ==============
figure                               limit or target              signoff-9
==================================== ============================ ==============
power at TT, workload                at most 46.0 mW              28.1 mW
setup, function, SS                  met                          +51.3 ps
hold, function, SS / TT / FF         met                          +32.5 / +18.4 / +12.0 ps
hold, shift, FF                      met                          +12.0 ps
IR drop, VDD / VSS                   at most 3%                   0.98% / 0.93%
port register skew, SS               at most 55.6 ps              12.6 ps
cells after synthesis                about 50,000                 92,939
die                                  at most 44,808.5 um2         44,808 um2
lines, branches                      at least 90%                 98.4%, 98.0%
mutants, control mutants             85%, 70%                     27 of 30, 20 of 20
DRC markers judged, router           none                         0, 0
violations
==================================== ============================ ==============

Mutants 12, 17 and 31 survived; sign-off set aside three mutants of the new
gate enables and control mutant 98, and found mutant 5 equivalent (README,
Closed and open).

The project's checks then ran on route-11 and the make run ended ``signoff:
17 passed, 2 failed`` after 1 h 27 min. The scan shift check could not build
the netlist, which the layout gives x8 clock gates at the macros and which
had no model of that cell; the start-kind proof could not read the register
file, which now instantiates the clock gate. Commit a3ab709 adds a model of
the x8 gate and has the proof read the gates as always open (every gated
register keeps its load condition). In the same clone and build both then
passed: ``scan shift: PASS`` (12 chains, 0 wrong bits) and ``DONE (PASS,
rc=0)``. Among the 17: floorplan (utilization 54.8%), capture (hold +33.1 ps
at SS, +12.2 ps at FF), reset on the RTL and the netlist, Vt (SLVT 3.8%),
cache latency 4, clock tree, hand-off, memory map, rate stall, 13 of 13
bus-error hand mutants, the gate enables, the power breakdown and its fault
copy, ``power_saving: PASS, outside the SRAMs 8.776 mW against 19.984 mW,
56.1% lower``, and the worst-path report.


release-4: the release bars
---------------------------

``signoff run signoff/jdec.toml --release --out build/signoff/release -j 8``
ran in the same clone after pulling 6b20e82 (which adds the figures that
signoff-9 recorded), on its build, in 46 min, and gave SIGNOFF PASS with
nothing open::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1292 s
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed as in signoff-9, and the record check held the
run's figures to those signoff-9 wrote.

Release 1.1
===========

Both runs of release 1.1 started from a fresh clone of commit 35e08fa, with
an empty build folder and an empty HOME, one after the other in the same
clone, on a machine of 15 cores and 47 GB. signoff-6 and release-2, the
same runs on 45037ea (the same design, bench, patches and scripts), did not
finish: the machine they ran on was replaced while the project's checks of
signoff-6 were running, after both sign-off runs had given SIGNOFF PASS, and
nothing of theirs is used here.

signoff-7: make signoff
-----------------------

``make signoff`` rebuilt release 1.0's layout (route-8) to GDS, the ECO on
its final database (``make eco-gds``: 4 registers added, 6 endpoints
changed, 65 cells copied), both layout pictures and the hand-off views from
the ECO's layout, ran the whole sign-off of both configurations one after
the other, and then the project's checks on both routed layouts. It ended
``signoff: 25 passed, 0 failed`` after 1 h 58 min, with at most 20.6 GB
resident. The ECO's layout picture is byte for byte the one committed as
doc/images/layout.png.

Release 1.0's configuration::

    PASS  slack        36 of 36 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  rtl          7 of 7 items passed, 2245 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's configuration::

    PASS  bench        16 of 16 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  frozen       6 of 6 items passed, 392 s
    PASS  slack        36 of 36 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 2094 s
    PASS  rtl          7 of 7 items passed, 2627 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every other check of both runs passed too. The lock check had nothing to
compare in this clone, which has no locked copy of the limits beside it.
The record check held each run's figures to runs/signoff.csv (signoff-4 for
release 1.0, signoff-eco-2 for the ECO), and all 21 agreed in both.

The project's checks on the routed designs (12 on route-8 and 11 on the ECO's
layout, which with the two sign-off runs make the 25):

=================== ======================================= =======================================
check               route-8 (release 1.0)                   ECO layout (release 1.1)
=================== ======================================= =======================================
check-floorplan     utilization 54.6% placed, 12 chains     utilization 56.4% after clock tree and
                    of 1,569 flops                          hold buffers; chains of 1,569 and one
                                                            of 1,573 (from ``scan_in[7]``)
check-capture       hold +33.1 ps at SS, +11.0 ps at FF     hold +31.5 ps at SS, +9.7 ps at FF, at
                                                            ``u_axi_mgr.response_error``
check-reset         16 of 16 random starts passed           (release 1.0 RTL only)
check-reset-netlist 8 of 8 random starts passed             8 of 8 random starts passed
check-vt            SLVT 9.5% (9,883 of 104,011)            SLVT 9.5% (9,892 of 104,067)
check-cache-latency 4 cycles                                4 cycles, on the patched RTL
check-scan          12 chains shifted, 0 wrong bits         12 chains shifted, 0 wrong bits
check-clock-tree    clk 35.1 ps, SRAM pins 32.4 ps,         the same
                    reg_clk 10.7 ps skew
check-handoff       (views from the ECO only)               790 ports in every view, from the ECO
check-memory-map    15 macros, table unchanged              15 macros, table unchanged
check-rate-stall    1.0156 cycles a correction bit          (release 1.0 bench only)
prove-start-kind    proof passed                            (release 1.0 RTL only)
eco-mutants         n/a                                     13 of 13 caught
report-paths        setup +55.9 ps, hold +10.9 ps           setup +55.9 ps, hold +7.8 ps at
                                                            ``m_axi_bresp[1]``
=================== ======================================= =======================================

The utilization figures differ in what they read: release 1.0's check
reads the detail-placed database and the ECO's its database after hold
repair, which holds the clock tree and every hold buffer of route-8.

Mutants: release 1.0's configuration caught 29 of 30 mutants and 20 of 20
control mutants (the proof of control mutant 97 ended in time and replaced
it); the ECO's caught 29 of 30 and 19 of 20, with control mutant 97's proof
cut off, as in signoff-eco-2. Mutant 17 survives in both (specification,
*Scan types*); control mutant 97 changes no output (specification, *Unit
boundaries*), which ``make prove-start-kind`` proves.

release-3: the release bars
---------------------------

``signoff run signoff/jdec_eco.toml --release --out build/signoff/release -j
8`` ran in the same clone after signoff-7, on its build, in 53 min with at
most 20.5 GB resident, and gave SIGNOFF PASS with nothing open::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 76 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  crossings    6 of 6 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  design       14 of 14 items passed, 331 s
    PASS  frozen       6 of 6 items passed, 412 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  lvs          7 of 7 items passed, 625 s
    PASS  electrical   13 of 13 items passed, 775 s
    PASS  parasitics   3 of 3 items passed, 776 s
    PASS  slack        36 of 36 items passed, 779 s
    PASS  corners      11 of 11 items passed, 779 s
    PASS  power        4 of 4 items passed, 900 s
    PASS  macros       19 of 19 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  gatesim      24 of 24 items passed, 1870 s
    PASS  routing      6 of 6 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 1957 s
    PASS  mutants      2 of 2 items passed, 2146 s
    PASS  constrained  19 of 19 items passed, 2199 s
    PASS  exceptions   3 of 3 items passed, 2199 s
    PASS  clocks       13 of 13 items passed, 2199 s
    PASS  sdc          23 of 23 items passed, 2200 s
    PASS  rtl          7 of 7 items passed, 3147 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.055865 hold_slack_ns=0.007779 synth_cells=92785 power_mw=58.137 ...
    SIGNOFF PASS jdec_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check's line, N/A because this clone has no locked copy of the
limits beside it, and the figures line's middle are left out here; every figure equals the ECO
configuration's in signoff-7 and signoff-eco-2. Frozen found 0 changes to
ports, pins, pin order, outline and placement beyond the 18 listed
removals, and its figures are those of the table below. Mutants were 29 of
30 and control mutants 19 of 20: mutant 17 and control mutant 97 survived,
mutant 97's proof cut off by the time limit as in the ECO's run of
signoff-7.

=============================== ================= ================= =================
figure                          release 1.0       ECO target        release-3
                                (release-1)
=============================== ================= ================= =================
start cells moved               n/a               0                 0
cells added                     n/a               at most 138       74
cells removed                   n/a               listed            18
cells resized                   n/a               n/a               0
nets rerouted                   n/a               n/a               284
setup, function, SS             +55.9 ps          at least +45.9    +55.9 ps
hold, worst (shift, FF)         +10.9 ps          at least +5.9     +7.8 ps
hold, function, FF              +10.9 ps          n/a               +8.3 ps
hold, function, SS              +32.8 ps          n/a               +29.6 ps
IR drop, VDD / VSS              1.34% / 1.35%     at most 3%        1.34% / 1.35%
power at TT, workload           58.1 mW           reported          58.1 mW
cells after synthesis           92,165            n/a               92,785
lines, branches                 98.4%, 98.5%      at least 90%      98.4%, 98.5%
mutants, control mutants        29/30, 20/20      26/30, 14/20      29/30, 19/20
DRC markers judged, router      0, 0              none              0, 0
violations
=============================== ================= ================= =================

Unchecked or open after release 1.1's runs: the lock check had no locked
copy to compare in a clean clone; antenna rules, a rebuilt view, hardened
sub-blocks and project faults do not exist, so those checks had nothing to
judge; DRC ran on 95 of the die's 473 windows; LVS traced metal to pins
without device extraction; the rtl check rests part of its compare points on
random simulation; SRAM figures are estimates. The README lists every open
item with its cause.

Release 1.0
===========

Both runs of the release started from a fresh clone of commit b376c23, with
an empty build folder and an empty HOME, one after the other in the same
clone. The RTL and layout scripts are those of signoff-3 and signoff-4, and
synthesis and every layout stage rebuilt route-8 with the same figures
again. The limits are the specification's locked file, which holds the
frozen outline as a die-area goal, and signoff/pending holds no row.

signoff-5: make signoff
-----------------------

``make signoff`` built every stage to GDS, the layout picture and the
hand-off views, ran the whole sign-off and then the project's own checks on
the routed design, and ended ``signoff: 13 passed, 0 failed``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  placement    4 of 4 items passed, 76 s
    PASS  crossings    6 of 6 items passed, 129 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  grid         7 of 7 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 396 s
    PASS  parasitics   3 of 3 items passed, 643 s
    PASS  electrical   13 of 13 items passed, 643 s
    PASS  slack        36 of 36 items passed, 644 s
    PASS  corners      11 of 11 items passed, 644 s
    PASS  power        4 of 4 items passed, 853 s
    PASS  macros       19 of 19 items passed, 1005 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1286 s
    PASS  constrained  19 of 19 items passed, 1464 s
    PASS  clocks       13 of 13 items passed, 1464 s
    PASS  exceptions   3 of 3 items passed, 1464 s
    PASS  sdc          23 of 23 items passed, 1464 s
    PASS  routing      6 of 6 items passed, 1520 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1777 s
    PASS  rtl          7 of 7 items passed, 2520 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS jdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks on the routed design:

=================== =========================================================
check               result
=================== =========================================================
check-floorplan     utilization 54.6%, 12 chains of 1,569 flops, pins and
                    macros as planned
check-capture       hold +33.1 ps at SS and +11.0 ps at FF, setup +5,488.7 ps
check-reset         on the RTL, 0 unknown or busy samples of the 20 control
                    outputs in four states, and 16 of 16 random starts passed
check-reset-netlist on the routed netlist, the same four-state result, and 8
                    of 8 random starts passed
check-vt            SLVT 9.5% of cells (9,883)
check-cache-latency 4 cycles
check-scan          12 chains of 1,569 flops, each shifted on the routed
                    netlist, 256 bits compared a chain, 0 wrong
check-clock-tree    clk registers 35.1 ps skew, SRAM clock pins 32.4 ps,
                    reg_clk registers 10.7 ps
check-handoff       790 ports in the netlist, the abstract, the pin order, 3
                    timing models and the parasitics; 15 SRAMs in the GDS
check-memory-map    15 macros, the document's table unchanged
check-rate-stall    1.0156 cycles a correction bit on the stalled copy
report-paths        the tables of signoff-4 again
=================== =========================================================

Notes that stand: the rtl check rests 623 of its 58,030 compare points on
20,000 random cycles rather than a proof; the exceptions check asks for the
project's proof of the scan-path exceptions at lines 48 and 52 of the
crossing constraints, which the specification (*Clocks and modes*) gives;
mutant 17 survives (the specification, *Scan types*); DRC ran on 95 of 473
windows; LVS traced metal to pins; SRAM figures are estimates.

release-1: the release bars
---------------------------

``signoff run signoff/jdec.toml --release --out build/signoff/release -j 8``
ran in the same clone after signoff-5, on its build. A release counts
mutants of the design's own bench only (the project has no extra bench) and
leaves nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  bench        16 of 16 items passed, 66 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  grid         7 of 7 items passed, 490 s
    PASS  electrical   13 of 13 items passed, 655 s
    PASS  parasitics   3 of 3 items passed, 659 s
    PASS  slack        36 of 36 items passed, 662 s
    PASS  corners      11 of 11 items passed, 662 s
    PASS  macros       19 of 19 items passed, 1158 s
    PASS  power        4 of 4 items passed, 1279 s
    PASS  gatesim      24 of 24 items passed, 1555 s
    PASS  ir           2 of 2 items passed, 1570 s
    PASS  constrained  19 of 19 items passed, 1604 s
    PASS  clocks       13 of 13 items passed, 1605 s
    PASS  exceptions   3 of 3 items passed, 1605 s
    PASS  sdc          23 of 23 items passed, 1605 s
    PASS  drc          3 of 3 items passed, 1669 s
    PASS  routing      6 of 6 items passed, 1729 s
    PASS  mutants      2 of 2 items passed, 1863 s
    PASS  rtl          7 of 7 items passed, 2286 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_symbol_cycles=2 bench_correction_bit_cycles=1 bench_dc_refinement_block_cycles=3.5 bench_output_block_cycles=15.745 bench_idct_columns=4 synth_cells=92165 die_area_um2=44808 core_area_um2=42541 cell_area_um2=15564 wire_length_um=8.0909e+05 power_mw=58.124 period_ns=1.111 setup_slack_ns=0.055865 hold_slack_ns=0.01091 timed_endpoints=78309 exceptions=19 excepted_endpoints=488 max_delays_ns=1.111 output_block_rate=62.98
    SIGNOFF PASS jdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, antenna, rebuilt, levels and faults had nothing to judge: the
configuration freezes nothing, ASAP7 has no antenna rules, no committed view
is listed for rebuilding, there is no hardened sub-block, and the project
lists no fault of its own. The record check compared the run's figures with
runs/signoff.csv, written by signoff-4, and all 21 agreed.

======================================= ============== ==============
figure                                  signoff-3      release-1
======================================= ============== ==============
verdict                                 OPEN           PASS (release)
checks passed                           27             29
correction bits (cycles a bit)          1.002, miss    1.0000
symbols (cycles a symbol)               1.998          2.0000
DC refinement (cycles a block)          not measured   3.5000
output pass (cycles a block)            15.745         15.745
setup, function, SS                     +55.9 ps       +55.9 ps
hold, SS / FF                           +32.8 / +10.9  +32.8 / +10.9
IR drop, VDD / VSS                      1.34% / 1.35%  1.34% / 1.35%
power at TT, workload                   58.4 mW        58.1 mW
lines, branches                         98.4%, 98.5%   98.4%, 98.5%
mutants, control mutants                29/30, 20/20   29/30, 20/20
DRC markers judged, router violations   0, 0           0, 0
cells after synthesis                   92,165         92,165
die                                     44,808 um2     44,808 um2
======================================= ============== ==============

The control-mutant figure depends on the machine. Control mutant 97 (the
cache's test of ``op_kind`` against OP_NONE when it leaves idle, stuck at 1)
changes no output (specification, Unit boundaries), and sign-off replaces
it only when its equivalence proof ends within the mutant check's time
limit. On this machine it ended, so the figure is 20 of 20. ``make
signoff`` from a clean checkout of f65d3fb (the same design, bench and
scripts) on another machine, with an empty build folder and HOME, had that
proof cut off near 14 s and gave 19 of 20, with every other figure of this
table reproduced.
