Releases
========

Release 3.3
-----------

Release 3.3 of ``jdec`` is commit e7fd595, whose RTL, constraints, flow and
layout are those of commit deb574b. It mends the cycles that dense AC
refinement blocks lost in the coefficient cache (integration notes, Changes
from release 3.2) and lays the RTL out again with the same floorplan
script, limits, pins and pin order; global routing keeps less of M4 back
and synthesis aims 1% rather than 5% past the layout's derate (run records,
*Release 3.3*). The bench has sixteen new dense shapes in a case of their
own, run at read latencies 4 and 20 at the end of the formats and padding
runs, and their own goals hold them at both grades.

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e7fd595
(signoff-21) built the layout (route-21), ran both configurations one after
the other and then the project's checks on that build.

============ ========================================================== ===============
run          command                                                    verdict
============ ========================================================== ===============
signoff-21   ``signoff run signoff/jdec.toml --record``                 SIGNOFF PASS, 27
signoff-21   ``signoff run signoff/jdec_1ghz.toml --record``            SIGNOFF PASS, 27
============ ========================================================== ===============

The lock check had no locked copy in the clean clone and stood as not
applicable. All nineteen of the project's checks passed in the same run
("signoff: 21 passed, 0 failed"). The netlist and parasitics are those of signoff-20, the run of deb574b,
which failed at 1 GHz on its gate-level simulation alone: the bench's
back_to_back run then ended with all 28 rate shapes at two latencies and
gave no verdict within sign-off's 20 minutes. Commit f55e17d split the
shapes, and the longest gate-level run is now test=errors, 1,009 s at
1 GHz.

==================================== ============================ ============== ============== ==============
figure                               limit or target              3.3, 1 GHz     3.3, 900 MHz   3.2, 1 GHz
==================================== ============================ ============== ============== ==============
power at TT, workload                at most 33.0 / 30.0 mW       30.3 mW        29.3 mW        30.0 mW
setup, function, SS                  met                          +19.5 ps       +98.8 ps       +16.5 ps
hold, FF, both modes                 met                          +11.5 ps       +11.5 ps       +11.7 ps
Huffman symbols, short blocks too    at most 2.0 cycles each      2.0000         2.0000         2.0000
correction bits, short blocks too    at most 1.0 cycle each       1.0000         1.0000         1.0000
correction bits, dense blocks        at most 1.0 cycle each       1.0000         1.0000         1.2943
output pass                          at most 15.745 cycles        15.745         15.745         15.745
DC refinement                        at most 3.5 cycles a block   1.5            1.5            1.5
IR drop, VDD and VSS                 at most 3%                   1.14%, 0.97%   1.13%, 0.96%   1.01%, 1.00%
cells after synthesis                about 50,000                 101,639        101,639        101,929
lines, branches covered              at least 90%                 98.6%, 98.0%   98.6%, 98.0%   98.6%, 98.0%
mutants, control mutants             26 of 30, 14 of 20           29, 20         29, 19         27, 20
gate-level simulation                the bench on the netlists    passed         passed         passed
==================================== ============================ ============== ============== ==============

At 900 MHz the control mutant on the cache's start kind stood as a
survivor: sign-off's analysis and proof of it printed nothing before their
CPU limits, while the 1 GHz run of the same draw proved it equivalent and
the project's start-kind proof shows that no input reaches it. Release
3.2's dense-block figure is that of release 3.3's dense shapes run on
release 3.2's RTL; its own rates test held none of them.

Release 3.2
-----------

Release 3.2 of ``jdec`` is commit 9f23d8a. It mends two losses of entropy
decoder cycles at block changes in AC refinement scans (integration notes,
Changes from release 3.1), changes how the AXI4 manager forms its two
outstanding-transfer counts so that the new netlist closes at 1 GHz, and
lays the RTL out again with the same floorplan script, limits, pins and pin
order (run records, *Release 3.2*). The rates test has six new shapes, and
the short-block goals hold them at both grades.

Sign-off
~~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 9f23d8a
(signoff-18) built the layout (route-17), ran both configurations one after
the other and then the project's checks on that build.

============ ========================================================== ===============
run          command                                                    verdict
============ ========================================================== ===============
signoff-18   ``signoff run signoff/jdec.toml --record``                 SIGNOFF PASS, 27
signoff-18   ``signoff run signoff/jdec_1ghz.toml --record``            SIGNOFF PASS, 27
============ ========================================================== ===============

The lock check had no locked copy to compare in the clean clone and stood
as not applicable, so 27 checks passed rather than release 3.1's 28. Of the
project's checks in the same run, 20 of 21 passed. check-memory-map failed because the memory map at 9f23d8a had been written from route-15; written again from route-17 (commit 0ba53d7), it passes on signoff-18's build.

==================================== ============================ ============== ============== ==============
figure                               limit or target              3.2, 1 GHz     3.2, 900 MHz   3.1, 1 GHz
==================================== ============================ ============== ============== ==============
power at TT, workload                at most 33.0 / 30.0 mW       30.0 mW        29.1 mW        29.9 mW
setup, function, SS                  met                          +16.5 ps       +83.1 ps       +8.4 ps
hold, FF, both modes                 met                          +11.7 ps       +11.7 ps       +11.7 ps
Huffman symbols, short blocks too    at most 2.0 cycles each      2.0000         2.0000         4.0000
correction bits, short blocks too    at most 1.0 cycle each       1.0000         1.0000         1.7500
output pass                          at most 15.745 cycles        15.745         15.745         15.745
DC refinement                        at most 3.5 cycles a block   1.5            1.5            3.0
IR drop, VDD and VSS                 at most 3%                   1.01%, 1.00%   1.00%, 0.99%   1.02%, 0.87%
cells after synthesis                about 50,000                 101,929        101,929        93,512
lines, branches covered              at least 90%                 98.6%, 98.0%   98.6%, 98.0%   98.6%, 98.0%
mutants, control mutants             26 of 30, 14 of 20           27, 20         27, 20         27, 20
==================================== ============================ ============== ============== ==============

Release 3.1's short-block figures are those of release 3.2's rates test run
on release 3.1's RTL; its own rates test held neither shape.

Release 3.1
-----------

Release 3.1 of ``jdec`` is commit a6b3680. It mends five defects of release
3.0 that showed at the ports (integration notes, Changes from release 3.0)
and lays the RTL out again with the same floorplan script, limits, pins and
pin order. Global routing now keeps no capacity back on M2 and M6 (run
records, *Release 3.1*). Each defect has a test that fails on release 3.0's
RTL, and the short-block rates are sign-off goals at both grades.

Sign-off
~~~~~~~~

route-13 was built by make from the committed files, and sign-off ran on
that build, one configuration at a time or two side by side.

============ ========================================================== ===============
run          command                                                    verdict
============ ========================================================== ===============
signoff-12   ``signoff run signoff/jdec_1ghz.toml``                     SIGNOFF FAIL,
                                                                        28 passed, the
                                                                        record alone
                                                                        failed
signoff-13   ``signoff run signoff/jdec_1ghz.toml --record``            SIGNOFF PASS, 28
signoff-13   ``signoff run signoff/jdec.toml --record``                 SIGNOFF PASS, 28
============ ========================================================== ===============

The record failed in signoff-12 because runs/signoff.csv still held release
3.0's figures; the run of ``signoff/jdec.toml`` beside it was stopped by the
machine running out of memory, with every check that had ended passed.

==================================== ============================ ============== ============== ==============
figure                               limit or target              3.1, 1 GHz     3.1, 900 MHz   3.0, 1 GHz
==================================== ============================ ============== ============== ==============
power at TT, workload                at most 33.0 / 30.0 mW       29.9 mW        28.9 mW        28.8 mW
setup, function, SS                  met                          +8.4 ps        +111.8 ps      +47.4 ps
hold, FF, both modes                 met                          +11.7 ps       +11.7 ps       +12.0 ps
Huffman symbols, short blocks too    at most 2.0 cycles each      2.0000         2.0000         4.0000
correction bits, short blocks too    at most 1.0 cycle each       1.0000         1.0000         1.5182
output pass                          at most 15.745 cycles        15.745         15.745         15.745
DC refinement                        at most 3.5 cycles a block   3.0            3.0            3.5
IR drop, VDD and VSS                 at most 3%                   1.02%, 0.87%   1.01%, 0.86%   0.96%, 0.99%
cells after synthesis                about 50,000                 93,512         93,512         94,079
lines, branches covered              at least 90%                 98.6%, 98.0%   98.6%, 98.0%   98.4%, 97.9%
mutants, control mutants             26 of 30, 14 of 20           27, 20         27, 20         27, 19
==================================== ============================ ============== ============== ==============

Release 3.0
-----------

Release 3.0 of ``jdec`` is commit a4995fb. One layout is signed off at two
core clock grades, 900 MHz (``signoff/jdec.toml``, the limits as they
were) and 1 GHz (``signoff/jdec_1ghz.toml``, with its own locked limits),
with release 2.0's RTL, function, outline, pins, pin order and cycle counts
(specification, section Speed grades). Synthesis and every layout stage run
at 1.0 ns, the floorplan places the pins from release 2.0's pin map, and the
global route keeps the inputs' buffers and holds back M2 at the AC value
SRAM's corner (run records, *Speed grade: 1 GHz*). The hand-off views come
from that layout (grade-6), with a function-mode SDC for each grade.

Sign-off
~~~~~~~~

signoff-10 and signoff-11 ran ``make signoff SIGNOFF_FLAGS=--record`` in
clean clones of 3c5e1e8 and 747426a with an empty build folder and an empty
HOME, and built the same layout. The release runs ran in a clean clone of
7b0bb1f on signoff-11's build. Commits after 3c5e1e8 change no design,
constraint or flow file.

============ ========================================================== ===============
run          command                                                    verdict
============ ========================================================== ===============
signoff-10   ``make signoff``                                           SIGNOFF PASS at
                                                                        both grades,
                                                                        machine replaced
                                                                        in the checks
signoff-11   ``make signoff``                                           SIGNOFF PASS at
                                                                        both grades, 18
                                                                        of 19 project
                                                                        checks; the
                                                                        power fault copy
                                                                        after 4aa1daf
release-5    ``signoff run signoff/jdec.toml --release``                SIGNOFF PASS, 28
release-6    ``signoff run signoff/jdec_1ghz.toml --release``           SIGNOFF PASS, 28
============ ========================================================== ===============

==================================== ============================ ============== ============== ==============
figure                               limit or target              3.0, 1 GHz     3.0, 900 MHz   2.0, 900 MHz
==================================== ============================ ============== ============== ==============
power at TT, workload                at most 33.0 / 30.0 mW       28.8 mW        27.9 mW        28.1 mW
setup, function, SS                  met                          +47.4 ps       +158.4 ps      +51.3 ps
hold, FF, both modes                 met                          +12.0 ps       +12.0 ps       +12.0 ps
Huffman symbols                      at most 2.0 cycles each      2.0000         2.0000         2.0000
correction bits                      at most 1.0 cycle each       1.0000         1.0000         1.0000
output pass                          at most 15.745 cycles        15.745         15.745         15.745
DC refinement                        at most 3.5 cycles a block   3.5            3.5            3.5
IR drop, VDD and VSS                 at most 3%                   0.96%, 0.99%   0.95%, 0.98%   0.98%, 0.93%
cells after synthesis                about 50,000                 94,079         94,079         92,939
SLVT share                           at most 32%                  10.5%          10.5%          3.8%
lines, branches covered              at least 90%                 98.4%, 97.9%   98.4%, 98.0%   98.4%, 98.0%
mutants, control mutants             26 of 30, 14 of 20           27 of 30,      27 of 30,      27 of 30,
                                                                  19 of 20       19 of 20       20 of 20
==================================== ============================ ============== ============== ==============

What changed from 2.0: the netlist is synthesized and repaired at 1.0 ns
(about 1,150 more cells, three times the SLVT cells); the macros of the
entropy decoder, the cache and the dequantizer moved 0.8 to 1.5 um west;
the pins are placed from release 2.0's pin map and stand where they stood.
Nothing changed at the ports or in the registers (integration notes,
Changes from release 2.0). Release 2.0 is rebuilt with ``git checkout
6b20e82 && make signoff``.

Release 2.0
-----------

Release 2.0 of ``jdec`` is commit 6b20e82. It recovers power by clock
gating (specification, section Power): 25 clock gates in the RTL, one for
each SRAM or SRAM pair on its chip enable and one for each large register
bank, beside the five unit gates of release 1.1. The function, clocks,
modes, limits, outline, pins and throughput are release 1.1's, and the
locked top-level bench passes unchanged. Release 1.1's bus-error ECO is now
part of ``rtl/`` and ``tb/``, and the layout is built again from the sources
(route-11). The hand-off views come from route-11.

Sign-off
~~~~~~~~

Both runs started from a clean checkout of the release commit, with an
empty build folder and an empty HOME, in the same clone (run records,
*Release 2.0*).

============ ================================================ ===============
run          command                                          verdict
============ ================================================ ===============
signoff-9    ``make signoff``                                 SIGNOFF PASS; 17 of 19 project checks, 2 mended in a3ab709 and passed
release-4    ``signoff run signoff/jdec.toml --release``      SIGNOFF PASS
============ ================================================ ===============

==================================== ============================ ================== ==================
figure                               limit or target              release 2.0        release 1.1
==================================== ============================ ================== ==================
power at TT, workload                at most 46.0 mW              28.1 mW            58.1 mW
power outside the SRAMs (breakdown)  at least 15% below 1.1       8.78 mW            19.98 mW
setup, function, SS                  met at 1.111 ns              +51.3 ps           +55.9 ps
hold, SS and FF, both modes          met                          +32.5 ps, +12.0 ps +29.6 ps, +7.8 ps
Huffman symbols                      at most 2.0 cycles each      2.0000             2.0000
correction bits                      at most 1.0 cycle each       1.0000             1.0000
output pass                          at most 15.745 cycles        15.745             15.745
DC refinement                        at most 3.5 cycles a block   3.5                3.5
IR drop, VDD and VSS                 at most 3%                   0.98%, 0.93%       1.34%, 1.35%
cells after synthesis                about 50,000                 92,939             92,785
lines, branches covered              at least 90%                 98.4%, 98.0%       98.4%, 98.5%
mutants, control mutants             26 of 30, 14 of 20           27 of 30, 20 of 20 29 of 30, 19 of 20
bus-error hand mutants               all                          13 of 13           13 of 13
DRC markers, router violations       none                         0, 0               0, 0
==================================== ============================ ================== ==================

What changed from 1.1: 25 clock gates, 30 in all; the macros' clock gates sit at their
clock pins and take the kit's x8 size in the layout; the floorplan's regions
follow the units' new cell areas, so some macros moved by up to 1 um; the clock
tree is about 30 ps deeper. Nothing changed at the ports or in the registers
(integration notes, Changes from release 1.1).

Known limitations are those of 1.1, with these changes: the SRAM part of the
power saving rests on the SRAMs' views and is likely an upper bound; in a
scan capture cycle the clock gates follow their functional enables; the
hold of release 1.1 below 1.0's no longer applies. The README lists every
open item.

Release 1.1
-----------

Release 1.1 of ``jdec`` is commit 35e08fa. It adds STATUS.BUS_ERROR, which
reports SLVERR and DECERR responses on the AXI4 manager (interface
description, Registers; specification, Bus errors), as a functional ECO on
release 1.0's routed layout. The RTL, bench and layout scripts of release
1.0 are unchanged and still rebuild route-8; the RTL and bench changes are
the patches in ``eco/``, and ``make eco`` carries the changed logic into
route-8's final database. The hand-off views come from the ECO's layout.

Sign-off
~~~~~~~~

Both runs started from a clean checkout of the release commit, with an
empty build folder and an empty HOME, one after the other in the same clone
(run records, *Release 1.1*).

============ ================================================ ===============
run          command                                          verdict
============ ================================================ ===============
signoff-7    ``make signoff`` (both configurations)           SIGNOFF PASS for
                                                              both, every
                                                              project check
                                                              passed
release-3    ``signoff run signoff/jdec_eco.toml --release``  SIGNOFF PASS
============ ================================================ ===============

The same two runs on 45037ea (signoff-6, release-2) did not finish, since
the machine they ran on was replaced; nothing of theirs is used.

==================================== ============================ ==========================
figure                               limit or target              release 1.1
==================================== ============================ ==========================
start cells moved                    0                            0
cells added, removed, resized        at most 138 added            74, 18, 0
setup, function, SS                  met, at least +45.9 ps       +55.9 ps
hold, SS and FF, both modes          met, at least +5.9 ps        +29.6 ps, +7.8 ps
Huffman symbols                      at most 2.0 cycles each      2.0000
correction bits                      at most 1.0 cycle each       1.0000
output pass                          at most 16 cycles a block    15.745
IR drop, VDD and VSS                 at most 3%                   1.34%, 1.35% (estimate)
power at TT, workload                reported                     58.1 mW (estimate)
cells after synthesis                about 50,000                 92,785
lines, branches covered              at least 90%                 98.4%, 98.5%
mutants, control mutants             26 of 30, 14 of 20           29 of 30, 19 of 20 [#]_
bus-error hand mutants               all                          13 of 13
DRC markers, router violations       none                         0, 0
==================================== ============================ ==========================

.. [#] 20 of 20 where the equivalence proof of control mutant 97 ends within
   the mutant check's time limit; in signoff-7 it did in the run of release
   1.0's configuration and not in the ECO's. The mutant changes no output
   (specification, Unit boundaries).

The figures are those of release-3 and signoff-7, which agree.

What changed from 1.0: STATUS bit 7 and the ERROR interrupt for bus errors;
``m_axi_rresp[1]`` and ``m_axi_bresp[1]`` are read, with timing arcs in the
models; four scan flops joined the chain from ``scan_in[7]``. Ports, pins,
pin order and outline are those of 1.0 (integration notes, Changes from
release 1.0).

Known limitations are those of 1.0, with these additions: hold is 3.1 ps
below 1.0's; sign-off's mutant draw has no mutant in the new logic, for
which the project's hand mutants stand in; the ECO's choice of changed logic
rests on random simulation, and the equivalence and RTL checks prove the
result. The README lists every open item.

Release 1.0
-----------

Release 1.0 of ``jdec``, the progressive JPEG decoder block, is commit
b376c23. It holds the frozen RTL (IDCT_COLUMNS = 4), its testbench and
reference model, the constraints of the function and shift modes, the
layout flow that rebuilds the routed block (layout route-8) from those
sources, the sign-off configuration with the specification's limits, and
the scripts that build the hand-off views.

Sign-off
~~~~~~~~

Both runs started from a clean checkout of the release commit, with an
empty build folder and an empty HOME.

============ ================================================ ===============
run          command                                          verdict
============ ================================================ ===============
signoff-5    ``make signoff``                                 SIGNOFF PASS,
                                                              every project
                                                              check passed
release-1    ``signoff run signoff/jdec.toml --release``      SIGNOFF PASS
============ ================================================ ===============

==================================== ============================ ==========================
figure                               limit                        release-1
==================================== ============================ ==========================
setup, function, SS                  met at 1.111 ns              +55.9 ps
hold, SS and FF, both modes          met                          +32.8 ps, +10.9 ps
Huffman symbols                      at most 2.0 cycles each      2.0000
correction bits                      at most 1.0 cycle each       1.0000
output pass                          at most 16 cycles a block    15.745
IR drop, VDD and VSS                 at most 3%                   1.34%, 1.35% (estimate)
power at TT, workload                reported                     58.1 mW (estimate)
cells after synthesis                about 50,000                 92,165
die                                  at most 44,808.5 um2         44,808 um2
lines, branches covered              at least 90%                 98.4%, 98.5%
mutants, control mutants             26 of 30, 14 of 20           29 of 30, 20 of 20 [#]_
DRC markers, router violations       none                         0, 0
==================================== ============================ ==========================

.. [#] 19 of 20 on a machine where the equivalence proof of control mutant
   97 is cut off by the mutant check's time limit: no input can reveal that
   mutant (specification, Unit boundaries), so it is replaced where the
   proof ends and counts as a survivor where it does not.

The project's own checks in signoff-5 also passed: cache read latency 4
cycles, SLVT share 9.5%, 12 scan chains of 1,569 flops each shifted on the
routed netlist, reset on the RTL and the routed netlist, capture-mode
timing, the clock tree, the floorplan, the memory map and the hand-off
views.

Views delivered
~~~~~~~~~~~~~~~

``make handoff`` builds them into ``build/handoff``: the routed GDS (the
SRAMs as empty cells), the gate netlist, one SPEF for the SS, TT and FF
corners, the LEF abstract, the pin order, Liberty timing models at SS, TT
and FF for the function mode, the constraints of both modes, and the
comparison of the models with the routed netlist. The integration notes
describe each of them and what the chip must supply.

Known limitations
~~~~~~~~~~~~~~~~~

* Figures that rest on the SRAMs' typical-only views or assumed power are
  estimates, and the SRAMs' layouts are empty in the kit.
* DRC ran on a sample of 95 of 473 windows. LVS traced metal to the cells'
  pins, as ASAP7 has no LVS deck, and there are no antenna rules.
* The IR figure assumes a 16 um pad over the strap under each bump; with one
  feed point a bump the release layout reads 2.97% on VDD (ir-single-8).
* One mutant survives; no input can show it, and the equivalence attempt on
  it was undecided.
* The timing models' clock-to-output arcs are nominal, so the chip must
  derate them.
* DC refinement scans run at 3.5 cycles a block.
* The cell count is about twice the plan's estimate.

The README lists every open item with its figure and cause.
