Rate figures at the ports
=========================

The entropy decoder's rates are sign-off goals: ``bench_symbol_cycles`` at
most 2.0 and ``bench_correction_bit_cycles`` at most 1.0, both read from the
top-level testbench's workload run. The runs below used the sources of
e3741a0 with the bench, the model's cases and the Rates section of the
specification changed as described, which the next commit holds. The RTL is
the frozen RTL throughout.

Cause
-----

The bench took a window over the middle half of the longest AC first and AC
refinement packets and counted the symbols and correction bits of the beats
accepted at the bitstream port in it. The front end buffers the bitstream
ahead of the decoder, so the window's count at the port is not what the
decoder took in those cycles. The workload run of e3741a0's bench, built
with ``verilator --binary --timing -j 4 --x-assign unique --x-initial unique``
from the design and bench files into ``build/rates/old_obj`` and run with
``+test=workload +period_ns=1.111``, printed::

    window on packet 4: beats 285..857 of 1143, 13286 cycles, 6648 symbols, 0 correction bits
    window on packet 5: beats 69..209 of 279, 8432 cycles, 591 symbols, 7236 correction bits
    FIGURE symbol_cycles 1.998
    FIGURE correction_bit_cycles 1.002

Both are off by the offset between the port and the decoder, one below its
goal and one above it.

Method
------

The workload case now starts with three rate pairs. Two greyscale frames
128 pixels wide hold luma rows of the workload image: a short frame of two
block rows and a long one with eight more rows between the same two. Each
frame gets an AC first scan (1-63, Al = 2), an AC refinement scan (1-63,
Ah = 2, Al = 1) and a DC refinement scan, coded with the long frame's
tables, so each long scan is its short scan with 128 dense blocks in the
middle. The bench times every scan from its first bitstream beat accepted to
its last AXI4 write response, and takes dS, dB and dN from the model's
``stats.hex`` and BLOCKS values. The start and the drain cancel in the
difference, as the specification's Rates section now describes. From
``signoff run signoff/jdec.toml --only lock,design,bench --out
build/rates_signoff -j 4`` (SIGNOFF PARTIAL, lock, design and bench passed)::

    rate AC first: short scan packet 0, 32 blocks, 3653 cycles; long scan packet 3, 160 blocks, 18105 cycles
    rate AC first: dC 14452 cycles, dS 7226 symbols, dB 0 correction bits, dN 128 blocks
    rate AC refinement: short scan packet 1, 32 blocks, 2176 cycles; long scan packet 4, 160 blocks, 10578 cycles
    rate AC refinement: dC 8402 cycles, dS 588 symbols, dB 7226 correction bits, dN 128 blocks
    rate DC refinement: short scan packet 2, 32 blocks, 151 cycles; long scan packet 5, 160 blocks, 599 cycles
    rate DC refinement: dC 448 cycles, dS 0 symbols, dB 0 correction bits, dN 128 blocks
    figures: bench_symbol_cycles=2 bench_correction_bit_cycles=1 bench_dc_refinement_block_cycles=3.5

The AC figures are exact: 14,452 = 2 x 7,226 and 8,402 - 2 x 588 = 7,226. A
scratch case with four extra rows (64 blocks) in place of eight, run with
``+case=``, gave the same three figures, so the offsets do cancel.

The bench's checks of the pairs were seen to fail on bad cases, each run
with ``+test=workload +case=FOLDER``. The resident case, which has no pair,
gave ``the case has no AC first rate pair`` (and the same for the other two
types). A scratch workload case quantized at quality 60, with the generator's
density check left out, gave ``AC refinement rate pair: 256 correction bits
in 128 extra blocks of 8 fetch beats``. Its AC first pair read 2.4317 cycles
a symbol, at about three symbols a block, where block handling and not the
decoder's symbol rate sets the pace.

================================ ================ ============ ==============
figure                           window (before)  pairs        pairs, stalled
================================ ================ ============ ==============
``symbol_cycles``                1.998            2.0000       2.0000
``correction_bit_cycles``        1.002            1.0000       1.0156
``dc_refinement_block_cycles``   not measured     3.5000       3.5000
``output_block_cycles``          15.745           15.745       15.745
workload run, cycles             123,577          178,060      178,708
================================ ================ ============ ==============

The twelve bench runs took 4.9 s together in the sign-off run above (the
workload 0.67 s, against 0.38 s in signoff-3's bench check).

DC refinement blocks
--------------------

The specification gave one DC refinement block every three cycles. The pair
reads 3.5, and the port shows why: the write responses of the long scan come
two every seven cycles from start to end, while the fill reads run ahead at
one beat a cycle. Each working register takes seven cycles a block (a cycle
to request the beat, four for the cache read, one to decode the bit and one
to take the next block), and two registers give 3.5. The Rates section now
says so. No goal reads this figure.

Stalled decoder
---------------

``make check-rate-stall`` copies the RTL to ``build/rate_stall/rtl``, applies
``tests/faults/correction_stall.patch`` (one lost walk cycle after every 64th
correction bit), builds the bench on the copy and runs the workload::

    rate AC refinement: short scan packet 1, 32 blocks, 2204 cycles; long scan packet 4, 160 blocks, 10719 cycles
    rate AC refinement: dC 8515 cycles, dS 588 symbols, dB 7226 correction bits, dN 128 blocks
    FIGURE correction_bit_cycles 1.0156
    rate stall check: PASS, correction_bit_cycles 1.0156 above 1.0

The 113 extra cycles are the 7,226 / 64 lost ones. With an empty file as the
patch (``RATE_STALL_PATCH=build/rates/empty.patch``) the copy is the RTL
itself and the check fails::

    rate stall check: FAIL, correction_bit_cycles 1.0000 is not above 1.0

Not run
-------

Coverage, mutants and the netlist runs of the bench were not run with the
new workload, and the goals check needs a whole sign-off, so the listed
miss of ``bench_correction_bit_cycles`` still stands until one runs.
