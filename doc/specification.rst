Aljanah-JDEC specification
==========================

Aljanah-JDEC is the progressive JPEG decoder block of a TV application
processor. Software parses the JPEG headers and programs one scan at a time.
The block decodes that scan's entropy-coded segment into a whole-image
coefficient store in DRAM, through a 128-block tile cache. After the last
scan an output pass reads every block back, dequantizes it, runs an 8x8 IDCT,
upsamples chroma and streams 4:4:4 YCbCr MCU tiles out of the east edge.

The block is hardened flat as one level, ``jdec``, on ASAP7, and one layout
is sold at two core clock grades, 900 MHz (1.111 ns) and 1 GHz (1.0 ns), both
at SS, 0.63 V, 100 C (section Speed grades). Ports and registers are in the
interface description (*Aljanah-JDEC interface*), the memory macros in the
memory map (*Aljanah-JDEC memory map*).

Operation
---------

Software drives three operations, each started by one bit of CTRL and each
ending with STATUS.DONE and the DONE interrupt:

``clear``
   Writes zeros over every block that the output pass reads (the frame's
   MCUs, each component's V x H blocks in each), one 128-bit beat per cycle
   (eight cycles a block). Every image starts with a clear, so that
   a coefficient that no scan reaches (a truncated segment, MCU padding) is
   zero, as in the reference decoders.

``scan``
   Decodes one scan's entropy-coded segment from the bitstream input. The
   scan's blocks are fetched from the store where the scan refines them,
   decoded into one of two working registers, and written back.

``output``
   Reads every block of the frame in MCU order, dequantizes it, runs the
   IDCT, upsamples chroma and emits the MCU tiles on the pixel output.

A typical image takes a clear, then one scan operation for each SOS segment
in file order, then an output. Software writes the frame registers before the
clear, the tables and scan registers before each scan, and nothing while
STATUS.BUSY is set (such writes are ignored and set STATUS.CMD_ERROR).

Coefficient store
-----------------

Each component has its own region of whole blocks in DRAM. A block is 128
bytes: 64 signed 16-bit coefficients in zigzag order, little-endian, so
coefficient ``k`` (zigzag index) is at byte offset ``2k``. The store is laid
out over the MCU-padded frame: component ``c`` has ``COMP_STRIDE[c]`` blocks
per row, and block (column ``bx``, row ``by``) sits at

    ``COMP_BASE[c] + (by * COMP_STRIDE[c] + bx) * 128``

Bases are 128-byte aligned, so a block never crosses a 4 KB boundary. In the
cache and on the AXI bus a block is eight 128-bit beats; beat ``j`` holds
zigzag coefficients ``8j`` to ``8j+7``, coefficient ``8j+i`` in bits
``[16i+15:16i]``.

Frame geometry
~~~~~~~~~~~~~~

``FRAME_FORMAT.FORMAT`` gives the sampling factors (H, V) of each component:

======== =========== ============= ============= ========================
format   components  Y (H, V)      Cb, Cr (H, V) MCU in pixels
======== =========== ============= ============= ========================
grey     1           1, 1          none          8 x 8
4:2:0    3           2, 2          1, 1          16 x 16
4:2:2    3           2, 1          1, 1          16 x 8
4:4:4    3           1, 1          1, 1          8 x 8
======== =========== ============= ============= ========================

Software sets ``FRAME_MCUS`` to ceil(width / MCU width) by ceil(height / MCU
height), and each ``COMP_STRIDE[c]`` to at least ``FRAME_MCUS.COLS * H[c]``.
Blocks of a wider stride beyond the MCU columns belong to no frame: the
clear and the output pass leave them alone. The frame is at most 4,096 pixels
wide. An empty ``FRAME_MCUS`` or ``SCAN_SIZE`` gives an operation with no
block.

Scans
-----

A scan has one to three components (``SCAN_COMP.COUNT``). Each scan
component slot ``s`` names a frame component, its DC table and its AC table.
The scan walks "scan MCUs" in raster order, ``SCAN_SIZE.COLS`` by
``SCAN_SIZE.ROWS``:

* Interleaved (two or three components, only DC scans): a scan MCU is a frame
  MCU, and holds for each slot in order the component's V x H blocks, row by
  row. Block (h, v) of slot ``s`` in MCU (mx, my) is block
  (``mx * H + h``, ``my * V + v``) of its component.
* One component: a scan MCU is one block, and block (mx, my) of the
  component is that block. Software sets ``SCAN_SIZE`` to the component's
  block count, ceil(Xc / 8) by ceil(Yc / 8), where Xc = ceil(width * H /
  Hmax) and Yc = ceil(height * V / Vmax).

A one-component DC scan of a subsampled luma is not interleaved, and uses the
second rule.

Scan types
~~~~~~~~~~

``SCAN_BAND`` holds Ss, Se, Ah and Al as in the JPEG standard (ITU-T T.81,
Annex G). Four scan types are decoded:

========================== ===================== ======================== =====================
type                       band                  fetched beats            written beats
========================== ===================== ======================== =====================
DC first                   Ss = Se = 0, Ah = 0   none                     beat 0
DC refinement              Ss = Se = 0, Ah > 0   beat 0                   beat 0
AC first                   1 <= Ss <= Se, Ah = 0 none                     first to last nonzero
AC refinement              1 <= Ss <= Se, Ah > 0 Ss / 8 to Se / 8         first to last changed
========================== ===================== ======================== =====================

Writes carry AXI write strobes for exactly the band's coefficients, so a scan
never changes a coefficient outside its band. An AC first scan writes only
the beats from the one holding its first nonzero coefficient to the one
holding its last, and nothing for a block with no nonzero coefficient in the
band: the clear has already zeroed the rest. This keeps sparse first scans,
whose blocks often have a single symbol and an end of band, at the symbol
rate. An AC refinement scan writes only the beats from the first that the
block changes to the last, an unchanged beat between them with zero
strobes, and nothing for a block that it leaves unchanged: DRAM already
holds every beat as it was fetched.

Decoding follows T.81 Annex G.1.2 bit for bit:

* DC first: a Huffman symbol gives the size S (0 to 11), S extra bits give
  the difference, extended as in T.81 F.2.2.1. The component's predictor
  adds it, and the coefficient becomes ``predictor << Al``, kept to 16 bits.
  Predictors are zero at the scan's start and after each restart marker.
* DC refinement: one bit per block, ``coefficient |= bit << Al``.
* AC first: symbols RS give a zero run R and size S. S = 0 with R = 15 is a
  run of 16 zeros (ZRL). S = 0 with R < 15 is an end-of-band run (EOBRn) of
  ``(1 << R) + (R extra bits)`` blocks, this one included. A run that
  reaches past the scan's last block ends with the scan and raises no
  error. Otherwise the coefficient R zeros further on becomes
  ``value << Al``.
* AC refinement: as T.81 G.1.2.3. A symbol with S = 1 passes R
  zero-history coefficients and places a new coefficient of magnitude
  ``1 << Al`` with the sign bit that follows the symbol. A ZRL (R = 15,
  S = 0) passes 16 zero-history coefficients and places none, and EOBRn
  runs as in AC first scans. A symbol runs past Se (cause 3 in *Segment end
  and errors*) when fewer zero-history coefficients remain up to Se than it
  passes and places: 16 for a ZRL, R + 1 for S = 1. Every coefficient
  that is already nonzero and is passed on the way, or lies in the band of a
  block inside an end-of-band run, takes one correction bit: a 1 adds
  ``1 << Al`` to its magnitude unless that bit of the magnitude is already
  set. (libjpeg tests the two's-complement bit; the two agree on every
  stream that an encoder can produce.)
* DC first sizes 12 to 15 are decoded as written (S extra bits, the result
  kept to 16 bits) and raise no error.

What the block does with a band outside the table (Se below Ss, or Ss = 0
with Se > 0) is not defined, and software must write only the bands of the
table.

Each working register keeps a nonzero flag beside each of its 64
coefficients, and only AC refinement scans read the flags, to find the
coefficients that take a correction bit. A refinement block is decoded only
after every beat from Ss / 8 to Se / 8 has arrived, and a load sets each
flag from its coefficient. The decoder then reads only the flags of the band
from its current position on, and every write goes to a position that it
has just passed, or to a coefficient whose flag is already set. A flag that
a decoder write sets is therefore not read again before the register is
cleared (the next block of a first scan) or reloaded (the next block of a
refinement scan). The write still sets it, so that the register always
describes its own coefficients. A fault that leaves that flag clear cannot be
seen at the block's ports, so the sign-off mutant that does this survives
every test.

Huffman lookup
~~~~~~~~~~~~~~

Tables arrive in the canonical form of T.81 Annex C: for each code length L
from 1 to 16, the count of codes and the minimum code, left-justified to 16
bits (``mincode_L << (16 - L)``), and the value list in code order. Eight
tables are resident: four DC and four AC.

A symbol is decoded in two cycles. In the first, the top 16 bits ``W`` of the
bit window are compared with all sixteen left-justified minimum codes of the
selected table. The winning length L is the longest with a nonzero count and
a minimum code not above ``W``. The value index is the count of codes shorter
than L plus ``(W >> (16 - L)) - mincode_L``. If that offset is not below the
count of length L, or no length wins, the code is invalid. In the second
cycle the value comes from the AC value memory (or the DC value flops), and
the window moves by L plus the extra bits that the symbol announces: S for a
DC difference or an AC coefficient, R for an EOBRn, one sign bit for an AC
refinement symbol with S = 1, none for ZRL.

Restart markers
~~~~~~~~~~~~~~~

With ``SCAN_RESTART.INTERVAL`` = N > 0, a restart marker follows every N scan
MCUs except the last group. At that point the decoder drops the bits that are
left before the marker (the padding of the last byte) and requires RSTm with
m = (number of restarts so far) mod 8. It then clears the DC predictors and
any end-of-band run, and continues from the next byte.

Segment end and errors
~~~~~~~~~~~~~~~~~~~~~~

Each scan reads exactly one packet from the bitstream input, from its first
beat through the beat with ``bs_tlast``. Markers and stuffing follow T.81
B.1.1.5: ``0xFF 0x00`` is a data byte 0xFF, ``0xFF`` followed by ``0xFF`` is
fill, and ``0xFF`` followed by any other byte is a marker. After the scan's
last block the decoder discards the rest of the packet, including any marker
in it, so the next scan starts at its own first byte.

The scan ends early, with STATUS.SEG_ERROR, when:

* the data ends (``bs_tlast`` or a marker other than an expected restart)
  before the last block is complete (cause 1). An RSTm that arrives before
  its restart point ends the data like any other marker;
* a restart point finds another marker than the expected RSTm, or the end of
  the packet (cause 2);
* a code is invalid, an AC symbol runs past Se (a ZRL that passes Se
  included), or an AC refinement symbol has S > 1 (cause 3).

Bits beyond the end of the data read as ones. Within one symbol the checks
come in this order: a code whose winning length needs bits beyond the data
end is cause 1, even where the ones beyond would make it invalid; then an
invalid code is cause 3; then a run past Se or S > 1 is cause 3; then extra
bits beyond the data end are cause 1. An AC refinement symbol's run is
walked one coefficient at a time, each nonzero-history coefficient taking
its correction bit on the way, so a correction bit beyond the data end gives
cause 1 before the run is found to pass Se (cause 3). A packet that ends in a lone 0xFF ends
its data before that byte. At a restart point every bit left before the
marker is dropped, however many there are. The block in progress is not
written, so it and every later block of the scan keep their earlier
coefficients. BLOCKS reports the number of blocks that were finished, and
keeps that value until the next scan ends. After the error the front end
discards input through ``bs_tlast`` (unless it has been received already)
and the cache quiesces as at every scan end, before DONE. In a normal scan,
too, DONE follows the packet's ``bs_tlast`` beat, so the whole packet has been
taken when DONE is set.

Scan end
~~~~~~~~

At the end of every scan, with or without an error, and at the end of every
clear and output pass, the cache stops making read requests, accepts and
discards every outstanding R beat, drains every written beat, waits for every
B response and invalidates all slots, and only then reports done. No block is
held across an operation boundary, and old read data never reaches a later
scan. Note that at a normal end (not after ABORT) up to two reads already in
the AXI4 manager's request queue are still issued; their beats are discarded
like the others.

Bus errors
~~~~~~~~~~

Every R beat and B response that the AXI4 manager accepts is checked, and
SLVERR or DECERR (bit 1 of ``rresp`` or ``bresp``) sets STATUS.BUS_ERROR.
Nothing else changes: a read beat with an error is used as received, a scan
goes on decoding, the output pass goes on emitting pixels, and the operation
ends as it would have, with DONE. IRQ_STATUS.ERROR is then set together with
DONE, as for SEG_ERROR. BUS_ERROR is sticky for the operation and is cleared
by the next accepted start and by ``rst_n``.

The manager registers the response code with the handshake, in the same
flop stage as the beat, so ``rresp`` and ``bresp`` see the AXI4 input budget
and nothing else. The error flag reaches the register file one cycle later.
The operation's end waits for the last response to pass the manager's
outstanding counts and for the cache to report idle, which takes longer
than the flag, so an error on the last B response is in STATUS when DONE is
set and counts toward the ERROR interrupt of that operation.

Responses accepted during ABORT's drain and during the end of every
operation, the discarded read beats included, belong to the operation and
set BUS_ERROR too; after ABORT, ABORTED and BUS_ERROR are then both set.
Responses to requests that were issued before ``rst_n`` never do. The
manager has its own flag for this, set while ``rst_n`` is low and cleared
once it has drained every request issued before the reset (the drain's other
signals look the same after ABORT and after a reset). While the flag is set,
accepted responses set nothing, even when an operation has been started
since (an empty clear, for example, can end inside the drain). An operation
started in the first cycle after the reset has its requests held until that
drain ends, so its own responses never meet the old ones. With
``m_axi_aresetn`` the chip resets the AXI4 subordinate too, so nothing is
outstanding after it and no response is dropped.

Release 1.0 does not check responses: STATUS bit 7 reads zero there, and the
rest of this section does not apply.

Abort and resets
~~~~~~~~~~~~~~~~

``CTRL.ABORT`` stops the operation in progress. The entropy decoder and
output pass stop at once, and every internal stream between units is
cleared; the front end drops its buffered data and holds ``bs_tready`` low;
an offered pixel beat stays valid until accepted and no further beat
follows. The AXI4 manager issues no new address, and completes every write
burst whose address it has presented: a W beat already offered stays
unchanged until taken, and every later beat carries zero strobes. It
accepts all outstanding R and B responses. STATUS.ABORTED and DONE are then
set, with SEG_ERROR and ERROR_CAUSE clear. Blocks that had been written to
DRAM stay written. After ABORT, BLOCKS counts the blocks that the scan
had handed to write-back before the abort (those whose write-back request
the cache had accepted), whether or not ABORT let their writes reach DRAM.
A block that the decoder had finished but still held in its write-back
queue is not counted. Software must stop and restart the bitstream source
before the next scan, because the rest of the packet is not consumed.

An ABORT written together with a start bit while busy aborts and sets
CMD_ERROR. An ABORT written with one start bit while idle starts that
operation. An ABORT taken in the same cycle as the operation's natural end
gives DONE without ABORTED.

The three resets are active low and synchronous to their own clocks; the
chip's reset controller asserts and releases them on clock edges, and the
port flops take them without synchronizers.

``rst_n`` (core)
   Returns every core register, table and parameter to its reset value
   (STATUS and every register read zero, but ID and CAPS). The tables held in
   memories (AC values, quantization) keep their contents, and are undefined
   after power-up until written. The reset takes effect at the first clk edge
   that samples ``rst_n`` low: the port flops clear there, so ``bs_tready``
   and ``pix_tvalid`` are low after that edge until the first edge after
   ``rst_n`` is released. A beat offered in the cycle before that first edge
   may still be taken at it, and the block then forgets it; no other
   transfer takes place while ``rst_n`` is low, and no register access is
   started. The AXI4
   manager's transaction tracking keeps running on ``m_axi_aresetn``: it
   issues no new address, completes an open write burst with zero strobes and
   accepts and discards outstanding R and B responses before it takes a new
   request. The bitstream source must be restarted before the next scan.

``m_axi_aresetn``
   Asserted and released by the chip only together with ``rst_n``, for at
   least one clk edge. It resets the AXI4 manager's tracking, so all channel
   valids drop. The chip resets the AXI4 subordinate with it, so no response
   to an earlier request arrives after it.

``reg_rst_n`` (register port)
   Held low for at least one ``reg_clk`` edge. Resets the register port's
   reg_clk side only. ``reg_ack`` and ``reg_irq`` are low from the second
   ``reg_clk`` edge of the reset, and ``reg_irq`` follows IRQ_STATUS again
   from the third ``reg_clk`` edge after the release. The core decodes on. A request
   that was in flight is abandoned; its write has taken effect unless the
   request was up for fewer than about five core cycles, and the core ends
   its half of the handshake on its own. This relies on three core clock
   periods being shorter than two ``reg_clk`` periods.

Register access during a core reset: no access is performed while
``rst_n`` is low. An access that the core has not performed when ``rst_n``
falls waits until the reset ends, and is then performed. The core's
acknowledge level, its request synchronizer and the read data register are
not reset by ``rst_n``, so an access that the core performed just before the
reset is still acknowledged, during the reset if need be, with the data read
before it, and is never performed twice. This is the one acknowledge that
can rise while ``rst_n`` is low.

Output pass
-----------

The output pass walks frame MCUs in raster order and, in each, the blocks of
each component in order, V x H blocks row by row, as an interleaved scan
does.

Dequantizer
~~~~~~~~~~~

Each component has one of four 8-bit quantization tables
(``FRAME_FORMAT.QTABLE[c]``). Coefficient F[v][u] (v the vertical and u the
horizontal frequency, natural order) becomes

    ``D[v][u] = saturate16(F[v][u] * Q[v][u])``

where ``saturate16`` clips to -32768..32767.

IDCT
~~~~

The IDCT is separable, column pass first, in integer arithmetic with the
13-bit matrix ``M[x][u] = round(8192 * c(u) / 2 * cos((2x + 1) u pi / 16))``,
c(0) = 1 / sqrt(2) and c(u) = 1 otherwise. Its distinct magnitudes are 2896
(u = 0 and 4), 4017, 3784, 3406, 2276, 1567 and 799.

Column pass, for each column u and output row y:

    ``T[y][u] = saturate16((sum over v of M[y][v] * D[v][u] + 1024) >> 11)``

Row pass, for each row y and output column x:

    ``P[y][x] = clamp(((sum over u of M[x][u] * T[y][u] + 16384) >> 15) + 128, 0, 255)``

``>>`` is an arithmetic shift (rounding toward minus infinity after the
added half). The sums are exact, so the result does not depend on
``IDCT_COLUMNS``.

With ``IDCT_COLUMNS`` = 8 each pass completes one 8-point transform per
cycle and a block takes 8 cycles; with 4 it takes two cycles a transform and
16 a block. The IDCT emits one pixel row, a 64-bit word of eight samples
(sample x in bits ``[8x+7:8x]``), per row transform.

Upsampling
~~~~~~~~~~

4:4:4 and greyscale pass through; a greyscale frame emits Cb = Cr = 128.
For 4:2:0 and 4:2:2 each chroma sample plane is first extended by edge
replication, then filtered with the triangle filter of the reference
decoders (libjpeg's "fancy" upsampling).

Let ``cw = ceil(width / 2)`` be the real chroma width, ``ch`` the real chroma
height (``ceil(height / 2)`` for 4:2:0, ``height`` for 4:2:2), and ``c(x,
y)`` the decoded chroma sample. Define the extended sample

    ``e(x, y) = c(min(max(x, 0), cw - 1), min(max(y, 0), ylimit))``

where, for an output row in MCU row r, ``ylimit = min(ch - 1, 8r + 7)``: the
row below an MCU row is not decoded yet when that row is emitted, so the last
chroma row of each MCU row is replicated downwards.

4:2:0, output pixel (X, Y), with x = X >> 1 and y = Y >> 1:

* vertical sum: ``s(x') = 3 * e(x', y) + e(x', y - 1)`` if Y is even, else
  ``3 * e(x', y) + e(x', y + 1)``;
* ``out = (3 * s(x) + s(x - 1) + 8) >> 4`` if X is even, else
  ``(3 * s(x) + s(x + 1) + 7) >> 4``.

4:2:2, output pixel (X, Y), with x = X >> 1:

* ``out = (3 * e(x, Y) + e(x - 1, Y) + 1) >> 2`` if X is even, else
  ``(3 * e(x, Y) + e(x + 1, Y) + 2) >> 2``.

Every pixel of every MCU, padding included, follows these rules, so the
receiver crops at the frame size.

Pixel output
~~~~~~~~~~~~

Each MCU is one tile, emitted row by row, each row as one beat (8 pixels
wide) or two (16 pixels wide, left half first). A beat holds pixels X to X+7,
pixel i in bits ``[24i+23:24i]`` as {Cr, Cb, Y}, Y in the low byte.
``pix_tlast`` marks the last beat of each tile and ``pix_tuser`` the first
beat of the frame. A 4:2:0 tile is 32 beats, 4:2:2 16, 4:4:4 and greyscale 8.

Units
-----

Data flows from west to east, and the floorplan follows it.

================== ================= =============================================================
unit               module            function
================== ================= =============================================================
register port      jdec_regport      reg_clk side of the register port, four-phase handshake
registers          jdec_csr          control, status, interrupt, frame, scan and table registers
bitstream front    jdec_bsfe         input skid buffer, unstuffing, markers, bit window
entropy decoder    jdec_entropy      Huffman lookup, four scan types, EOB runs, restarts, working
                                     registers, AC value memory
coefficient cache  jdec_ccache       four bank groups, arbitration, 4-cycle read, block sequencing,
                                     fill and drain streams
AXI4 manager       jdec_axi_mgr      128-bit bursts, write strobes, outstanding-response tracking
dequantizer        jdec_dequant      de-zigzag, quantization memories, IDCT_COLUMNS products a cycle
IDCT               jdec_idct         column pass, transpose buffer, row pass, round and clamp
MCU buffer         jdec_mcubuf       two ping-pong MCU buffers of two MCUs each, chroma edge capture
upsampler          jdec_upsample     chroma line buffers, triangle filter, 192-bit output
================== ================= =============================================================

Unit boundaries
~~~~~~~~~~~~~~~

All unit boundaries are in the core clock. Valid and ready follow the
AXI4-Stream rule (a transfer on a cycle with both high; valid and payload
stay until taken). The tables below list the signals as seen from the
sender.

Front end to entropy decoder (bit window):

============== ===== ===========================================================
signal         bits  meaning
============== ===== ===========================================================
win_data       32    next 32 bits of unstuffed data, the next bit in bit 31;
                     bits beyond ``win_count`` read as ones
win_count      6     valid bits in ``win_data``, 0 to 32
win_end        1     no bit follows those in the window before the data end
win_end_kind   2     what ended the data: restart, other marker or ``bs_tlast``
win_rst_index  3     m of RSTm, with ``win_end_kind`` = restart
win_consume    6     (from the decoder) bits taken this cycle, at most win_count
                     except in the cycle that finds a segment error, which
                     empties the window; the shifted window shows in the next
                     cycle
restart_take   1     (from the decoder) pulse: drop the restart marker and go on
scan_stop      1     (from the decoder) pulse: discard through ``bs_tlast``
============== ===== ===========================================================

Cache to entropy decoder:

============== ===== ===========================================================
signal         bits  meaning
============== ===== ===========================================================
eb_valid/ready       next block of the scan, in scan order, its fetch complete
eb_slot        7     cache slot that holds it
eb_comp        2     scan component slot of the block
eb_mcu_last    1     last block of its scan MCU
eb_scan_last   1     last block of the scan
ld_valid/ready       (from the decoder) read request: beat ``ld_beat`` of slot
                     ``ld_slot`` for working register ``ld_tag``; taken into the
                     cache's request register
ld_data_valid  1     read beat, from the staging register, 3 edges after the
                     request register; the working register takes it on the
                     4th, or the load queue while the register still needs
                     that beat
ld_data_beat   3
ld_data_tag    1
ld_data        128
st_valid/ready       (from the decoder) write of beat ``st_beat`` of slot
                     ``st_slot`` with ``st_data`` (7, 3 and 128 bits)
sb_valid/ready       (from the decoder) the block's write-back, after its beats:
                     ``sb_slot``, the first and last beat to send to DRAM
                     (``sb_first``, ``sb_last``), or ``sb_empty``, and
                     ``sb_mask`` (8 bits), the beats written back; the drain
                     reads those and sends the others with zero strobes
ent_finished   1     (from the decoder) level, from the last block's hand-back or
                     the error until the next start or abort; the cache then
                     quiesces
============== ===== ===========================================================

A DC scan's write-back beat carries coefficient 0 and zeros in the other
lanes; the band's write strobes keep those lanes out of DRAM. The cache may
offer a block one cycle late after a fill beat lost its bank group, so that
the fill and read streams stop meeting in one group.

Cache to dequantizer (output pass): beats of each block in order 0 to 7,
``ob_valid`` with ``ob_beat``, ``ob_data``, and with every beat the block's
``ob_comp``, ``ob_block`` (index of the block inside the whole MCU, 0 to 5
for 4:2:0, in the output order), ``ob_mcu_last`` and ``ob_frame_last``. The
dequantizer has no ready: the cache holds a credit count, two at the start
of the output pass, spends one when it issues beat 0 of a block, and gets one
back on each ``ob_free`` pulse. At eight columns the dequantizer has three
block buffers and sends ``ob_free`` when a block's first column is read; at
four it has two and sends it when the last column is read. A refill takes the
cache's 4-cycle read plus 8 beats, which two buffers freed at the end of an
8-cycle read cannot cover.

Dequantizer to IDCT: ``dq_valid``/``dq_ready``, ``dq_coef``
(``IDCT_COLUMNS`` x 16 bits, D[v][u] for v = ``IDCT_COLUMNS * dq_part + i``),
``dq_column`` (u), ``dq_part``, and the block's ``dq_comp``, ``dq_block``,
``dq_mcu_last``, ``dq_frame_last``.

IDCT to MCU buffer: ``px_valid``/``px_ready``, ``px_row`` (y), ``px_data``
(64 bits), and ``px_comp``, ``px_block``, ``px_mcu_last``,
``px_frame_last``. The rows of a block come in order 0 to 7, and
``px_mcu_last`` is set on every row of the MCU's last block. ``px_ready`` is
low outside an output pass and after an abort.

MCU buffer to upsampler: ``mb_written`` (3 bits, MCUs fully written, mod 8),
``mb_issued`` (3 bits, from the upsampler, MCUs whose reads are all issued),
``mb_read_enable`` and ``mb_read_address`` (8 bits, bit 7 the buffer; data in
``mb_read_data`` the next cycle), and ``mb_edge_select`` with ``mb_edge_cb``
and ``mb_edge_cr`` (64 bits each: column 0 of the next MCU's eight chroma
rows, captured by the writer).

Registers to the units: ``op_start`` (pulse) with ``op_kind``, ``op_abort``
(pulse), ``busy_clear``, ``busy_scan`` and ``busy_output`` (levels, from
start until DONE), and the frame, scan and code tables as levels, held while
busy. The table memories have ports of their own, used only while idle: the
AC value memory in the entropy decoder (``acv_request``, ``acv_write``,
``acv_index``, ``acv_write_data``, and ``acv_read_data`` the next cycle) and
the quantization memories in the dequantizer (``qt_write`` or ``qt_read``
with ``qt_address`` and ``qt_half``, ``qt_write_data``, and ``qt_read_data``
the next cycle). A write of AC_VALUES is a read-modify-write of one byte
lane. Units to registers: ``bsfe_done``, ``ent_done`` with ``ent_error``
(cause) and ``ent_blocks``, ``cache_done``, ``out_done`` (pulses). After an
abort each unit sends its done pulse once it is quiet; ``bsfe_done`` and
``ent_done`` (with no cause) follow at once.

The register file loads ``op_kind`` at the edge that raises ``op_start``,
and only for an accepted start, which names exactly one operation. A CTRL
write with no start bit starts nothing, and one with two or three start
bits, or with any start bit while busy, sets CMD_ERROR instead, so neither
raises ``op_start``. ``rst_n`` clears both flops together. After the first
clk edge, whatever the inputs and the state before it, a pulse on
``op_start`` therefore always comes with the clear, scan or output kind, and
OP_NONE is seen only from a core reset up to the first accepted start, while
``op_start`` is low. ``make prove-start-kind`` proves this by k-induction over
the register file with free inputs and a free start state, and fails on a
copy whose start ignores the kind. The cache reads ``op_kind`` only with
``op_start``, so its test for OP_NONE before it leaves idle never decides
anything. The sign-off control mutant that forces that test true changes no
output and no test can catch it; where the mutant check's equivalence proof
for it is cut off by its time limit, it counts as a survivor, so the control
figure depends on the machine.

Memories and the cache
----------------------

The coefficient cache holds 128 blocks in four bank groups. Each group is a
pair of 256 x 64 macros side by side at one address, 256 x 128 bits. Beat k
of cache slot b lives in group ``(k + b * n) mod 4`` at word ``2b + k / 4``,
where n is the operation's beats a block (Se / 8 - Ss / 8 + 1 in a scan, 8
in the output pass). The beats of consecutive blocks thus follow one another
around the four groups with no jump at a block change, so every stream
that walks them at one beat a cycle keeps its own group, and consecutive
blocks' DC beats fall in different groups. Slots are used in ring order:
block n of an operation goes to slot n mod 128.

Each group is arbitrated on its own, one access a cycle, between the read
(to a working register or the dequantizer), the fill (R beats from DRAM,
behind a four-beat skid buffer), the write-back from a working register, and
the drain (W beats to DRAM), in that order of priority. A fill that loses
its group delays every later stream of its block, so the fill comes second.
The fill may write its two oldest beats in one cycle, the second only
together with the first and only to another group. A multi-beat read takes each beat when its group
is free, so no request locks more than one group.

Cache read pipeline, from the request register to the working register, four
cycles without contention:

===== =============================================================
edge  register
===== =============================================================
0     request register (slot, beat, tag), beside the cache control
1     macro address and enable, at the bank group
2     macro read data through the group-to-lane mux, beside the group
3     staging register, across the block's length
4     working register (entropy decoder) or block buffer (dequantizer)
===== =============================================================

Contention comes from the arbiter only, never from the pipeline.
``FIGURE cache_read_latency`` is the number of edges from the one that loads
the request register to the one that loads the working register, measured by
the cache's unit testbench with no other stream active; it must be 4.

Rates
-----

The entropy decoder takes one Huffman symbol every two cycles, on first and
refinement scans alike, and one correction bit per cycle on AC refinement
scans. Block changes cost no cycle: one working register is decoded while
the other is written back and reloaded. Short blocks keep the rates too: an
EOB alone, a coefficient and an EOB, a band of one coefficient, refinement
blocks of two or more correction bits in a one-beat band, dense refinement
blocks with one or two correction bits more than fetched beats spread over
bands of 3 to 8 beats, and refinement blocks of new coefficients alone that
end at Se (the testbench's rates test).

A dense refinement block of n fetched beats takes n + 1 or more cycles, and
in that time the cache serves n reads, n fills, a write-back of each changed
beat and a drain read of each changed beat. Because the beats of
consecutive blocks follow one another around the groups, these streams
rarely meet, and because unchanged beats are neither written back nor read
by the drain, the drain keeps up with the decoder.

Each register takes its next two blocks from the cache while it still
decodes its current one, and in a refinement scan their beats are read at
once, in block order. A beat that the register no longer needs loads four
cycles after its request. Any other beat waits in a load queue of six
beats, which sets an entry aside for every read in flight. A beat is free
once the walk has passed it unchanged, once its block has ended without
changing it, or in the cycle it is copied into the write-back queue of four
beats. Only changed beats are written back from the working register into
the cache. A block's write-back starts in the cycle its last write lands,
and that write is merged into the copied beat. The next block becomes
current once all its beats are loaded and the block before it has been
sealed, so a register can start a block three cycles after its last one
ended. The DRAM writes are the scan type's written beats. In a
first scan each beat is cleared as it is copied, so a register needs no
whole clear between blocks.

A refinement symbol takes a decode cycle and a step of the walk, and that
step looks up the next code. A block that ends by placing a coefficient at
Se carries no EOB, so the next block's first symbol is decoded in the
following cycle when its register is ready.

DC refinement scans carry one bit per block, so block handling sets their
rate. The cache sustains one DC refinement block per cycle (one fill, one
read, one write and one drain beat, each in its own group), but the entropy
decoder reaches one block every 1.5 cycles: a register decodes its block's
bit in one cycle and takes its next block two cycles later, so each
register needs three cycles a block. This is below the plan's one block a
cycle. ``FIGURE dc_refinement_block_cycles`` records it.

The top-level testbench measures the rates at the block's ports, with a
memory model that returns one beat per cycle after a fixed latency and with
``pix_tready`` always high. What crosses a port in a window of cycles is not
what the decoder takes in that window, because the front end buffers the
bitstream ahead of the decoder and the cache fetches ahead of it too. So for
each scan type the testbench decodes two scans that are identical, tables
included, except that the long one holds N extra blocks in the middle. Each
scan is timed from its first bitstream beat accepted
(``bs_tvalid`` and ``bs_tready`` high) to its last AXI4 write response
(``m_axi_bvalid`` and ``m_axi_bready`` high). The start of the decode and the
drain after its last block take the same cycles in both scans, so these
fixed offsets cancel in the difference. With dC the long scan's cycles less
the short one's, and dS, dB and dN the reference model's counts of symbols,
correction bits and blocks in the extra blocks:

====================================== ============================== =====================
figure                                 measured on                    value
====================================== ============================== =====================
``FIGURE symbol_cycles``               AC first scan pair             dC / dS
``FIGURE correction_bit_cycles``       AC refinement scan pair        (dC - 2 dS) / dB
``FIGURE dc_refinement_block_cycles``  DC refinement scan pair        dC / dN
``FIGURE output_block_cycles``         output pass of a 4:2:0 frame   cycles from the first to
                                                                      the last pixel beat, over
                                                                      the block count
``FIGURE idct_columns``                CAPS                           ``IDCT_COLUMNS``
====================================== ============================== =====================

``FIGURE output_block_cycles`` must be at most ``64 / IDCT_COLUMNS``.

The extra blocks of the AC refinement pair must be dense, with more
correction bits in each than its fetch takes beats, so that the decoder and
not the memory sets the rate. Where a refinement scan's blocks carry fewer
correction bits than their fetch takes beats (a sparse block), the memory, at
one beat per cycle, sets the rate instead. A refinement pair whose extra
blocks hold new coefficients alone has no correction bit, and its figure is
dC / dS, as for a first scan.

Clocks and modes
----------------

======== ========= ======================= ===================================
clock    port      period                  domain
======== ========= ======================= ===================================
core     clk       1.111 ns or 1.0 ns      every unit but the register port's
                   (func, by speed         reg_clk side
                   grade), 10 ns (shift)
register reg_clk   10 ns                   about 100 flops, asynchronous to clk
======== ========= ======================= ===================================

Two modes are constrained: ``func`` and ``shift``. In shift, ``scan_mode`` =
1 switches the reg_clk flops onto clk through ``jdec_clock_mux``, so every
chain is on one clock and needs no lockup latch, and ``scan_en`` = 1. Both
are held by case analysis in each mode's constraints.

The register port crosses between the clocks with a four-phase handshake:
the request level and the acknowledge level each pass a two-flop synchronizer
(``jdec_sync``), and address, write data and read data are held stable while
the level that qualifies them is high.

The scan chains also pass between the register port's flops and the core's
where a strip holds both, and between those flops and the scan ports. In
function the constraints bound these scan paths to one core period and
check no hold on them, because no scan data input is read while
``scan_en`` = 0. The equivalence check of the stitched netlist against the
RTL (``make equiv``, in CI) proves this: it holds ``scan_en`` at 0, and the
RTL has no scan path, so a scan data input that reached a register would
make the two differ. In shift every one of these paths is timed, setup and
hold, on clk.

Speed grades
------------

The block is sold at two core clock grades from one layout, netlist and RTL:
900 MHz (release 2.0's grade) and 1 GHz. The grades differ only in the core
clock's period in function mode and in the crossings' bound, which follows
it. Each has its own limits and sign-off configuration. Scan shift runs at
100 MHz and the register port at 100 MHz in both.

========= ========= ============= ============================ ============================
grade     period    crossings'    in-block share of a port      sign-off configuration
                    bound         path after 30 ps uncertainty
========= ========= ============= ============================ ============================
900 MHz   1.111 ns  1.111 ns      AXI4 481 ps, bitstream 581,  ``signoff/jdec.toml``
                                  pixel 631
1 GHz     1.000 ns  1.000 ns      AXI4 370 ps, bitstream 470,  ``signoff/jdec_1ghz.toml``
                                  pixel 520
========= ========= ============= ============================ ============================

The port budgets stay in ns at both grades, because they stand for the
chip's delay outside the block, so the block's share of a port path shrinks
by the full 111 ps. Hold checks do not depend on the period, so the two
grades have the same hold figures on one layout. Every setup bound of the
1 GHz grade is tighter than the 900 MHz one, so the layout is closed with the
1 GHz constraints, and sign-off then judges it at both.

The function mode's constraints take the period from ``CORE_PERIOD_PS``
(1111 or 1000), which each configuration sets for its runs, and stop with an
error without it, so that no run can judge the 1 GHz grade at 900 MHz by
default. The flow sets 1000 for synthesis and every layout stage. The
hand-off carries one function-mode SDC a grade, each with its period
written into it.

Measured at 1 GHz
~~~~~~~~~~~~~~~~~

Release 2.0's routed layout, timed at 1.0 ns at SS in function mode with
sign-off's parasitics (run speed-1 in the run records), misses setup by
61.6 ps on 356 endpoints, 9.27 ns in total. Hold at FF is +12.0 ps, as at
900 MHz. The misses fall into five groups:

====================== ========= ======= ====== ========= ======== ==========================
path                   endpoints worst   cells  cell      clock    cause
                                 ps             delay ps  ps
====================== ========= ======= ====== ========= ======== ==========================
IDCT pass accumulators 133       -61.6   29     958       -11      constant-product select
                                                                   and adder chains, 642 ps
                                                                   of it in LVT cells
AC value memory to the 110       -46.6   22     904       -46      memory read (240 ps, an
front end's window                                                 estimate) and the decode
                                                                   behind it; the memory's
                                                                   gated clock arrives late
dequantizer multiply   60        -60.0   28     970       -9       multiplier's adder
                                                                   chains, 609 ps in LVT
entropy decoder        32        -40.3   27     928       -14      length compare and
                                                                   window shift
AXI4 inputs to the     16        -38.4   11     306       port     handshake inputs into the
manager                                                            outstanding-write count,
                                                                   370 ps available
====================== ========= ======= ====== ========= ======== ==========================

Two cache paths miss by 14.9 ps. Wire delay is under 40 ps on every failing
path, so placement is not the cause. Of the hold endpoints under 30 ps at
FF, 17,692 are scan hops (0.4 cells between flops on average), 2,359 are
register data pins (worst +14.7 ps, 1.7 cells) and 292 are SRAM inputs.

Fixes
~~~~~

The misses are in cell delay on paths that synthesis and repair built for
1.111 ns. SLVT cells are 15 to 19% faster than LVT at SS (full adder 47.4 ps
against 38.3 ps, majority gate 40.8 against 33.9, at the middle of the kit's
tables), and release 2.0 uses SLVT in 3.8% of its cells against the
specification's limit of 32%. So each group is first fixed at the level of
synthesis and repair, with no change of latency:

* IDCT and dequantizer chains: synthesis at 1.0 ns, and repair at 1.0 ns,
  which swaps Vt by slack and sizes. Swapping the LVT share of the worst
  path gains about 110 ps against the 62 ps needed.
* AC value memory to the window: the same swap gains about 50 ps on the
  292 ps of LVT delay, against the 47 ps needed. The memory's late clock
  (46 ps) is the macro gate's insertion and is left as it is, since the
  tree builder does not take latency targets for single pins.
* AXI4 inputs: the swap alone gives about 22 ps, so repair must also size
  the port buffer and the counter's cells (the 306 ps of cell delay has 64 ps
  to lose).
* Entropy decoder and cache: the swap, with 60 to 80 ps to gain.

Each group is judged after the global route, where it must reach 0 ps at
1 GHz with the flow's estimates (the routed layout then gains 10 to 20 ps,
as route-11 did over its global route). Where a group falls short, its
reserve follows:

* IDCT pass: decode the half select into each lane's product select in the
  input stage, registered with the input stage's own enable, which takes the
  22-load select (about 50 ps) off every accumulator path.
* Dequantizer: register the partial products (about 170 flops), which adds
  one cycle between the dequantizer and the IDCT and moves the first pixel
  beat and DONE one cycle later, but keeps the output pass at one block per
  16 cycles.
* AC value memory to the window: take the memory's clock gate from one
  level up the register tree, which moves its clock earlier by part of the
  46 ps, once the value index path into the memory is seen to have that
  slack.
* AXI4 inputs: register the write address and response handshakes ahead
  of the outstanding-write count, which must then count the pending
  increment.

A reserve stage loads on the same enable as the stage it extends, clears on
an abort and on a new OUTPUT, and resets with ``rst_n``. It needs tests with
``pix_tready`` low for odd numbers of cycles at each phase of a transform,
and with CTRL.ABORT and ``rst_n`` while it is full, followed by a full
output pass checked against the reference model. The two-cycle Huffman
loop, one correction bit a cycle, the four-cycle cache read and the output
pass rate cannot change, and no fix or reserve changes them.

The first fixes add no flop, so the scan chains and the clock gates' enables
stay as they are. A swap by setup slack touches long paths, whose hold slack
is large. The flops stay LVT, because the register library is loaded in LVT
alone, so no clock-to-output gets faster. The scan hops that limit hold
carry only hold buffers (0.4 on average), and hold repair runs at FF in both
modes after every setup repair, so a faster mix should cost at most some
hold buffers.

Power at both grades: the cells outside the SRAMs took 8.78 mW in release
2.0 at 900 MHz, of which leakage is 0.21 mW. At 1 GHz the dynamic part
scales with the clock (about 1.0 mW more in the cells and 0.3 mW in the SRAM
views), and more SLVT cells add leakage, so about 30 mW is expected at 1 GHz
and about 28.5 mW at 900 MHz on the new layout. Static IR drop was 0.98% on
VDD and 0.93% on VSS in release 2.0 (release-4), so the 5 to 7% more current
at 1 GHz leaves it near 1.05%, against the limit of 3%.

Targets
~~~~~~~

Both configurations hold these as goals, beside their limits:

============================== ============== ============== ================================
figure                         900 MHz        1 GHz          reason
============================== ============== ============== ================================
power at TT on the workload    30.0 mW        33.0 mW        release 2.0's 28.1 mW plus about
                                                             7%, so that the faster grade does
                                                             not give back release 2.0's
                                                             saving; at 1 GHz, the dynamic part
                                                             of 30.0 mW scaled by the clock
                                                             (31.4 mW) and 1.6 mW for the
                                                             faster cells' leakage and sizing
output pass                    15.745 cycles  15.745 cycles  release 2.0's cycle counts, so
                               a block        a block        that no latency that users see
DC refinement                  3.5 cycles     3.5 cycles     in cycles changes
                               a block        a block
IDCT columns                   4              4
============================== ============== ============== ================================

The limits already bound 2.0 cycles a symbol and 1.0 a correction bit. The
project's own checks hold the rest at both grades: the cache read latency
of 4 cycles, the outline (423.36 x 105.84 um), the pins and their order, the
SLVT share (at most 32%), 12 scan chains within 10%, the power saving
outside the SRAMs against release 1.1 (at 900 MHz) and static IR drop at
each grade's power.

Scan and clock gating
---------------------

Every flop is a scan flop, in 12 chains balanced within 10%, stitched by
location after the first global placement in horizontal strips from
``scan_in`` on the west edge to ``scan_out`` on the east edge; chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. No chain ends
on a synchronizer's first stage. The front end, entropy decoder, dequantizer,
IDCT and upsampler each have one clock gate (``jdec_clock_gate``, with its
test enable on ``scan_en``), enabled while their operation is busy and forced
open while ``rst_n`` is asserted, so that gated flops see the reset. The
entropy decoder's gate also opens for an AC_VALUES access and the
dequantizer's for a QUANT access, because those memories run on the gated
clocks. Behind and beside these, each SRAM or SRAM pair and each large
register bank has a gate of its own (section Power), with the same test
enable. The bench holds the SRAMs to this: the quantization memories see
clock edges only in an output pass, a QUANT access or a core reset (and four
edges after each), the AC value memory is never enabled during a DC scan,
and no SRAM sees its write enable without its chip enable.

Floorplan
---------

The outline is long and narrow, 4:1, in the channel between the video
decoder (north) and the GPU (south). All pins are on the west and east
edges, on M4 and M6: the AXI4 manager, bitstream input, register port,
clocks, resets and scan inputs on the west edge, and the pixel output and
scan outputs on the east edge. Signals route on M1 to M7; M8 and M9 carry
power.

The outline follows from the cells and macros at 52% utilization, and was
set at RTL freeze with IDCT_COLUMNS = 4. Synthesis gives 92,180 cells; after
the scan swap the cells take about 14,300 um2 and the fifteen macros 8,232
um2, so the core is (14,300 + 8,232) / 0.52 = about 43,300 um2, or 416 x 104
um at 4:1. On the row and track grid the core is 419.04 x 101.52 um
(42,541 um2, 53.0% used at the floorplan) inside a die of 423.36 x 105.84 um
(44,809 um2). The trial floorplan of the plan (354 x 88 um) assumed 8,000
um2 of cells; the design has about twice the planned cell count, mostly in
flops (about 20,000 registers).

From west to east:

===================== ======= ==============================================
region                length  content
===================== ======= ==============================================
port logic            25 um   AXI4 manager, register port, front end
entropy and registers 109 um  entropy decoder with the AC value memory on the
                              south edge, register file, Huffman tables
coefficient cache     183 um  four bank groups along the north edge, each a
                              mirrored pair (FN, N) around a 10.8 um pin
                              channel; below them the cache control, read
                              pipeline and dequantizer with its two small
                              memories
IDCT                  52 um   full height, east of the last group
output stage          50 um   MCU buffers on the north edge, line buffers on
                              the south edge, upsampler between them
===================== ======= ==============================================

The region lengths come from each unit's cell area, found by query in the
floorplan script. The AXI4 fill and drain buses reach all four groups and
end at the cache's east end, where the IDCT starts, so the IDCT's multipliers
do not share routing with them. The read word crosses up to about 180 um in
its staging cycle. No two 42 um macros face each other across the block.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows; M5 and M6 straps at a 5.4 um pitch; M7
straps at 21.6 um; an M8 mesh at 10.8 um and M9 straps (1.6 um wide) at 10 um
for each net, whose M9 straps are the block's supply pins. Each macro
connects from its M4 pins to M5. The M9 straps follow the bump map below: a
VSS strap on every 10 um from the die's west edge (on the M9 track 36 nm
east of it) and a VDD strap 5 um east of each, so that a strap of each rail
runs under each of its bumps.

Sign-off feeds the grid at the chip's bumps over the block, not along every
strap: each rail has bumps on a 50 um grid (rows at y = 30 and 80 um, VDD at
x = 25 + 50i, VSS at x = 50 + 50i). Each bump lands on a 16 um square pad
centred over the M9 strap of its net beneath it, and feeds that strap over the
pad's height (five feed points 3.5 um apart). With a single feed point a bump,
the route-6 layout on this grid read 2.99% on VDD and 2.26% on VSS (run
records, power grid trials). For IR analysis each coefficient macro and each
line buffer draws 1.2 mW and every other macro 0.6 mW. The block's limit is 3%
static drop per rail; the chip's grid above the bumps is outside it, so the
chip must budget its own drop apart from the block's 3%.

Power
-----

Release 1.1 draws 58.4 mW at TT on the workload run (sign-off's power check
on the release 1.1 RTL laid out again, run power-probe-1; release 1.1's own
sign-off read 58.1 mW). It falls into three parts:

========================================== ======== ==========================================
part                                       mW       what sets it
========================================== ======== ==========================================
SRAM power from the macros' Liberty views  23.3     1.345 pJ on each rising and each falling
                                                    clock edge, whatever ``ce_in`` does, plus
                                                    0.129 mW leakage a macro
SRAM power fixed by the specification      15.0     1.2 mW for each 256 x 64 macro and 0.6 mW
                                                    for every other macro (section Power grid),
                                                    which sign-off adds to each instance
cells                                      20.1     clock network 6.0, registers 12.0,
                                                    combinational 2.1
========================================== ======== ==========================================

The eight coefficient cache macros sit on the ungated ``clk`` and take 2.56 mW
each, 20.5 mW together, although the workload enables each group in only
6.2% of its cycles. The other seven macros are behind the unit gates and draw
little (the AC value memory 1.57 mW, the rest 0.22 mW each). Of the 18,832
flops, about 10,750 see a clock edge in an average cycle. The register file
(4,825 flops on ``clk``) is 45% of that; 4,160 of them are the Huffman bank
(minimum codes, counts and the shorter-code chain), which changes only on a
table write. The 15.0 mW counts each line buffer at 1.2 mW, because the limits
give the figure by macro type and the line buffers share the coefficient
macros' type; the requirements give 0.6 mW for macros other than the
coefficient macros, so the fixed part is 1.2 mW high, on the safe side for
power and IR drop.

Note that the SRAM views charge every clock edge alike. A compiled SRAM draws
far less on an edge with its chip enable low, so the SRAM part of the saving
below is an estimate, and likely an upper bound. The fixed 15.0 mW does not
change with activity, so no gating reaches it.

Clock gates
~~~~~~~~~~~

Release 2.0 adds gates behind the five unit gates and beside them, each a
``jdec_clock_gate`` with its test enable on ``scan_en``. A gate's enable is
sampled on the rising edge of the clock that feeds it, exactly as a flop's
data input is, so a register behind a gate loads on the edges where its own
load condition and the gate's enable are both true. Every enable below is
the register's load condition or a superset of it, so the registers keep
every edge on which they load, and keep their own enables in the RTL. An
SRAM behind a gate keeps every edge on which its chip enable is high.

Each cache group has one gate for its pair of macros, and every other macro
a gate of its own. Macro gates are placed at their macro's clock pin. The
clock tree stage treats them as it treats the macros today: the gate's clock
pin comes off before the tree is built, and afterwards goes onto the net that
feeds the nearest leaf buffer of the register tree under the same root,
where the copy of that leaf buffer used to go, and the gate is resized to
the kit's strongest clock gate (x8), since the RTL's x2 gate took 160 ps to
drive a pair of macro clock pins and broke the clock slew limit there. The
macros are then clocked 35 ps after the registers on average at SS, and the
farthest cache pair 67 ps after (release 1.1: 17 ps on average), which their
hold repair and sign-off's FF hold check in both modes cover (clock tree
record, route-10).

Register bank gates are placed at the centre of their flops. The tree
builder gives each gate's output a tree of its own and balances the gate's
clock pin against the ungated leaves, so a gated flop is clocked about when
an ungated one is, and the gate's clock pin is earlier by its own tree. The
clock tree record gives insertion delay and skew under each gate.

=================== ============== ====================================== ================================
gate                fed from       enable                                 behind it
=================== ============== ====================================== ================================
AC values           entropy clock  the memory's chip enable               AC value memory
quantization        dequantizer    a block waiting to be read, a read in  both quantization memories
                    clock          the pipeline, or a QUANT access
cache group 0 to 3  ``clk``        a request, fill beat, write-back or    the group's two macros
                                   drain beat waiting for the group, from
                                   the streams' registers
MCU buffer 0 and 1  upsampler      the buffer's chip enable               one MCU buffer macro each
                    clock
line buffer 0 and 1 upsampler      the buffer's chip enable               one line buffer each
                    clock
tables              ``clk``        a table or configuration write, or     minimum codes, counts, frame,
                                   ``rst_n`` asserted                     scan and DC tables (3,699 flops)
shorter codes       ``clk``        a 4-bit count of settling cycles,      the shorter-code chain
                                   loaded with 15 on a table write or     (1,080 flops)
                                   while ``rst_n`` is asserted, not zero
working register    entropy clock  a beat of the register is cleared,     one working register each
0 and 1                            loaded or written                      (1,088 flops)
load queue          entropy clock  a read beat that waits for its         the load queue's six beats
                                   working register                       (792)
scan parameters     entropy clock  the start of a scan operation          the scan's parameters (202)
block buffer 0, 1   dequantizer    a beat for that buffer from the cache  one coefficient buffer each
                    clock                                                 (1,033)
transpose 0 and 1   IDCT clock     a column written into that buffer      one transpose buffer each (1,031)
fill entries        ``clk``        an R beat waiting at the cache         the fill skid buffer (512)
group read 0 to 3   ``clk``        a read access of the group (read or    the group's read register (128)
                                   drain beat) in the cycle before
write buffer        ``clk``        a W beat from the drain                the AXI4 manager's write
                                                                          buffer (720)
=================== ============== ====================================== ================================

Each enable is a register output or logic from registers in its own unit or
the next, so it settles well before the gate's clock edge; the deepest, the
cache groups' enables, are about ten levels and met with 566 ps to spare in
synthesis with ideal clocks. No port of the block reaches an enable but
``rst_n``. The quantization memories' chip enables pass through the IDCT's
ready, so their gate uses registers only: it opens while a block waits to be
read or a read is in the pipeline. The working registers' write term
comes from the decoder's write stage registers, not from the AC value
memory's read data. The cache groups' gates take their
enables from the streams' own registers rather than from the arbiter's
grants, whose chip enables run through the whole priority chain. Those
enables are a superset of the grants, which the enable's assertion in the
power check's simulation holds (section Verification of the gates).

Where a bank is reset by ``rst_n`` (the tables), its gate is open while
``rst_n`` is asserted, as the unit gates are. The shorter-code chain has no
reset: it follows the counts, and stage l settles l + 1 edges after the last
count change, so 15 edges after a write or after reset release reach the
same values that the ungated chain holds; its gate stays open for those
edges. The chain has settled before a scan can start only because the
register port takes more than 15 core cycles from one performed access to
the next at the specified clocks (at least 36 in the register port's unit
bench); with a core clock of 5 ns that bench shows 12, so the rule holds for
the specified clocks only, with or without the gate. The scan parameters are the entropy decoder's own copies, loaded at
each scan start and not reset; the registers that software sees are in the
tables bank. ``m_axi_aresetn`` and ``reg_rst_n`` reach no gated register. In
scan shift every gate is open (test enable on ``scan_en``), so the chains
shift as before. In a capture cycle ``scan_en`` is low and each gate follows
its functional enable, computed from the shifted-in state, so a gated flop
whose enable is low keeps its shifted value; test pattern generation must
model the gates. CTRL.ABORT changes no gated data bank;
the control registers that it resets stay on the unit clocks. The register
port's qualified data is taken into registers that stay ungated.

Left ungated, with the reason:

* entropy decoder lookup registers (minimum codes of the active tables, the
  lookup pipeline): they follow the table selection every cycle while a scan
  runs.
* IDCT passes, dequantizer pipeline, front end window: busy in nearly every
  cycle that their unit gate is open.
* coefficient cache control (sequencers, counters, request pipeline, about
  800 flops): their loads hang on deep conditions across units, and a unit
  gate would need an idle-state argument of its own. Left for a later
  release.
* AXI4 queue addresses and the write data register: under 2% and 9% of
  cycles, but their load conditions include the ``arready``, ``awready``
  and ``wready`` inputs, which arrive 600 ps into the cycle.
* register file access registers and the register port (about 190 flops):
  small, and the access registers must keep running without a reset.
* upsampler, MCU buffer input and pixel output registers: the output pass
  is 3.6% of the workload's cycles, behind the upsampler's unit gate.

Verification of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench checks the function with the gates in place. Beside it,
``make check-gate-enables`` runs the bench's runs with a checker bound to
each gated unit, which fails on any rising edge of the feeding clock where a
gated register's load condition or a gated SRAM's chip enable is true and
its gate's enable is false, and on any edge where the shorter-code count is
zero and the chain differs from the running sums of the counts. A copy of
the RTL whose cache group gate ignores the write-back stream must fail it.

Figures
~~~~~~~

From the measured enable duties, flop clock edges fall from about 10,750 to
about 3,400 a cycle, and the cache macros from 8 to 0.5 macros' worth of
edges. The plan predicts, at TT on the workload:

================================= ============ ============
part                              release 1.1  release 2.0
================================= ============ ============
SRAM, Liberty views               23.3 mW      about 4.7 mW
SRAM, fixed by the specification  15.0 mW      15.0 mW
cells                             20.1 mW      about 12 mW
total                             58.4 mW      about 32 mW
================================= ============ ============

The layout reached 8.78 mW outside the SRAMs and 4.38 mW in the SRAM views
(run records, power-2), and 28.1 mW in all at sign-off (signoff-9), about
as predicted.

Release 2.0's own targets are goals of the sign-off configuration:

=================================== ================ ==========================================
target                              bound            reason
=================================== ================ ==========================================
power at TT on the workload run     at most 46.0 mW  about 21% (20.8%) below release 1.1's
                                                     58.1 mW
power outside the SRAMs             at least 15%     so that the saving is not only the SRAM
                                    below release    views' clock pin; the project's power
                                    1.1's            breakdown on both layouts
Huffman symbols, correction bits    2.0, 1.0 cycles  unchanged
output pass                         15.745 cycles a  release 1.1's figure
                                    block or fewer
DC refinement                       3.5 cycles a     release 1.1's figure
                                    block or fewer
IDCT columns                        4                unchanged
cache read latency                  4 cycles         unchanged (check-cache-latency)
outline, pins, pin order            release 1.1's    the chip's floorplan is unchanged
SLVT share, scan chains             32%, 12 within   unchanged
                                    10%
=================================== ================ ==========================================

Every locked limit holds in both modes at SS, TT and FF, as before.

ECO stage
---------

A late RTL change can be carried into a signed-off layout as a functional
ECO, so the rest of the layout keeps its sign-off. The RTL and bench changes
are patches in ``eco/``, which make applies to a copy under the build
folder. Release 1.1 added STATUS.BUS_ERROR (see *Bus errors*) this way on
release 1.0's routed database; its change has since been folded into
``rtl/`` and ``tb/``, and release 1.1 is rebuilt from its own commit.

The ECO stage starts from the release's final database (routed and filled,
the one that the release signed off) and runs in one session:

1. Synthesize the patched RTL with the release's synthesis script.
2. Find the changed registers. Synthesis is deterministic but not local: a
   change in one unit moves gates in every other, so cones cannot be
   compared gate by gate. Instead both netlists are simulated on the same
   8,192 random states of every register, macro output and port, with scan
   held off, and a register input changes when its value differs on some
   state or when its cone reads a register that only the new netlist has.
   Registers are paired by name, and an unpaired old register stops the
   stage. The simulation only chooses what to copy; the equivalence check
   of sign-off proves the result.
3. Copy the changed cones from the new netlist. Where a net of the routed
   database carries the same values (and is neither nearly constant nor fed
   by a new register), it is used as it is, so only the gates between the
   new logic and the existing nets are added. New registers become scan
   flops. Cells that then drive nothing are removed.
4. Place each new cell at the mean of what it connects to, then legalize
   with every start cell locked. Filler is removed first and put back last,
   so the new cells take filler sites.
5. Clock each new flop from the leaf net of the nearest start flop under the
   same clock root, traced back through the tree's buffers. Each clock
   gate's output is a root of its own, so a new flop of a unit whose banks
   are gated takes its clock from a flop under the gate that clocks its own
   bank (the ungated ``clk`` root for release 1.1's new flops). A read port that had no
   load gets an input buffer, as every other port has.
6. Stitch each new flop into the chain just ahead of that same start flop.
   Chain i still runs from ``scan_in[i]`` to ``scan_out[i]``, and a chain
   grows by a flop or two (about 1,570 flops each), well inside 10%.
7. Incremental global route, and detailed route of the nets whose pins
   changed. Then extraction, and hold repair in both modes at FF (the new
   scan hops and input paths are first timed here) with the same margin as
   release 1.0, followed by a detailed route of what it changed. Fill, GDS
   and the layout picture. A database is saved after each step.

An ECO has its own sign-off configuration for each speed grade, each with
that grade's limits and a ``[frozen]`` table whose start is the release's
final database. Ports, pins,
pin order, outline and the placement of every start cell are kept; each
exception is listed with its reason (the removed dead gates by name, and
the filler around the new cells). Its equivalence check compares the ECO's
netlist with the patched RTL's synthesis, and its RTL check with the patched
RTL. Release 1.1's ECO had these targets, set before its first run, as goals
of its sign-off configuration:

=========================== ================== ==========================================
target                      bound              reason
=========================== ================== ==========================================
start cells moved           0                  every start cell stays where release 1.0
                                               put it
cells added                 at most 138        twice the 69 cells that the synthesis
                                               difference names (63 gates of the changed
                                               cones, 4 registers, 2 input buffers), to
                                               leave room for hold buffers
worst setup slack           at least 45.9 ps   release 1.0's 55.9 ps less 10 ps
worst hold slack            at least 5.9 ps    release 1.0's 10.9 ps less 5 ps
=========================== ================== ==========================================

Every other limit was release 1.0's, from the same limits file. The ECO met
them all (run records, release 1.1).
