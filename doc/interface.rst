Aljanah-JDEC interface
======================

This page gives every port and register of ``jdec`` as the chip sees them.
The behaviour behind them is in the specification (*Aljanah-JDEC
specification*).

Ports
-----

=================== ===== ===== ====== =====================================================
port                dir   bits  clock  function
=================== ===== ===== ====== =====================================================
clk                 in    1            core clock, 900 MHz or 1 GHz by speed grade
rst_n               in    1     clk    core reset, active low, synchronous
m_axi_aresetn       in    1     clk    reset of the AXI4 manager's transaction tracking
m_axi_aw*           out         clk    write address: awid 4, awaddr 40, awlen 8, awsize 3,
                                       awburst 2, awvalid; awready in
m_axi_w*            out         clk    write data: wdata 128, wstrb 16, wlast, wvalid;
                                       wready in
m_axi_b*            in          clk    write response: bid 4, bresp 2, bvalid; bready out
m_axi_ar*           out         clk    read address: arid 4, araddr 40, arlen 8, arsize 3,
                                       arburst 2, arvalid; arready in
m_axi_r*            in          clk    read data: rid 4, rdata 128, rresp 2, rlast, rvalid;
                                       rready out
bs_tdata            in    64    clk    bitstream bytes, byte 0 (bits 7:0) first
bs_tkeep            in    8     clk    byte valid; only the beat with bs_tlast may be partial,
                                       and its valid bytes come first; it may keep no byte
bs_tlast            in    1     clk    last beat of a scan's packet
bs_tvalid/tready          1     clk    AXI4-Stream handshake
reg_clk             in    1            register port clock, 100 MHz
reg_rst_n           in    1     reg    register port reset, active low, synchronous
reg_req             in    1     reg    request level
reg_we              in    1     reg    write (1) or read (0)
reg_addr            in    10    reg    word address
reg_wdata           in    32    reg    write data
reg_ack             out   1     reg    acknowledge level
reg_rdata           out   32    reg    read data, valid while reg_ack is high
reg_irq             out   1     reg    interrupt, level
pix_tdata           out   192   clk    eight pixels {Cr, Cb, Y}, pixel 0 in bits 23:0
pix_tvalid/tready         1     clk    AXI4-Stream handshake
pix_tlast           out   1     clk    last beat of an MCU tile
pix_tuser           out   1     clk    first beat of a frame
scan_en             in    1     clk    scan shift enable
scan_mode           in    1            test mode: reg_clk flops on clk
scan_in             in    12    clk    scan chain inputs
scan_out            out   12    clk    scan chain outputs
=================== ===== ===== ====== =====================================================

AXI4 manager
~~~~~~~~~~~~

Every burst is INCR with ``awsize``/``arsize`` = 4 (16 bytes), within one
block (at most eight beats), so none crosses a 4 KB boundary. Reads use ID
0 and writes ID 0; responses are expected in order. A read fetches the beats
that the scan type needs, a write sends the beats that it writes, with
``wstrb`` set for exactly the band's coefficients. The clear writes whole
blocks with all strobes set.

From release 1.1, every R beat and B response is checked (release 1.0
reads neither ``rresp`` nor ``bresp``, and STATUS bit 7 reads zero). SLVERR
and DECERR (``rresp`` or ``bresp`` bit 1 set) are bus errors. OKAY and EXOKAY both count as success,
since the block issues no exclusive access. A bus error sets
STATUS.BUS_ERROR, and the operation otherwise runs to its normal end, with
read data used as received. ``rid``, ``bid`` and bit 0 of ``rresp`` and
``bresp`` are not read.

AXI4 does not order a read against an earlier write. The block never reads
an address that it has written in the same operation, and waits for every B
response at the end of each operation, so software sees each operation's
writes complete when DONE is set.

Bitstream input
~~~~~~~~~~~~~~~

``bs_tready`` is high only during a scan operation, while the front end has
room, and is low from the first clk edge that samples ``rst_n`` low until the
next scan. Each scan takes one packet, through
the beat with ``bs_tlast``. Beats offered outside a scan wait.

Pixel output
~~~~~~~~~~~~

``pix_tvalid`` is low outside an output pass, and from the first clk edge
that samples ``rst_n`` low until the next output pass; ``pix_tlast`` and
``pix_tuser`` are low too after a core reset, until the first beat. A beat
offered stays, unchanged, until accepted. ``pix_tready`` may stall at any
time.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata``, and holds them stable.
2. The block performs the access in the core clock and raises ``reg_ack``
   with ``reg_rdata`` (zero for a write).
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access once it
   sees ``reg_ack`` low.

An access takes about six ``reg_clk`` cycles. Register addresses that no
register uses read zero and ignore writes.

Registers
---------

Addresses are word addresses (``reg_addr``). Fields not listed read zero,
and every register resets to zero but ID and CAPS. Every configuration and
table register (0x008 to 0x1FF) ignores writes while STATUS.BUSY is set, and
such a write sets STATUS.CMD_ERROR; CTRL, IRQ_STATUS and IRQ_ENABLE take
writes at any time. A write to an address that no register uses never sets
CMD_ERROR. Busy is judged two core cycles before the write would
take effect, so a write that meets the end of an operation may still be
refused.

=========== ================ ==== ============================================================
address     name             type fields
=========== ================ ==== ============================================================
0x000       ID               RO   0x4A444543
0x001       CAPS             RO   [3:0] IDCT_COLUMNS
0x002       CTRL             WO   [0] CLEAR, [1] SCAN, [2] OUTPUT, [3] ABORT
0x003       STATUS           RO   [0] BUSY, [1] DONE, [2] SEG_ERROR, [3] ABORTED,
                                  [4] CMD_ERROR, [6:5] OP, [7] BUS_ERROR,
                                  [9:8] ERROR_CAUSE
0x004       IRQ_STATUS       W1C  [0] DONE, [1] ERROR
0x005       IRQ_ENABLE       RW   [0] DONE, [1] ERROR
0x006       BLOCKS           RO   [23:0] blocks finished by the last scan
0x008       FRAME_SIZE       RW   [15:0] width, [31:16] height, in pixels
0x009       FRAME_MCUS       RW   [15:0] COLS, [31:16] ROWS
0x00A       FRAME_FORMAT     RW   [1:0] FORMAT (0 grey, 1 4:2:0, 2 4:2:2, 3 4:4:4),
                                  [5:4], [7:6], [9:8] QTABLE of components 0, 1, 2
0x010+3c    COMP_BASE_LO[c]  RW   [31:7] address bits 31:7 of component c's store
0x011+3c    COMP_BASE_HI[c]  RW   [7:0] address bits 39:32
0x012+3c    COMP_STRIDE[c]   RW   [15:0] blocks per row
0x020       SCAN_COMP        RW   [25:24] COUNT (1 to 3); for slot s, at bit 8s: [1:0]
                                  component, [3:2] DC table, [5:4] AC table
0x021       SCAN_BAND        RW   [5:0] Ss, [13:8] Se, [19:16] Ah, [23:20] Al
0x022       SCAN_SIZE        RW   [15:0] COLS, [31:16] ROWS, in scan MCUs
0x023       SCAN_RESTART     RW   [15:0] INTERVAL in scan MCUs, 0 for none
0x030+2t    DC_VALUES[t][0]  RW   DC table t, values 0 to 7, value i in bits [4i+3:4i]
0x031+2t    DC_VALUES[t][1]  RW   values 8 to 11 in bits [15:0]
0x040-0x07F QUANT            RW   0x040 + 16t + 2u + h: table t, column u, rows 4h to 4h+3,
                                  row 4h+i in bits [8i+7:8i]
0x080-0x0FF HUFF_CODE        RW   0x080 + 64a + 16t + (L - 1), a = 1 for AC: [15:0] minimum
                                  code of length L, left-justified; [24:16] count
0x100-0x1FF AC_VALUES        RW   0x100 + i: write [7:0] value i of AC table [9:8]; read
                                  returns the values i of tables 0 to 3, table t in bits
                                  [8t+7:8t]
=========== ================ ==== ============================================================

CTRL starts an operation when exactly one of CLEAR, SCAN and OUTPUT is written
as 1 while BUSY is clear; BUSY is then set until DONE. Any other write of a
start bit sets CMD_ERROR and starts nothing. ABORT while BUSY stops the
operation (see the specification); ABORT while idle does nothing.

STATUS.DONE, SEG_ERROR, ABORTED, BUS_ERROR, ERROR_CAUSE and CMD_ERROR are
cleared by the next accepted start. OP holds the kind of the last operation
started (1 clear, 2 scan, 3 output). BUS_ERROR is set by an error response
to any request of the operation in progress, and stays set until the next
start or ``rst_n``.

IRQ_STATUS.DONE is set when an operation ends; ERROR when it ends with
SEG_ERROR, ABORTED or BUS_ERROR, or when CMD_ERROR is set. ``reg_irq`` is high while
any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit. An event
that sets a bit in the same cycle as a write of 1 that clears it leaves the
bit set.

The AC value memory and the quantization memories are read and written only
while idle; reads of them while BUSY return zero.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================ =============================================
case                                             outcome
================================================ =============================================
register or table write during an operation      ignored, STATUS.CMD_ERROR set
CTRL start during an operation                   ignored, STATUS.CMD_ERROR set
ABORT and the operation's natural end together   DONE once; ABORTED set if the abort was
                                                 taken before the end
two cache streams on one bank group              one access a cycle; read first, then fill,
                                                 write-back and drain; the loser waits
AXI4 read and write to one address               never in one operation; every B response
                                                 is waited for before DONE
rst_n during an access                           see *Abort and resets* in the specification
reg_rst_n during an access                       access abandoned; its write may have landed
rst_n during AXI4 traffic                        every write burst whose address was
                                                 presented is finished; a W beat already
                                                 offered stays, later beats carry zero
                                                 strobes; outstanding R and B accepted
                                                 and dropped
error response in the middle of an operation     BUS_ERROR set; the beat is used as
                                                 received and the operation runs on
error response on the operation's last B         BUS_ERROR set no later than DONE; the
response                                         ERROR interrupt is set with DONE
error response during the drain after ABORT      BUS_ERROR set, as are ABORTED and DONE;
                                                 ERROR set at the end
error response in the cycle that ABORT is taken  BUS_ERROR and ABORTED both set
error response to a read still queued at a       BUS_ERROR set; the beat is discarded
normal end
error response to a request issued before        dropped while ``rst_n`` is low and
``rst_n``                                        during the drain after it; BUS_ERROR
                                                 stays clear, even for an operation
                                                 started since (in the first cycle
                                                 after the reset, or an empty clear
                                                 that ends inside the drain)
m_axi_aresetn with rst_n                         nothing outstanding after it, since the
                                                 subordinate is reset too; BUS_ERROR
                                                 clear
error response with BUS_ERROR already set        no change; ERROR set once at the end
ABORT with a start bit while busy, with an       ERROR set at the write (CMD_ERROR) and
error response                                   again at the end; software that clears
                                                 it in between sees it twice
rst_n with BUS_ERROR set                         BUS_ERROR cleared with every status bit
reg_rst_n with BUS_ERROR set                     BUS_ERROR kept, like the other core
                                                 status bits
start with BUS_ERROR set                         BUS_ERROR cleared with the other status
                                                 bits
================================================ =============================================
