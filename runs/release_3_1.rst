Release 3.1: five port-level defects, the decoder's block changes and the layout
================================================================================

Release 3.0 showed five defects at the block's ports. Each was mended at its
cause, and each has a test of its own that fails on release 3.0's RTL
(commit a4995fb, the same RTL as f992e3c) and passes on release 3.1's. The
RTL changes then went through one new layout run (route-13) and sign-off at
both grades (signoff-12).

Defects and tests
-----------------

Two fill beats in one bank group. The cache arbiter granted the fill's
second-oldest beat after checking only the read's group. Beat k of slot b
sits in group (k + b) mod 4, so for bands of 2 or 6 fetched beats the last
beat of one block and the first of the next share a group, and both grants
drove it. The second beat is now granted only to another group. No other
pair of grants had the same fault.

An output pass after an aborted one. The cache went on reading out a
started block after ABORTING had ended, and forwarded the beat staged at the
abort's edge. A beat 7 then completed a block in the flushed dequantizer,
and the IDCT, flushed by the abort but not by the next start, held it and
emitted it first in the next pass. The cache now issues only while running
and forwards nothing from the abort's edge on (to the dequantizer and to a
working register, and it keeps no write-back beat from that edge), and the
start of an output pass clears the IDCT as well.

Operations with no block. An output pass over a frame with no MCU column or
row now ends one cycle after its start, and a scan with no block starts the
entropy decoder in its stop state, so the packet is discarded through
``bs_tlast`` and DONE follows. A clear over an empty frame already ended.

``pix_tlast`` and ``pix_tuser`` without a beat. The pixel port loaded them
at every edge at which it could load, from capture flops without a reset.
They now load only with a beat, so they stay low from a core reset until the
first beat.

Block changes. A working register passed settle, store, seal, empty, fetch
and ready one after another, so a block that decoded in fewer cycles than
half that turnaround waited. A register now takes its next block while it
still decodes its current one, reloads each beat of a refinement block as
soon as the walk has passed it, and copies changed beats into a four-beat
write-back queue first, so the load goes out before the write-back ends.

======================= ====================================================== ===================================================
test                    release 3.0                                            release 3.1
======================= ====================================================== ===================================================
``refine_bands``        store words 582 and 2664 wrong at read latencies 1,    BENCH PASS
(top bench)             11 and 24, BENCH FAIL
``output_after_abort``  "384 pixel beats wrong in the output pass after an     BENCH PASS
(top bench)             abort at 33 read beats", BENCH FAIL
``empty_operations``    "no DONE, STATUS 00000061" (output pass), "no DONE,    BENCH PASS
(top bench)             STATUS 00000041" (scan)
``reset_output``        "pix_tlast 1 pix_tuser 0 with pix_tvalid low after a   BENCH PASS
(top bench)             core reset, before the first beat"
``rates`` (top bench)   2.500, 4.000, 3.500 cycles a symbol; 1.508, 1.518,     2.000, 2.000, 2.000; 1.000, 1.000, 1.000
                        1.500 cycles a correction bit
cache unit bench        9 of 24 refinement scans with wrong read beats; 28     BENCH PASS
                        "output beat outside an output pass"
IDCT unit bench         8 unexpected pixel rows after a start                  BENCH PASS
upsampler unit bench    5 of 90 runs (no ``out_done`` on an empty frame,       BENCH PASS (90 runs)
                        ``pix_tlast`` 1 without a beat)
entropy unit bench      four empty scans time out                              BENCH PASS
reset check             "output pass at 26472.908 ns: pix_tlast is x" (RTL     PASS on the RTL and on route-13's netlist
                        and netlist)
======================= ====================================================== ===================================================

The top-level tests run at the end of an existing run of the same subject as
well (``restarts``, ``errors``, ``register_reset``, ``reset_edges`` and
``back_to_back``), since sign-off takes at most twelve runs. With them those
five runs fail on release 3.0's RTL too. ``refine_bands`` shows the arbiter
fault in only 2 of its 17 scans, always the same two words, so a partial
mend of it could pass that test; the cache unit bench fails 9 of 24 scans.

Short-block rates, by the pair method at memory latencies 4 and 20 (both
give the same figures):

====================================== =============== ===============
shape                                  release 3.0     release 3.1
====================================== =============== ===============
a coefficient and an EOB (symbol)      2.5000          2.0000
a one-coefficient band (symbol)        4.0000          2.0000
an EOB each (symbol)                   3.5000          2.0000
refinement, 12 bits in 1-63 (bit)      1.5078          1.0000
refinement, 8 bits in 1-30 (bit)       1.5182          1.0000
refinement, 5 bits in 1-7 (bit)        1.5000          1.0000
workload DC refinement (block)         3.5             3.0
workload symbols, correction bits      2.0000, 1.0000  2.0000, 1.0000
output pass (block)                    15.745          15.745
====================================== =============== ===============

The decoder gained about 800 flops (the queue and the per-beat masks):
19,671 flops against 18,836.

Layout: route-12 to route-13
----------------------------

The floorplan script sizes the west region from the cells, so the cache and
the AC value SRAM moved east by 3.4 to 7.5 um. With the platform's reserve
cut to 0.10 on every layer, global routing of the new netlist left five
gcell edges one track over (route-12)::

    M2   ...   1 / 0 / 2
    M6   ...   1 / 0 / 3
    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

They lie in the channel of cache group 1 (x 202 to 203.5 um, y 81 to 106
um). A gcell edge there holds 8.9 M6 tracks and 14.6 M2 tracks, so a
reserve of 0.10 (or 0.05, tried on defects-1) takes a whole track from each,
and M6 is the only horizontal layer over the cache macros. A zero reserve on
those two layers over the four channels alone (route-12-region) made the
route far worse, for reasons not found. A zero reserve on M6 alone routed
with no overflow but closed setup at +2.3 ps; on M2 and M6 it routed with no
overflow and closed at +16.4 ps, and detailed routing ended with no
violation. The flow now keeps no reserve on M2 and M6 (commit a6b3680), and
route-13 on that commit gave the same DEF byte for byte.

====================== ======== ============== ========== =============== ======== =========
run                    commit   M2, M6         overflow   setup, GR (ps)  setup    hold
                                reserve                                   finish   finish
====================== ======== ============== ========== =============== ======== =========
defects-1              d3fb234  0.10           5          +4.1            not run  not run
defects-1-m6           draft    0.10, 0.05     8          +4.8            not run  not run
route-12               b268a60  0.10           5          +6.5            not run  not run
route-12-region        draft    0 in channels  805        -16.3           not run  not run
route-12-m6            draft    0.10, 0.0      0          -7.9            +2.3     +9.8
route-12-m2m6          draft    0.0, 0.0       0          +4.1            +16.4    +12.2
route-13               a6b3680  0.0, 0.0       0          +4.1            +16.4    +12.2
====================== ======== ============== ========== =============== ======== =========

Setup and hold are the flow's own figures at 1 GHz (SS, FF); defects-1
carried only the cache and upsampler mends, on release 3.0's decoder.

Sign-off: signoff-12 and signoff-13
-----------------------------------

signoff-12 ran ``signoff run`` of both configurations side by side on
route-13's build, with the project's checks beside them. The 1 GHz run
passed 28 checks and failed the record alone, since runs/signoff.csv held
release 3.0's figures (setup 0.0084 ns recorded as 0.0474, cell area 17,408
um2 as 16,128, and the new short-block figures missing). The 900 MHz run was
killed when the machine ran out of memory (47 GB used, with two sign-offs
and the reset check on the netlist at once), after nine checks had passed.
signoff-13 then ran each configuration with ``--record``, side by side and
with only the power checks beside them, and both gave SIGNOFF PASS::

    SIGNOFF PASS jdec_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================== ================ ================ ================
figure                                3.1, 1 GHz       3.1, 900 MHz     3.0, 1 GHz
===================================== ================ ================ ================
setup, SS                             +8.4 ps          +111.8 ps        +47.4 ps
hold, FF                              +11.7 ps         +11.7 ps         +12.0 ps
power at TT, workload                 29.87 mW         28.91 mW         28.76 mW
IR drop, VDD and VSS                  1.02%, 0.87%     1.01%, 0.86%     0.96%, 0.99%
cell area                             17,408 um2       same layout      16,128 um2
wire length                           882 mm           same layout      818 mm
mutants, control mutants              27 of 30, 20     27 of 30, 20     27 of 30, 19
===================================== ================ ================ ================

The worst setup path at 1 GHz runs from ``m_axi_rvalid`` into the cache's
fill buffer (``u_axi_mgr.fill_data``), at 900 MHz from ``rst_n`` into the
front end. The 1 GHz path lost 39 ps against release 3.0, with the cache
further east; the flow's own figure for it was +16.4 ps.

The project's checks ran on the same build: check-floorplan, check-capture,
check-reset, check-reset-netlist, check-vt, check-cache-latency,
check-scan, check-clock-tree, check-handoff, check-memory-map (after the
memory map was written again for the new macro places), check-rate-stall,
prove-start-kind, bus-error-mutants, check-gate-enables, report-paths,
power-breakdown, power-breakdown-1ghz, power-breakdown-fault and
check-power-saving all passed, as did check-pins, check-bump-sources and
check-grade-design. The power checks were stopped once by a memory guard in
signoff-12 and passed when run again beside signoff-13. Power outside the
SRAMs is 9.592 mW at 900 MHz (52.0% below release 1.1's 19.984 mW; release
3.0 8.538 mW) and 10.387 mW at 1 GHz (release 3.0 9.268 mW).

ir-single-13 (``make ir-single IR_GRADE=jdec_1ghz`` on route-13, one feed
point a bump) read 1.59% on VDD and 0.94% on VSS at 1 GHz, against 1.52%
and 1.06% for release 3.0 (ir-single-12).

Not run on release 3.1: ``make signoff`` from a clean clone, the release
runs (``--release``), ``make speed-report`` and ``make ir-single`` at 900
MHz.

