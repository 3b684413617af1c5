Closure: sign-off with the rates measured at the ports
======================================================

signoff-4 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bda597b with an empty build folder and an empty HOME. The RTL and
the layout scripts are those of signoff-3, so synthesis and every layout
stage gave the same netlist and layout (route-8) again, with the same
figures. What changed is the testbench's rate measurement (runs record
*Rate figures at the ports*), the locked limits, which now hold the frozen
outline as a die-area goal in place of the project's own, and the project's
checks on the routed design, which now include the memory map, the rate
stall check and the worst-path report.

signoff-4 (commit bda597b, layout route-8)
------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  crossings    6 of 6 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  grid         7 of 7 items passed, 493 s
    PASS  electrical   13 of 13 items passed, 579 s
    PASS  parasitics   3 of 3 items passed, 580 s
    PASS  slack        36 of 36 items passed, 582 s
    PASS  corners      11 of 11 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 1304 s
    PASS  power        4 of 4 items passed, 1373 s
    PASS  macros       19 of 19 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  ir           2 of 2 items passed, 1614 s
    PASS  routing      6 of 6 items passed, 1756 s
    PASS  constrained  19 of 19 items passed, 1819 s
    PASS  clocks       13 of 13 items passed, 1820 s
    PASS  exceptions   3 of 3 items passed, 1820 s
    PASS  sdc          23 of 23 items passed, 1820 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  rtl          7 of 7 items passed, 2414 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/bench_correction_bit_cycles: nothing fails under the pending row jdec:goals:bench_correction_bit_cycles: remove the row
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jdec (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every goal was met, the correction-bit goal included (1.0000 cycles a bit).
The run failed only because the pending list still held that goal's row,
which sign-off refuses once nothing fails under it. The row was then
removed, and signoff/pending holds no row. The run wrote its figures to
runs/signoff.csv, which later runs' record check compares with. The
project's own checks on the routed design all passed: floorplan, capture
timing, reset on the RTL and on the routed netlist, Vt mix, cache latency,
scan, clock tree, hand-off views, memory map, rate stall (1.0156 cycles a
bit on the stalled copy) and the worst-path report.

Three notes of the run stand as written. The exceptions check asks for the
project's own proof of the function mode's scan-path exceptions at lines 48
and 52 of the crossing constraints; the specification (*Clocks and modes*)
gives it: the equivalence check with ``scan_en`` at 0. The rtl check rests
623 of its 58,030 compare points on 20,000 random cycles rather than a
proof. Mutant 17 survives, as in signoff-3; the specification (*Scan
types*) shows why no input can reveal it.

================================ ============== ==============
figure                           signoff-3      signoff-4
================================ ============== ==============
verdict                          OPEN           FAIL (the stale
                                                pending row only)
checks passed                    27             27
symbol rate (cycles a symbol)    1.998          2.0000
correction bits (cycles a bit)   1.002, miss    1.0000
DC refinement (cycles a block)   not measured   3.5000
output pass (cycles a block)     15.745         15.745
setup, function, SS              +55.9 ps       +55.9 ps
hold, SS / FF                    +32.8 / +10.9  +32.8 / +10.9
power at TT, workload            58.4 mW        58.1 mW
IR drop, VDD / VSS               1.34% / 1.35%  1.34% / 1.35%
lines, branches                  98.4%, 98.5%   98.4%, 98.5%
mutants, control mutants         29/30, 20/20   29/30, 20/20
cells after synthesis            92,165         92,165
die                              44,808 um2     44,808 um2
bench, 12 runs (RTL simulation)  3.6 s          3.7 s
================================ ============== ==============

Power moved because the workload run now starts with the rate scans of two
greyscale frames, which the power check's activity window takes in.

Worst paths
-----------

``make report-paths`` times each mode and corner in a session of its own,
with parasitics extracted as sign-off extracts them, and its worst slacks
equal sign-off's (function setup +55.9 ps at SS, hold +10.9 ps at FF in
both modes, shift setup +5,486.6 ps). It ran on signoff-4's routed design;
the tables below are its output. The units are those of the cells on each
path.

func, setup at SS
~~~~~~~~~~~~~~~~~

====  ==========  =================================================  ====================================================  =========
rank  slack (ps)  start point                                        end point                                             units
====  ==========  =================================================  ====================================================  =========
1     +55.9       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_even[2][29]$_DFFE_PP_/D``  u_idct
2     +62.4       ``u_idct.u_row_pass.input_data[32]$_DFFE_PP_/QN``  ``u_idct.u_row_pass.sum_even[0][26]$_DFFE_PP_/D``     u_idct
3     +64.5       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_odd[1][25]$_DFFE_PP_/D``   u_idct
4     +68.3       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_even[2][28]$_DFFE_PP_/D``  u_idct
5     +68.8       ``u_dequant.s2_coef[1]$_DFFE_PP_/QN``              ``u_dequant.dq_coef[1]$_DFFE_PP_/D``                  u_dequant
6     +68.9       ``u_idct.u_row_pass.input_part$_DFFE_PP_/QN``      ``u_idct.u_row_pass.sum_even[3][29]$_DFFE_PP_/D``     u_idct
7     +69.0       ``u_idct.u_row_pass.input_data[32]$_DFFE_PP_/QN``  ``u_idct.u_row_pass.sum_even[0][28]$_DFFE_PP_/D``     u_idct
8     +70.5       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_even[2][25]$_DFFE_PP_/D``  u_idct
9     +71.2       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_odd[1][24]$_DFFE_PP_/D``   u_idct
10    +74.4       ``u_idct.u_column_pass.input_part$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_odd[1][27]$_DFFE_PP_/D``   u_idct
====  ==========  =================================================  ====================================================  =========

func, hold at FF
~~~~~~~~~~~~~~~~

====  ==========  =====================================================  =====================================================  ========
rank  slack (ps)  start point                                            end point                                              units
====  ==========  =====================================================  =====================================================  ========
1     +10.9       ``u_ccache.store_data[117]$_DFFE_PP_/QN``              ``u_ccache.store_data[86]$_DFFE_PP_/SI``               u_ccache
2     +11.4       ``u_idct.u_column_pass.sum_odd[1][11]$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_even[0][10]$_DFFE_PP_/SI``  u_idct
3     +11.8       ``u_idct.u_column_pass.sum_even[1][10]$_DFFE_PP_/QN``  ``u_idct.u_column_pass.sum_even[2][11]$_DFFE_PP_/SI``  u_idct
4     +11.9       ``u_bsfe.buf_data_q[102]$_DFFE_PP_/QN``                ``u_bsfe.buf_data_q[16]$_DFFE_PP_/SI``                 u_bsfe
5     +12.0       ``u_idct.u_column_pass.sum_even[0][11]$_DFFE_PP_/QN``  ``u_idct.u_column_pass.sum_odd[0][12]$_DFFE_PP_/SI``   u_idct
====  ==========  =====================================================  =====================================================  ========

shift, setup at SS
~~~~~~~~~~~~~~~~~~

====  ==========  ==============  =========================================  ==========
rank  slack (ps)  start point     end point                                  units
====  ==========  ==============  =========================================  ==========
1     +5486.6     ``pix_tready``  ``u_upsample.out_done$_SDFF_PP0_/D``       u_upsample
2     +5532.5     ``pix_tready``  ``u_upsample.skid_data[62]$_DFFE_PP_/D``   u_upsample
3     +5533.3     ``pix_tready``  ``u_upsample.skid_data[158]$_DFFE_PP_/D``  u_upsample
4     +5533.3     ``pix_tready``  ``u_upsample.skid_data[85]$_DFFE_PP_/D``   u_upsample
5     +5533.6     ``pix_tready``  ``u_upsample.skid_data[83]$_DFFE_PP_/D``   u_upsample
6     +5533.8     ``pix_tready``  ``u_upsample.skid_data[156]$_DFFE_PP_/D``  u_upsample
7     +5534.2     ``pix_tready``  ``u_upsample.skid_data[154]$_DFFE_PP_/D``  u_upsample
8     +5534.4     ``pix_tready``  ``u_upsample.skid_data[82]$_DFFE_PP_/D``   u_upsample
9     +5534.4     ``pix_tready``  ``u_upsample.skid_data[84]$_DFFE_PP_/D``   u_upsample
10    +5534.8     ``pix_tready``  ``u_upsample.skid_data[86]$_DFFE_PP_/D``   u_upsample
====  ==========  ==============  =========================================  ==========

shift, hold at FF
~~~~~~~~~~~~~~~~~

====  ==========  =====================================================  =====================================================  ========
rank  slack (ps)  start point                                            end point                                              units
====  ==========  =====================================================  =====================================================  ========
1     +10.9       ``u_ccache.store_data[117]$_DFFE_PP_/QN``              ``u_ccache.store_data[86]$_DFFE_PP_/SI``               u_ccache
2     +11.4       ``u_idct.u_column_pass.sum_odd[1][11]$_DFFE_PP_/QN``   ``u_idct.u_column_pass.sum_even[0][10]$_DFFE_PP_/SI``  u_idct
3     +11.8       ``u_idct.u_column_pass.sum_even[1][10]$_DFFE_PP_/QN``  ``u_idct.u_column_pass.sum_even[2][11]$_DFFE_PP_/SI``  u_idct
4     +11.9       ``u_bsfe.buf_data_q[102]$_DFFE_PP_/QN``                ``u_bsfe.buf_data_q[16]$_DFFE_PP_/SI``                 u_bsfe
5     +12.0       ``u_idct.u_column_pass.sum_even[0][11]$_DFFE_PP_/QN``  ``u_idct.u_column_pass.sum_odd[0][12]$_DFFE_PP_/SI``   u_idct
====  ==========  =====================================================  =====================================================  ========

Worst slack by path group, in ps:

====================  =============  ============  ==============  =============
group                 func setup SS  func hold FF  shift setup SS  shift hold FF
====================  =============  ============  ==============  =============
register to register  +55.9          +10.9         +8944.9         +10.9
input to register     +79.8          +13.7         +5486.6         +14.6
register to output    +122.5         +46.5         +5611.0         +45.6
SRAM to register      +81.6          +183.3        +8970.6         +183.3
register to SRAM      +96.0          +14.6         +8985.0         +14.6
====================  =============  ============  ==============  =============

The worst group is register to register in function at SS, and logic depth
limits it, not wiring. Nine of the ten worst paths lie in the IDCT's row and
column passes and one in the dequantizer, and none leaves its unit or
crosses the block's length. The worst starts at the column pass's half
select ``input_part`` (64 ps from clock to output), which fans out through
two buffers to 22 loads to pick each lane's constant product, then runs
through 14 full adders and a carry chain into ``sum_even[2][29]``: 33 cells
and 991 ps from clock pin to D, of which about 5 ps is wire. The SRAM group
is next (+81.6 ps): the AC value memory needs 240 ps from clock to output
(its typical view derated by 10%, an estimate), and its clock arrives 56 ps
after the clock of the front end's window flop that the decode feeds. Hold
is limited by scan hops (Q to SI of the next flop, +10.9 ps) and by the
SRAMs' input hold (+14.6 ps), neither of which depends on the period.

With the period cut by 10% to 1.0 ns, sign-off's list has 196 endpoints
under 111 ps of slack: 81 in the IDCT, 60 in the dequantizer, 45 in the
front end and 10 elsewhere. The RTL is frozen, so these are what would be
tried next, not changes made:

* in the IDCT pass, decode the half select into each lane's product select
  in the input stage, which takes the 22-load select (about 50 ps) off every
  path, or register the partial products and leave the final add to the
  next cycle (one more cycle of latency a pass, the same column rate);
* in the dequantizer, split the multiply from ``s2_coef`` to ``dq_coef``
  into partial products and a final add;
* in synthesis, a parallel-prefix final adder for the accumulators in place
  of the ripple chain, and more SLVT cells on these chains (9.5% of cells
  now, limit 32%);
* in the clock tree, the AC value memory's clock on the register tree's
  leaves, to recover most of its 56 ps of late clock, and a copy of the
  33-load select driver next to the window flops.

Not run: hold at SS and TT and setup at TT and FF are in sign-off's slack
check (36 of 36 items) but not in these tables.
