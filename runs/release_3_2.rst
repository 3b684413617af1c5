Release 3.2: block changes in AC refinement scans
=================================================

Release 3.1 still lost decoder cycles at block changes in two kinds of AC
refinement block. Both causes were mended in the entropy decoder, each kind
has shapes in the top-level bench's rates test that fail on release 3.1's
RTL (commit a6b3680) and pass on release 3.2's. The RTL was laid out
again four times (route-14 to route-17), and route-17 is the build of one
``make signoff`` in a clean clone of commit 9f23d8a (signoff-18), which
signed off both grades.

Causes and mends
----------------

Short refinement blocks in a one-beat band. A working register asked for
its next block's beat only once the walk of its current block had passed
that beat, and the next block became current only after its read had
arrived. In a one-beat band the beat is passed only at the block's end, so
each register spent about seven cycles a block on the request, the
four-cycle read and the start, and blocks of two to four correction bits
ran at 3.5 to 4.5 cycles a block. Each register now queues its next two
blocks (one in a first scan) and their beats are read at once, in block
order. A beat that the register still needs waits in a six-beat load queue,
which sets an entry aside for every read in flight, and loads in the cycle
the register frees it. A block's write-back now starts in the cycle its last
write lands, with that write merged into the copied beat, and the next block
becomes current together with the seal of the one before. A register then
starts a block three cycles after its last one ended, so blocks of two or
more cycles cost nothing at the change. A queue entry also remembers that
its block has been read, since with two entries the read pointer could
otherwise come round to a block that was still waiting (seen in the entropy
unit bench's DC refinement case before the flag was added).

Blocks that end at Se. A refinement symbol takes D_SYMBOL and a step of the
walk, and that step looks up the next code. A block that ended by placing a
coefficient at Se went to D_RUN, so the next block's first symbol waited a
cycle for a lookup that had already been made. Such a block now goes
straight to the next block's D_SYMBOL when that register is ready (a
register that becomes current in the same cycle counts), and to D_RUN
otherwise. The same path serves a ZRL that reaches Se.

Write-back merge. The first form of the merge assigned the merged lane with
a variable part-select inside an ``always_comb``. Verilator and synthesis
read it as written, but sign-off's mutant check, which reads the RTL with
Yosys, dropped the merged write: with no mutant on, every top-bench run
failed there ("STATUS after operation 0010: read 00000346 ... expected
00000042" in the workload, written-back beats missing their last
coefficient in the others), and the check ended in an error before drawing
a mutant. The merge now selects the lane with constant part-selects in a
loop, the same logic, and the check's unmutated runs pass on that reading
too. A ``make signoff`` already started on the first form (signoff-16) was
stopped in its first sign-off run, and so was signoff-17 once its layout
(route-16) showed the setup miss below.

AXI4 manager. Synthesis of the new RTL mapped the write count
(``writes_outstanding``) as a ripple of eight full adders behind
``m_axi_awready``, and route-14 missed 1 GHz setup there. Its increment and
decrement are now formed from the register, and the handshake only selects
one. route-16 then missed by 10.4 ps on the read count
(``reads_outstanding``, behind ``m_axi_arready``), built the same way, which
got the same change. Release 3.1's synthesis had mapped both counts with
slack; the new decoder changed the netlist around them. The function is
unchanged, and the top bench's twelve runs and the cache unit bench pass.

Tests
-----

The rates test gained six shapes (tb/README.rst, Figures). A refinement
pair without correction bits now gives a cycles-a-symbol figure. Each
figure is the same at read latencies 4 and 20. Release 3.1 is the bench of
commit e214e37 built with release 3.1's RTL, release 3.2 the same bench with
the RTL of commit e5996d3.

========================= ======================= ============ ============
shape                     extra blocks            release 3.1  release 3.2
========================= ======================= ============ ============
refine_7_two_bits         2 bits, band 1-7        1.7500 B     1.0000 B
refine_7_three_bits       3 bits, band 1-7        1.3333 B     1.0000 B
refine_7_four_bits        4 bits, band 1-7        1.1250 B     1.0000 B
refine_new_band_10        one new coefficient,    4.0000 S     2.0000 S
                          band 10-10
refine_new_band_46        the same, band 46-46    4.0000 S     2.0000 S
refine_new_7              seven new coefficients, 2.1429 S     2.0000 S
                          band 1-7
six earlier shapes        as release 3.1          2.0000 S,    2.0000 S,
                                                  1.0000 B     1.0000 B
========================= ======================= ============ ============

B is cycles a correction bit, S cycles a symbol. The release 3.2 lines::

    rate AC refinement: dC 192 cycles, dS 0 symbols, dB 192 correction bits, dN 96 blocks
    rate AC refinement: dC 288 cycles, dS 0 symbols, dB 288 correction bits, dN 96 blocks
    rate AC refinement: dC 384 cycles, dS 0 symbols, dB 384 correction bits, dN 96 blocks
    rate AC refinement: dC 192 cycles, dS 96 symbols, dB 0 correction bits, dN 96 blocks
    rate AC refinement: dC 192 cycles, dS 96 symbols, dB 0 correction bits, dN 96 blocks
    rate AC refinement: dC 1344 cycles, dS 672 symbols, dB 0 correction bits, dN 96 blocks

and on release 3.1, in the same order, dC 336, 384, 432, 384, 384 and 1440.
The workload run keeps 2.0000 cycles a symbol, 1.0000 a correction bit and
15.745 a block in the output pass, and DC refinement goes from 3.0 to 1.5
cycles a block. The entropy unit bench passes on its three seeds with its
load check widened to the settle cycle, and ``make unit-mutants``, ``make
check-rate-stall`` (1.0156 cycles a correction bit on the stalled copy,
whose patch was written again for the new line numbers) and ``make
check-gate-enables`` (26 gates, the load queue's among them) pass.

Other short shapes, by probe
----------------------------

Twelve further dense refinement shapes were run once through the rates test
with ``+case`` (a scratch case, not committed), on both RTLs, at read
latency 4:

===================================== ============ ============
extra blocks                          release 3.1  release 3.2
===================================== ============ ============
3 bits at k = 1 to 3, band 1-15       1.5000       1.0035
3 bits at 1, 2 and 9, band 1-15       1.5000       1.0000
3 bits at 9 to 11, band 1-15          1.3333       1.0000
4 bits at 1 to 4, band 1-23           1.3750       1.0599
9 bits at 1 to 9, band 1-63           1.1667       1.0637
9 bits, one in each beat, band 1-63   1.1296       1.1678
3 bits at 9, 10 and 16, band 9-16     1.5000       1.0000
2 bits at 6 and 7, band 1-7           1.7500       1.0000
5 bits at 1 to 5, band 1-31           1.3000       1.0000
15 new coefficients, band 1-15        2.0667 S     2.0000 S
5 new coefficients, band 5-9          2.2000 S     2.0000 S
9 bits at every seventh k, band 1-63  1.1748       1.2153
===================================== ============ ============

Figures without a letter are cycles a correction bit. Two eight-beat shapes
got slower, 1.1296 to 1.1678 and 1.1748 to 1.2153 cycles
a bit. In a trace of the first, the write-back's seal queue was full and the
cache took a seal about once a block, so the next block waited for its
predecessor's seal; the earlier reads leave the cache's groups less time
for write-back and drain. These shapes are not among the rates test's, and
their cause is not mended here.

Layout
------

========= ======= =============== ======== ======== ======= ======== ==== ============
run       commit  stage           WNS (ps) TNS (ps) hold    overflow DRC  design area
                                                    (ps)                  (um2)
========= ======= =============== ======== ======== ======= ======== ==== ============
route-14  e5996d3 finish          -23.99   -40.58   +12.24  0        0    25,640 (CTS)
route-15  d7063fd finish          +31.90   0        +11.81  0        0    25,738
route-16  7e1e31c finish          -10.37   -18.73   +10.99  0        0    not read
route-17  9f23d8a finish          +28.27   0        +11.98  0        0    see signoff-18
========= ======= =============== ======== ======== ======= ======== ==== ============

Each is the flow's own timing at 1.0 ns and SS with extracted parasitics
(flow/finish.tcl). route-14 and route-15 ran in the working tree, route-16
and route-17 as the first stage of ``make signoff`` in clean clones (the
builds of signoff-17 and signoff-18); signoff-16's build was route-15's, and
route-15's DEF and signoff-16's were identical byte for byte. route-14's two
failing endpoints were
``u_axi_mgr.writes_outstanding[7]`` and ``[6]``, from ``m_axi_awready``
through seven ``FAx1`` carries::

    u_axi_mgr.writes_outstanding[7]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1285.32 1309.30  -23.99 (VIOLATED)
    u_axi_mgr.writes_outstanding[6]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1282.91 1299.51  -16.60 (VIOLATED)

route-16's were the read count's::

    u_axi_mgr.reads_outstanding[7]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1307.86 1318.22  -10.37 (VIOLATED)
    u_axi_mgr.reads_outstanding[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1302.09 1310.45   -8.36 (VIOLATED)

and route-17's worst path ends in the front end's buffer::

    u_bsfe.buf_data_q[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1272.00 1243.73   28.27 (MET)

Synthesis gives 101,944 cells for route-17 by its own count and 101,929
by sign-off's (release 3.1: 93,527). In route-15's netlist the entropy
decoder grew by 4,301 cells (the load queue's 792 flops and its read mux, the second
queue entry of each register, the write-back merge) and the IDCT by 3,487,
although its RTL did not change: synthesis maps for timing over the whole
netlist, and the same RTL always gives the same netlist. Global routing had
no overflow in either run, and the router ended with no violation.

Sign-off
--------

signoff-18 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
9f23d8a, with FLOW_HOME set and nothing else prepared. It built route-17,
ran both configurations and then the project's checks::

    SIGNOFF PASS jdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jdec_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked copy beside the clean clone. The worst
setup paths are in the register port's path-delay group::

    setup/func/SS 0.016497 ns (at least 0), scan_in[0] to u_regport.request_data[20]$_DFF_P_/SI   (1 GHz)
    setup/func/SS 0.083097 ns (at least 0), scan_in[0] to u_regport.request_data[20]$_DFF_P_/SI   (900 MHz)
    hold/func/SS 0.029792 ns (at least 0), u_ccache.staging[25]$_DFFE_PP_/QN to u_entropy.queue_data_q[40]$_DFFE_PP_/SI

========================== ============== ============== ==============
figure                     3.2, 1 GHz     3.2, 900 MHz   3.1, 1 GHz
========================== ============== ============== ==============
setup at SS                +16.5 ps       +83.1 ps       +8.4 ps
hold at FF                 +11.7 ps       +11.7 ps       +11.7 ps
power at TT, workload      30.03 mW       29.06 mW       29.87 mW
IR drop, VDD and VSS       1.01%, 1.00%   1.00%, 0.99%   1.02%, 0.87%
cells, flops               101,929,       same           93,512,
                           20,482                        19,671
cell area                  17,577 um2     same           17,408 um2
lines, branches            98.6%, 98.0%   same           98.6%, 98.0%
mutants, control mutants   27/30, 20/20   27/30, 20/20   27/30, 20/20
========================== ============== ============== ==============

The survivors are 0 (caught by the entropy unit bench, ``make
unit-mutants``), 13 (caught by the register port's unit bench) and 33,
release 3.1's 32 under a new number. The project's checks then gave "signoff: 20 passed, 1 failed", the miss
being check-memory-map: the map at 9f23d8a had been written from route-15,
whose macros sit up to 0.054 um from route-17's. The map written from
route-17 (commit 0ba53d7) passes ``make check-memory-map`` on signoff-18's
DEF. The power breakdown read 9.752 mW outside the SRAMs at 900 MHz (51.2%
below release 1.1's 19.984 mW) and 10.562 mW at 1 GHz (release 3.1: 9.592
and 10.387 mW). The whole ``make signoff`` took 11,738 s.

Not run on release 3.2: ``make ir-single``, ``make speed-report`` and the
``--release`` runs.

