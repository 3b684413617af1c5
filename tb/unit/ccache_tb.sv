// Unit testbench of the coefficient cache and the AXI4 manager
`timescale 1ns / 1ps

module ccache_tb;

  import jdec_pkg::*;

  localparam int MEMORY_WORDS = 65536;
  localparam int TEST_CYCLES = 20000;

  logic clk = 1'b0;

  initial begin
    forever begin
      #0.555 clk = ~clk;
      #0.556 clk = ~clk;
    end
  end

  // resets and operation
  logic       rst_n = 1'b0;
  logic       m_axi_aresetn = 1'b0;
  logic       op_start = 1'b0;
  op_kind_t   op_kind = OP_NONE;
  logic       op_abort = 1'b0;
  frame_cfg_t frame_cfg = '0;
  scan_cfg_t  scan_cfg = '0;
  logic       cache_done;

  // entropy decoder side
  logic         eb_valid;
  logic         eb_ready = 1'b0;
  logic [6:0]   eb_slot;
  logic [1:0]   eb_comp;
  logic         eb_mcu_last;
  logic         eb_scan_last;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [6:0]   ld_slot = '0;
  logic [2:0]   ld_beat = '0;
  logic         ld_tag = 1'b0;
  logic         ld_data_valid;
  logic [2:0]   ld_data_beat;
  logic         ld_data_tag;
  logic [127:0] ld_data;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [6:0]   st_slot = '0;
  logic [2:0]   st_beat = '0;
  logic [127:0] st_data = '0;
  logic         sb_valid = 1'b0;
  logic         sb_ready;
  logic [6:0]   sb_slot = '0;
  logic [2:0]   sb_first = '0;
  logic [2:0]   sb_last = '0;
  logic         sb_empty = 1'b0;
  logic [7:0]   sb_mask = '0;
  logic         ent_finished = 1'b0;

  // dequantizer side
  logic         ob_valid;
  logic [2:0]   ob_beat;
  logic [127:0] ob_data;
  logic [1:0]   ob_comp;
  logic [2:0]   ob_block;
  logic         ob_mcu_last;
  logic         ob_frame_last;
  logic         ob_free = 1'b0;

  // cache to manager
  logic         read_valid;
  logic         read_ready;
  logic [39:4]  read_address;
  logic [2:0]   read_length;
  logic         fill_valid;
  logic [127:0] fill_data;
  logic [2:0]   fill_room;
  logic         write_valid;
  logic         write_ready;
  logic [39:4]  write_address;
  logic [2:0]   write_length;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobe;
  logic [2:0]   beat_count;
  logic         quiesce;
  logic         memory_idle;

  // AXI4
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  jdec_ccache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .frame_cfg     (frame_cfg),
    .scan_cfg      (scan_cfg),
    .cache_done    (cache_done),
    .eb_valid      (eb_valid),
    .eb_ready      (eb_ready),
    .eb_slot       (eb_slot),
    .eb_comp       (eb_comp),
    .eb_mcu_last   (eb_mcu_last),
    .eb_scan_last  (eb_scan_last),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_slot       (ld_slot),
    .ld_beat       (ld_beat),
    .ld_tag        (ld_tag),
    .ld_data_valid (ld_data_valid),
    .ld_data_beat  (ld_data_beat),
    .ld_data_tag   (ld_data_tag),
    .ld_data       (ld_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_slot       (st_slot),
    .st_beat       (st_beat),
    .st_data       (st_data),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_slot       (sb_slot),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .sb_empty      (sb_empty),
    .sb_mask       (sb_mask),
    .ent_finished  (ent_finished),
    .ob_valid      (ob_valid),
    .ob_beat       (ob_beat),
    .ob_data       (ob_data),
    .ob_comp       (ob_comp),
    .ob_block      (ob_block),
    .ob_mcu_last   (ob_mcu_last),
    .ob_frame_last (ob_frame_last),
    .ob_free       (ob_free),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_length   (read_length),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_room     (fill_room),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_length  (write_length),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_count    (beat_count),
    .quiesce       (quiesce),
    .memory_idle   (memory_idle)
  );

  jdec_axi_mgr u_manager (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .m_axi_aresetn (m_axi_aresetn),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .read_length   (read_length),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .fill_room     (fill_room),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_length  (write_length),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_strobe   (beat_strobe),
    .beat_count    (beat_count),
    .quiesce       (quiesce),
    .idle          (memory_idle)
  );

  // bookkeeping
  int     errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // no control output is unknown once the first reset has acted
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && $isunknown({eb_valid, ld_ready, ld_data_valid, st_ready, sb_ready, ob_valid,
                                  cache_done, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                                  m_axi_rready, m_axi_bready})) begin
      fail("control output unknown");
    end
    if (!rst_n && !m_axi_aresetn) begin
      reset_done <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // AXI4 memory: fixed latency, one R beat a cycle; never reset
  // ------------------------------------------------------------------

  logic [127:0] memory [MEMORY_WORDS];
  logic [127:0] expected [MEMORY_WORDS];

  int read_latency = 8;
  int response_latency = 4;
  int write_stall = 0;

  typedef struct packed {
    logic [63:0] due;
    logic [39:0] address;
    logic [7:0]  length;
  } burst_t;

  burst_t      read_bursts [$];
  burst_t      write_bursts [$];
  logic [63:0] responses [$];
  int          read_beat = 0;
  int          write_beat = 0;
  int          reads_outstanding = 0;
  int          writes_outstanding = 0;
  int          read_beats_taken = 0;
  int          write_beats_taken = 0;

  // fences: after a reset or an abort no new address may be presented, and
  // beats of the open burst carry no strobes, until the manager is clean
  bit          read_fence = 1'b0;
  bit          write_fence = 1'b0;
  bit          strobe_fence = 1'b0;
  bit          exempt_beat = 1'b0;
  bit          abort_seen = 1'b0;

  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [39:0] last_araddr;
  logic [7:0]  last_arlen;
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [39:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [127:0] last_wdata;
  logic [15:0] last_wstrb;
  logic        last_wlast;

  function automatic int word_index(input logic [39:0] address);
    return int'(address[19:4]);
  endfunction

  always @(posedge clk) begin
    // stability while not accepted
    if (last_arvalid && !last_arready
        && (!m_axi_arvalid || (m_axi_araddr != last_araddr) || (m_axi_arlen != last_arlen))) begin
      fail("read address changed before it was accepted");
    end
    if (last_awvalid && !last_awready
        && (!m_axi_awvalid || (m_axi_awaddr != last_awaddr) || (m_axi_awlen != last_awlen))) begin
      fail("write address changed before it was accepted");
    end
    if (last_wvalid && !last_wready
        && (!m_axi_wvalid || (m_axi_wdata != last_wdata) || (m_axi_wstrb != last_wstrb)
            || (m_axi_wlast != last_wlast))) begin
      fail("write beat changed before it was accepted");
    end

    // new addresses behind a fence
    if (read_fence && m_axi_arvalid && (!last_arvalid || last_arready)) begin
      fail("read address presented while the manager drains");
    end
    if (write_fence && m_axi_awvalid && (!last_awvalid || last_awready)) begin
      fail("write address presented while the manager drains");
    end

    // read address
    if (m_axi_arvalid && m_axi_arready) begin
      if ((m_axi_arid != 4'd0) || (m_axi_arsize != 3'd4) || (m_axi_arburst != 2'b01)) begin
        fail("read burst attributes");
      end
      if ((m_axi_arlen > 8'd7) || (m_axi_araddr[3:0] != 4'd0)
          || ({5'd0, m_axi_araddr[6:4]} + m_axi_arlen > 8'd7)) begin
        fail("read burst leaves its block");
      end
      read_bursts.push_back('{due: 64'(cycle + longint'(read_latency) - 1),
                              address: m_axi_araddr, length: m_axi_arlen});
      reads_outstanding++;
    end

    // read data
    if (m_axi_rvalid && m_axi_rready) begin
      read_beats_taken++;
      if (m_axi_rlast) begin
        void'(read_bursts.pop_front());
        reads_outstanding--;
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end
    if (!m_axi_rvalid || m_axi_rready) begin
      if ((read_bursts.size() != 0) && (read_bursts[0].due <= 64'(cycle))) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= memory[word_index(read_bursts[0].address) + read_beat];
        m_axi_rlast <= (read_beat == int'(read_bursts[0].length));
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rdata <= 'x;
        m_axi_rlast <= 1'bx;
      end
    end

    // write address and data
    if (m_axi_awvalid && m_axi_awready) begin
      if ((m_axi_awid != 4'd0) || (m_axi_awsize != 3'd4) || (m_axi_awburst != 2'b01)) begin
        fail("write burst attributes");
      end
      if ((m_axi_awlen > 8'd7) || (m_axi_awaddr[3:0] != 4'd0)
          || ({5'd0, m_axi_awaddr[6:4]} + m_axi_awlen > 8'd7)) begin
        fail("write burst leaves its block");
      end
      write_bursts.push_back('{due: '0, address: m_axi_awaddr, length: m_axi_awlen});
      writes_outstanding++;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      write_beats_taken++;
      if (strobe_fence) begin
        if (exempt_beat) begin
          exempt_beat = 1'b0;
        end else if (m_axi_wstrb != 16'd0) begin
          fail("write beat with strobes while the manager drains");
        end
      end
      if (write_bursts.size() == 0) begin
        fail("write beat without an address");
      end else begin
        int index;
        index = word_index(write_bursts[0].address) + write_beat;
        for (int b = 0; b < 16; b++) begin
          if (m_axi_wstrb[b]) begin
            memory[index][8 * b +: 8] = m_axi_wdata[8 * b +: 8];
          end
        end
        if (m_axi_wlast != (write_beat == int'(write_bursts[0].length))) begin
          fail("wlast does not match the burst length");
        end
        if (write_beat == int'(write_bursts[0].length)) begin
          void'(write_bursts.pop_front());
          responses.push_back(64'(cycle + longint'(response_latency)));
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end
    end
    m_axi_wready <= (write_stall == 0) || (($urandom % 100) >= write_stall);

    // write response
    if (m_axi_bvalid && m_axi_bready) begin
      writes_outstanding--;
      void'(responses.pop_front());
    end
    if (!m_axi_bvalid || m_axi_bready) begin
      m_axi_bvalid <= (responses.size() != 0) && (responses[0] <= 64'(cycle));
    end

    // fences end when the manager has nothing open or outstanding
    if (read_fence && (reads_outstanding == 0) && !m_axi_arvalid && !m_axi_rvalid) begin
      read_fence = 1'b0;
    end
    if (write_fence && (writes_outstanding == 0) && !m_axi_awvalid && !m_axi_wvalid
        && (write_bursts.size() == 0)) begin
      write_fence = 1'b0;
      strobe_fence = 1'b0;
    end

    // The manager drains from the first edge that sees rst_n low, and from the
    // edge after the one that takes op_abort; the checks start an edge later.
    if (!rst_n || abort_seen) begin
      read_fence = 1'b1;
      write_fence = 1'b1;
      strobe_fence = 1'b1;
      exempt_beat = m_axi_wvalid && !m_axi_wready;
    end
    abort_seen = op_abort;

    last_arvalid <= m_axi_arvalid;
    last_arready <= m_axi_arready;
    last_araddr <= m_axi_araddr;
    last_arlen <= m_axi_arlen;
    last_awvalid <= m_axi_awvalid;
    last_awready <= m_axi_awready;
    last_awaddr <= m_axi_awaddr;
    last_awlen <= m_axi_awlen;
    last_wvalid <= m_axi_wvalid;
    last_wready <= m_axi_wready;
    last_wdata <= m_axi_wdata;
    last_wstrb <= m_axi_wstrb;
    last_wlast <= m_axi_wlast;
  end

  function automatic bit memory_clean();
    return (reads_outstanding == 0) && (writes_outstanding == 0) && (write_bursts.size() == 0)
           && (responses.size() == 0) && !m_axi_rvalid && !m_axi_arvalid && !m_axi_awvalid
           && !m_axi_wvalid && !m_axi_bvalid;
  endfunction

  // ------------------------------------------------------------------
  // block walk, written from the specification's rules
  // ------------------------------------------------------------------

  logic [32:0] walk_address [$];
  int          walk_slot [$];
  int          walk_component [$];
  int          walk_index [$];
  bit          walk_mcu_last [$];

  function automatic int factor_h(input int component);
    if (component != 0) return 1;
    return ((frame_cfg.format == FMT_420) || (frame_cfg.format == FMT_422)) ? 2 : 1;
  endfunction

  function automatic int factor_v(input int component);
    if (component != 0) return 1;
    return (frame_cfg.format == FMT_420) ? 2 : 1;
  endfunction

  task automatic build_walk(input op_kind_t kind);
    int slots;
    int columns;
    int rows;
    walk_address.delete();
    walk_slot.delete();
    walk_component.delete();
    walk_index.delete();
    walk_mcu_last.delete();
    if (kind == OP_SCAN) begin
      slots = int'(scan_cfg.count);
      columns = int'(scan_cfg.cols);
      rows = int'(scan_cfg.rows);
    end else begin
      slots = (frame_cfg.format == FMT_GREY) ? 1 : 3;
      columns = int'(frame_cfg.mcu_cols);
      rows = int'(frame_cfg.mcu_rows);
    end
    for (int my = 0; my < rows; my++) begin
      for (int mx = 0; mx < columns; mx++) begin
        int index;
        index = 0;
        for (int s = 0; s < slots; s++) begin
          int c;
          int h_count;
          int v_count;
          c = (kind == OP_SCAN) ? int'(scan_cfg.component[s]) : s;
          h_count = ((kind == OP_SCAN) && (slots == 1)) ? 1 : factor_h(c);
          v_count = ((kind == OP_SCAN) && (slots == 1)) ? 1 : factor_v(c);
          for (int v = 0; v < v_count; v++) begin
            for (int h = 0; h < h_count; h++) begin
              longint x;
              longint y;
              x = longint'(mx * h_count + h);
              y = longint'(my * v_count + v);
              walk_address.push_back(33'(longint'(frame_cfg.base[c])
                                         + y * longint'(frame_cfg.stride[c]) + x));
              walk_slot.push_back(s);
              walk_component.push_back(c);
              walk_index.push_back(index);
              walk_mcu_last.push_back((s == slots - 1) && (v == v_count - 1) && (h == h_count - 1));
              index++;
            end
          end
        end
      end
    end
  endtask

  function automatic int block_word(input int block, input int beat);
    return int'({walk_address[block], 3'd0}) % MEMORY_WORDS + beat;
  endfunction

  // ------------------------------------------------------------------
  // entropy decoder model
  // ------------------------------------------------------------------

  typedef enum int {
    DECODE_NONE,
    DECODE_FIRST,
    DECODE_DC_REFINE,
    DECODE_AC_REFINE,
    DECODE_QUEUED
  } decode_t;

  typedef struct packed {
    logic [6:0]   slot;
    logic [2:0]   beat;
    logic         tag;
    logic [31:0]  block;
    logic [127:0] data;
    logic [63:0]  due;
  } beat_t;

  typedef struct packed {
    logic [6:0]  slot;
    logic [2:0]  first;
    logic [2:0]  last;
    logic        empty;
    logic [7:0]  mask;
    logic [31:0] stores_before;
  } handback_t;

  decode_t     decode = DECODE_NONE;
  int          load_delay = 0;
  int          repeated_reads = 0;
  int          store_delay = 0;
  int          block_limit = 1 << 30;
  int          blocks_taken = 0;
  int          blocks_handed_back = 0;
  longint      first_take_cycle = 0;
  longint      take_cycles [int];
  longint      last_handback_cycle = 0;
  int          stores_queued = 0;
  int          stores_taken = 0;
  int          reads_pending [int];
  logic [127:0] work [128][8];

  beat_t       load_queue [$];
  beat_t       load_returns [$];
  beat_t       store_queue [$];
  handback_t   handback_queue [$];

  function automatic logic [127:0] pattern(input int block, input int beat);
    return {32'(block * 977 + beat), 32'hc0ef0000 + 32'(beat), 32'(~block), 32'(block * 31 + 7)};
  endfunction

  // expected store after a written beat: only the band's coefficients change
  task automatic expect_beat(input int block, input int beat, input logic [127:0] data);
    int word;
    word = block_word(block, beat);
    for (int i = 0; i < 8; i++) begin
      int k;
      k = 8 * beat + i;
      if ((k >= int'(scan_cfg.ss)) && (k <= int'(scan_cfg.se))) begin
        expected[word][16 * i +: 16] = data[16 * i +: 16];
      end
    end
  endtask

  // beats that a block writes back, and its hand-back. An AC refinement
  // block writes back only the beats that it changes: here every beat but
  // those with (block + beat) % 3 == 0, so some blocks skip beats inside
  // their span and some one-beat blocks write nothing.
  task automatic queue_write_back(input int block, input logic [6:0] slot);
    int first;
    int last;
    bit empty;
    logic [7:0] mask;
    first = int'(scan_cfg.ss[5:3]);
    last = int'(scan_cfg.se[5:3]);
    empty = 1'b0;
    if (decode == DECODE_FIRST) begin
      if ((block % 7) == 3) begin
        empty = 1'b1;
      end else if (((block % 3) == 1) && (first < last)) begin
        first = first + 1;
      end
    end
    mask = 8'd0;
    for (int beat = first; beat <= last; beat++) begin
      mask[beat] = !empty && !(decode == DECODE_AC_REFINE && ((block + beat) % 3) == 0);
    end
    if (decode == DECODE_AC_REFINE) begin
      empty = (mask == 8'd0);
      for (int beat = 7; beat >= 0; beat--)
        if (mask[beat])
          first = beat;
      for (int beat = 0; beat < 8; beat++)
        if (mask[beat])
          last = beat;
    end
    if (!empty) begin
      for (int beat = first; beat <= last; beat++) begin
        logic [127:0] data;
        if (!mask[beat])
          continue;
        case (decode)
          DECODE_DC_REFINE: begin
            data = {~work[slot][beat][127:16],
                    work[slot][beat][15:0] | (16'd1 << scan_cfg.al)};
          end
          DECODE_AC_REFINE: begin
            data = work[slot][beat] ^ pattern(block, beat);
          end
          default: begin
            data = pattern(block, beat);
          end
        endcase
        store_queue.push_back('{slot: slot, beat: 3'(beat), tag: 1'b0, block: 32'(block),
                                data: data, due: 64'(cycle + longint'(store_delay))});
        stores_queued++;
      end
    end
    handback_queue.push_back('{slot: slot, first: 3'(first), last: 3'(last), empty: empty, mask: mask,
                               stores_before: 32'(stores_queued)});
  endtask

  always @(posedge clk) begin
    if (!rst_n || (decode == DECODE_NONE)) begin
      eb_ready <= 1'b0;
      ld_valid <= 1'b0;
      st_valid <= 1'b0;
      sb_valid <= 1'b0;
      load_queue.delete();
      load_returns.delete();
      store_queue.delete();
      handback_queue.delete();
    end else if (decode != DECODE_NONE) begin
      // block offered by the cache
      if (eb_valid && eb_ready) begin
        int n;
        n = blocks_taken;
        if (n == 0) begin
          first_take_cycle = cycle;
        end
        take_cycles[n] = cycle;
        if (n >= walk_address.size()) begin
          fail("more blocks offered than the scan has");
        end else begin
          if (eb_slot != 7'(n)) fail($sformatf("block %0d offered in slot %0d", n, eb_slot));
          if (int'(eb_comp) != walk_slot[n]) fail($sformatf("block %0d component slot", n));
          if (eb_mcu_last != walk_mcu_last[n]) fail($sformatf("block %0d eb_mcu_last", n));
          if (eb_scan_last != (n == walk_address.size() - 1)) fail($sformatf("block %0d eb_scan_last", n));
        end
        blocks_taken++;
        if ((decode == DECODE_DC_REFINE) || (decode == DECODE_AC_REFINE)) begin
          reads_pending[n] = int'(scan_cfg.se[5:3]) - int'(scan_cfg.ss[5:3]) + 1;
          for (int beat = int'(scan_cfg.ss[5:3]); beat <= int'(scan_cfg.se[5:3]); beat++) begin
            load_queue.push_back('{slot: eb_slot, beat: 3'(beat), tag: 1'(n), block: 32'(n),
                                   data: '0, due: 64'(cycle + longint'(load_delay))});
          end

          // repeated reads of one beat hold one group, so the fill backs up
          if (n == 0) begin
            reads_pending[n] += repeated_reads;
            for (int i = 0; i < repeated_reads; i++) begin
              load_queue.push_back('{slot: eb_slot, beat: scan_cfg.ss[5:3], tag: 1'b0,
                                     block: 32'(n), data: '0, due: '0});
            end
          end
        end else if (decode != DECODE_QUEUED) begin
          queue_write_back(n, eb_slot);
        end
      end
      eb_ready <= blocks_taken < block_limit;

      // reads
      if (ld_valid && ld_ready) begin
        load_returns.push_back(load_queue.pop_front());
      end
      if ((load_queue.size() != 0) && (load_queue[0].due <= 64'(cycle))) begin
        ld_valid <= 1'b1;
        ld_slot <= load_queue[0].slot;
        ld_beat <= load_queue[0].beat;
        ld_tag <= load_queue[0].tag;
      end else begin
        ld_valid <= 1'b0;
      end

      if (ld_data_valid) begin
        if (load_returns.size() == 0) begin
          fail("read data that was not requested");
        end else begin
          beat_t request;
          int n;
          request = load_returns.pop_front();
          n = int'(request.block);
          if ((ld_data_beat != request.beat) || (ld_data_tag != request.tag)) begin
            fail("read data beat or tag");
          end
          if ((decode != DECODE_QUEUED)
              && (ld_data !== memory[block_word(n, int'(request.beat))])) begin
            fail($sformatf("block %0d beat %0d read %h, store holds %h", n, request.beat, ld_data,
                           memory[block_word(n, int'(request.beat))]));
          end
          work[request.slot][request.beat] = ld_data;
          reads_pending[n] = reads_pending[n] - 1;
          if ((reads_pending[n] == 0) && (decode != DECODE_QUEUED)) begin
            queue_write_back(n, request.slot);
          end
        end
      end

      // write-back beats
      if (st_valid && st_ready) begin
        beat_t store;
        store = store_queue.pop_front();
        expect_beat(int'(store.block), int'(store.beat), store.data);
        stores_taken++;
      end
      if ((store_queue.size() != 0) && (store_queue[0].due <= 64'(cycle))) begin
        st_valid <= 1'b1;
        st_slot <= store_queue[0].slot;
        st_beat <= store_queue[0].beat;
        st_data <= store_queue[0].data;
      end else begin
        st_valid <= 1'b0;
      end

      // hand-backs, each after its block's beats were taken
      if (sb_valid && sb_ready) begin
        void'(handback_queue.pop_front());
        blocks_handed_back++;
        last_handback_cycle = cycle;
      end
      if ((handback_queue.size() != 0)
          && (int'(handback_queue[0].stores_before) <= stores_taken)) begin
        sb_valid <= 1'b1;
        sb_slot <= handback_queue[0].slot;
        sb_first <= handback_queue[0].first;
        sb_last <= handback_queue[0].last;
        sb_empty <= handback_queue[0].empty;
        sb_mask <= handback_queue[0].mask;
      end else begin
        sb_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // dequantizer model: frees a buffer a fixed time after a block's last beat
  // ------------------------------------------------------------------

  bit          dequantizing = 1'b0;
  int          free_delay = 1;
  int          output_blocks = 0;
  int          output_beat = 0;
  longint      first_output_cycle = 0;
  longint      last_output_cycle = 0;
  logic [63:0] frees [$];
  int          buffers_used = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frees.delete();
      output_beat = 0;
      buffers_used = 0;
      ob_free <= 1'b0;
    end else begin
      if (ob_valid && (output_beat == 0)) begin
        buffers_used++;
        if (buffers_used > 2) begin
          fail("a block was sent with no dequantizer buffer free");
        end
      end
      if (ob_valid) begin
        int n;
        n = output_blocks;
        if (!dequantizing || (n >= walk_address.size())) begin
          fail("output beat outside an output pass");
        end else begin
          if (int'(ob_beat) != output_beat) fail($sformatf("block %0d beat order", n));
          if (ob_data !== memory[block_word(n, output_beat)]) begin
            fail($sformatf("output block %0d beat %0d", n, output_beat));
          end
          if ((int'(ob_comp) != walk_component[n]) || (int'(ob_block) != walk_index[n])
              || (ob_mcu_last != walk_mcu_last[n])
              || (ob_frame_last != (n == walk_address.size() - 1))) begin
            fail($sformatf("output block %0d position", n));
          end
        end
        if ((n == 0) && (output_beat == 0)) begin
          first_output_cycle = cycle;
        end
        last_output_cycle = cycle;
        if (output_beat == 7) begin
          output_beat = 0;
          output_blocks++;
          frees.push_back(64'(cycle + longint'(free_delay)));
        end else begin
          output_beat++;
        end
      end
      if ((frees.size() != 0) && (frees[0] <= 64'(cycle))) begin
        void'(frees.pop_front());
        buffers_used--;
        ob_free <= 1'b1;
      end else begin
        ob_free <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // sequences
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_operation(input op_kind_t kind);
    build_walk(kind);
    blocks_taken = 0;
    blocks_handed_back = 0;
    stores_queued = 0;
    stores_taken = 0;
    output_blocks = 0;
    output_beat = 0;
    reads_pending.delete();
    op_kind <= kind;
    op_start <= 1'b1;
    @(posedge clk);
    op_start <= 1'b0;
    op_kind <= OP_NONE;
  endtask

  // waits for cache_done; the store must then be quiet
  task automatic wait_done(input string name, input int limit);
    int count;
    count = 0;
    while (!cache_done && (count < limit)) begin
      @(posedge clk);
      count++;
    end
    if (!cache_done) begin
      fail($sformatf("%s: no cache_done after %0d cycles", name, limit));
    end else if (!memory_clean()) begin
      fail($sformatf("%s: done with AXI4 traffic outstanding", name));
    end
    @(posedge clk);
  endtask

  task automatic finish_scan(input string name, input int limit);
    int count;
    count = 0;
    while ((blocks_handed_back < block_limit) && (blocks_handed_back < walk_address.size())
           && (count < limit)) begin
      @(posedge clk);
      count++;
    end
    ent_finished <= 1'b1;
    @(posedge clk);
    ent_finished <= 1'b0;
    wait_done(name, limit);
  endtask

  task automatic check_store(input string name);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      if (memory[i] !== expected[i]) begin
        if (mismatches < 4) begin
          $display("  %s: word %0d is %h, expected %h", name, i, memory[i], expected[i]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d store words differ", name, mismatches));
    end
  endtask

  task automatic expect_clear();
    for (int n = 0; n < walk_address.size(); n++) begin
      for (int beat = 0; beat < 8; beat++) begin
        expected[block_word(n, beat)] = '0;
      end
    end
  endtask

  task automatic set_frame(input frame_format_t format, input int columns, input int rows);
    frame_cfg.format = format;
    frame_cfg.mcu_cols = 16'(columns);
    frame_cfg.mcu_rows = 16'(rows);
    frame_cfg.width = 16'(columns * 16);
    frame_cfg.height = 16'(rows * 16);
    frame_cfg.base[0] = 33'h100;
    frame_cfg.base[1] = 33'h1400;
    frame_cfg.base[2] = 33'h1a00;
    frame_cfg.stride[0] = 16'(columns * factor_h(0) + 1);
    frame_cfg.stride[1] = 16'(columns + 2);
    frame_cfg.stride[2] = 16'(columns + 2);
  endtask

  task automatic set_scan(input int count, input int component, input int ss, input int se,
                          input int ah, input int al, input int columns, input int rows);
    scan_cfg = '0;
    scan_cfg.count = 2'(count);
    scan_cfg.component[0] = 2'(component);
    scan_cfg.component[1] = 2'(component + 1);
    scan_cfg.component[2] = 2'(component + 2);
    scan_cfg.ss = 6'(ss);
    scan_cfg.se = 6'(se);
    scan_cfg.ah = 4'(ah);
    scan_cfg.al = 4'(al);
    scan_cfg.cols = 16'(columns);
    scan_cfg.rows = 16'(rows);
  endtask

  task automatic reset_core(input int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  task automatic test_clear();
    longint begin_cycle;
    int beats_before;
    set_frame(FMT_420, 4, 3);
    start_operation(OP_CLEAR);
    begin_cycle = cycle;
    beats_before = write_beats_taken;
    expect_clear();
    wait_done("clear", 4000);
    $display("clear: %0d blocks, %0d W beats in %0d cycles", walk_address.size(),
             write_beats_taken - beats_before, cycle - begin_cycle);
    check_store("clear");
  endtask

  task automatic test_first_scans();
    // interleaved DC first scan of a 4:2:0 frame, with W stalls
    write_stall = 30;
    set_frame(FMT_420, 3, 2);
    set_scan(3, 0, 0, 0, 0, 1, 3, 2);
    decode = DECODE_FIRST;
    start_operation(OP_SCAN);
    finish_scan("interleaved DC first scan", 4000);
    check_store("interleaved DC first scan");

    // AC first scan of the second component, with empty and partial blocks
    set_scan(1, 1, 6, 20, 0, 0, 5, 4);
    start_operation(OP_SCAN);
    finish_scan("AC first scan", 4000);
    check_store("AC first scan");
    write_stall = 0;
    decode = DECODE_NONE;
  endtask

  // The request register loads on the edge that takes ld_valid; the working
  // register would load on the first edge that sees ld_data_valid.
  longint       request_edge = -1;
  longint       arrival_edge = -1;
  logic [127:0] latency_data;

  always @(posedge clk) begin
    if ((decode == DECODE_QUEUED) && ld_valid && ld_ready) begin
      request_edge = cycle;
    end
    if ((decode == DECODE_QUEUED) && ld_data_valid && (request_edge >= 0) && (arrival_edge < 0)) begin
      arrival_edge = cycle;
      latency_data = ld_data;
    end
  end

  task automatic test_latency();
    int latency;
    logic [127:0] data;
    set_scan(1, 2, 1, 63, 0, 0, 1, 1);
    decode = DECODE_QUEUED;
    block_limit = 1;
    start_operation(OP_SCAN);

    // take the block, write beat 3, then read it back alone
    data = pattern(5, 3);
    while (blocks_taken == 0) @(negedge clk);
    store_queue.push_back('{slot: 7'd0, beat: 3'd3, tag: 1'b0, block: 32'd0, data: data,
                            due: '0});
    stores_queued++;
    while (stores_taken == 0) @(negedge clk);
    wait_cycles(8);
    @(negedge clk);
    request_edge = -1;
    arrival_edge = -1;
    load_queue.push_back('{slot: 7'd0, beat: 3'd3, tag: 1'b1, block: 32'd0, data: '0, due: '0});
    wait_cycles(12);
    latency = int'(arrival_edge - request_edge);
    if ((request_edge < 0) || (arrival_edge < 0) || (latency_data !== data)) begin
      fail("latency read returned the wrong beat");
    end
    $display("FIGURE cache_read_latency %0d", latency);
    if (latency != 4) begin
      fail("cache read latency is not 4 cycles");
    end

    // hand it back and end the scan
    @(negedge clk);
    handback_queue.push_back('{slot: 7'd0, first: 3'd3, last: 3'd3, empty: 1'b0, mask: 8'h08,
                               stores_before: 32'd1});
    finish_scan("latency scan", 1000);
    check_store("latency scan");
    decode = DECODE_NONE;
    block_limit = 1 << 30;
  endtask

  task automatic test_output(input string name, input int latency, input bit measure);
    real per_block;
    read_latency = latency;
    dequantizing = 1'b1;
    start_operation(OP_OUTPUT);
    wait_done(name, 8000);
    if (output_blocks != walk_address.size()) begin
      fail($sformatf("%s: %0d of %0d blocks emitted", name, output_blocks, walk_address.size()));
    end
    per_block = real'(last_output_cycle - first_output_cycle + 1) / real'(output_blocks);
    $display("%s: %0d blocks, %0.3f cycles per block, read latency %0d", name, output_blocks,
             per_block, latency);
    if (measure && (per_block > 8.0)) begin
      fail($sformatf("%s: output stream slower than 8 cycles per block", name));
    end
    dequantizing = 1'b0;
    read_latency = 8;
  endtask

  // The decoder's own delays set where the four streams meet in the groups,
  // so the scan runs once for each phase of its reads and write-backs.
  task automatic test_dc_refinement(input int phase);
    real per_block;
    real steady;
    read_latency = 40;
    load_delay = phase;
    store_delay = (3 * phase + 1) % 4;
    set_frame(FMT_420, 8, 8);
    set_scan(1, 0, 0, 0, 1, phase, 16, 16);
    decode = DECODE_DC_REFINE;
    start_operation(OP_SCAN);
    finish_scan("DC refinement scan", 8000);
    per_block = real'(last_handback_cycle - first_take_cycle + 1) / real'(blocks_handed_back);
    steady = real'(take_cycles[192] - take_cycles[64]) / 128.0;
    $display("DC refinement, decoder delays %0d and %0d: %0d blocks, %0.3f cycles per block, %0.3f in steady state",
             load_delay, store_delay, blocks_handed_back, per_block, steady);
    if (steady > 1.0) begin
      fail("DC refinement slower than one block a cycle");
    end
    check_store("DC refinement scan");
    decode = DECODE_NONE;
    read_latency = 8;
    load_delay = 0;
    store_delay = 0;
  endtask

  task automatic test_scan_end_discard();
    // long latency, the decoder stops after five blocks
    read_latency = 150;
    set_frame(FMT_444, 12, 10);
    set_scan(1, 1, 9, 40, 1, 0, 12, 10);
    decode = DECODE_AC_REFINE;
    block_limit = 5;
    start_operation(OP_SCAN);
    while (blocks_handed_back < 5) @(posedge clk);
    if (reads_outstanding < 8) begin
      fail("scan end test started with too few reads outstanding");
    end
    $display("scan end: ent_finished with %0d read bursts outstanding", reads_outstanding);
    finish_scan("early scan end", 4000);
    check_store("early scan end");

    // new contents, then a full scan that must read them
    for (int n = 0; n < walk_address.size(); n++) begin
      for (int beat = 0; beat < 8; beat++) begin
        memory[block_word(n, beat)] = ~pattern(n, beat + 11);
        expected[block_word(n, beat)] = ~pattern(n, beat + 11);
      end
    end
    read_latency = 20;
    block_limit = 1 << 30;
    start_operation(OP_SCAN);
    finish_scan("scan after an early end", 8000);
    check_store("scan after an early end");
    decode = DECODE_NONE;
    read_latency = 8;
  endtask

  task automatic test_fill_backpressure();
    read_latency = 30;
    set_frame(FMT_444, 6, 4);
    set_scan(1, 2, 1, 63, 1, 0, 6, 4);
    decode = DECODE_AC_REFINE;
    repeated_reads = 60;
    start_operation(OP_SCAN);
    finish_scan("scan with a held group", 6000);
    check_store("scan with a held group");
    repeated_reads = 0;
    decode = DECODE_NONE;
    read_latency = 8;
  endtask

  task automatic test_reset_mid_fill();
    read_latency = 60;
    set_frame(FMT_420, 6, 4);
    dequantizing = 1'b1;
    start_operation(OP_OUTPUT);
    wait_cycles(150);
    if (reads_outstanding < 4) begin
      fail("fill reset test started with too few reads outstanding");
    end
    $display("reset in fill: %0d read bursts outstanding", reads_outstanding);
    reset_core(3);

    // a new output pass from the first cycle after the reset
    dequantizing = 1'b0;
    test_output("output after a reset in fill", 60, 1'b0);
    if (read_fence) begin
      fail("fill reset: the manager never finished its read bursts");
    end
  endtask

  task automatic test_reset_mid_drain();
    response_latency = 30;
    write_stall = 20;
    set_frame(FMT_420, 6, 5);
    start_operation(OP_CLEAR);
    wait_cycles(100);
    if (!m_axi_wvalid && (writes_outstanding == 0)) begin
      fail("drain reset test started with no write traffic");
    end
    $display("reset in drain: %0d write bursts outstanding", writes_outstanding);
    reset_core(2);

    start_operation(OP_CLEAR);
    expect_clear();
    wait_done("clear after a reset in drain", 6000);
    check_store("clear after a reset in drain");
    if (write_fence) begin
      fail("drain reset: the manager never finished its write bursts");
    end
    response_latency = 4;
    write_stall = 0;
  endtask

  task automatic test_abort();
    read_latency = 60;
    response_latency = 20;
    set_frame(FMT_420, 8, 8);
    set_scan(1, 0, 0, 0, 2, 3, 16, 16);
    decode = DECODE_DC_REFINE;
    start_operation(OP_SCAN);
    wait_cycles(120);
    op_abort <= 1'b1;
    @(posedge clk);
    op_abort <= 1'b0;
    decode = DECODE_NONE;
    wait_done("abort", 4000);

    // the whole scan again; every bit is set once more
    decode = DECODE_DC_REFINE;
    start_operation(OP_SCAN);
    finish_scan("scan after an abort", 8000);
    check_store("scan after an abort");
    decode = DECODE_NONE;
    read_latency = 8;
    response_latency = 4;
  endtask

  // A band of 2 or 6 fetched beats puts the last beat of one block and the
  // first of the next in one group, so a fill that fell behind offers both
  // to that group in one cycle.
  task automatic test_ac_band(input int ss, input int se, input int latency, input int phase);
    string name;
    int errors_before;
    name = $sformatf("AC refinement %0d to %0d, latency %0d, decoder delay %0d", ss, se, latency, phase);
    errors_before = errors;
    read_latency = latency;
    load_delay = phase;
    store_delay = (3 * phase + 1) % 4;
    set_frame(FMT_GREY, 48, 1);
    set_scan(1, 0, ss, se, 1, 0, 48, 1);
    decode = DECODE_AC_REFINE;
    start_operation(OP_SCAN);
    finish_scan(name, 4000);
    check_store(name);
    $display("%s: %0d blocks, %0d errors", name, blocks_handed_back, errors - errors_before);
    decode = DECODE_NONE;
    read_latency = 8;
    load_delay = 0;
    store_delay = 0;
  endtask

  // No beat reaches the dequantizer from the edge that takes op_abort on, and
  // the next pass starts with the frame's first block.
  task automatic test_output_abort(input int delay);
    string name;
    name = $sformatf("output pass after an abort at cycle %0d", delay);
    read_latency = 2;
    set_frame(FMT_GREY, 6, 3);
    dequantizing = 1'b1;
    start_operation(OP_OUTPUT);
    wait_cycles(delay);
    op_abort <= 1'b1;
    @(posedge clk);
    op_abort <= 1'b0;
    @(negedge clk);
    dequantizing = 1'b0;
    wait_done($sformatf("abort of an output pass at cycle %0d", delay), 2000);
    wait_cycles(20);
    @(negedge clk);
    frees.delete();
    buffers_used = 0;
    @(posedge clk);
    test_output(name, 2, 1'b0);
  endtask

  // ------------------------------------------------------------------

  int band_latency [3] = '{1, 11, 24};

  initial begin
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      memory[i] = {32'(i), 32'h5a5a0000 ^ 32'(i * 3), ~32'(i), 32'(i * 7919)};
      expected[i] = memory[i];
    end

    wait_cycles(4);
    m_axi_aresetn <= 1'b1;
    rst_n <= 1'b1;
    wait_cycles(2);

    $display("-- clear");
    test_clear();
    $display("-- first scans");
    test_first_scans();
    $display("-- latency");
    test_latency();
    set_frame(FMT_420, 8, 4);
    test_output("output pass", 40, 1'b1);
    free_delay = 30;
    set_frame(FMT_444, 4, 2);
    test_output("output pass with a slow dequantizer", 12, 1'b0);
    free_delay = 1;
    for (int phase = 0; phase < 4; phase++) begin
      test_dc_refinement(phase);
    end
    $display("-- scan end discard");
    test_scan_end_discard();
    $display("-- fill back-pressure");
    test_fill_backpressure();
    $display("-- reset mid fill");
    test_reset_mid_fill();
    $display("-- reset mid drain");
    test_reset_mid_drain();
    $display("-- abort");
    test_abort();
    $display("-- AC refinement bands of 2 and 6 beats");
    foreach (band_latency[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        test_ac_band(8, 23, band_latency[i], phase);
        test_ac_band(11, 50, band_latency[i], phase);
      end
    end
    $display("-- abort of an output pass");
    for (int delay = 6; delay < 80; delay += 9) begin
      test_output_abort(delay);
    end
    check_store("end");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(TEST_CYCLES * 1.111 * 10);
    $display("watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
