// Unit testbench of jdec_mcubuf and jdec_upsample against vectors from upsample_ref.py
`timescale 1ns / 1ps

module upsample_tb;
  import jdec_pkg::*;

  localparam int MAX_ROWS = 1 << 16;
  localparam int MAX_BEATS = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         op_start = 1'b0;
  op_kind_t     op_kind = OP_NONE;
  logic         op_abort = 1'b0;
  frame_cfg_t   frame_cfg = '0;

  logic         px_valid = 1'b0;
  logic         px_ready;
  logic [2:0]   px_row = '0;
  logic [63:0]  px_data = '0;
  logic [1:0]   px_comp = '0;
  logic [2:0]   px_block = '0;
  logic         px_mcu_last = 1'b0;
  logic         px_frame_last = 1'b0;

  logic [2:0]   mb_written;
  logic [2:0]   mb_issued;
  logic         mb_read_enable;
  logic [7:0]   mb_read_address;
  logic [63:0]  mb_read_data;
  logic         mb_edge_select;
  logic [63:0]  mb_edge_cb;
  logic [63:0]  mb_edge_cr;

  logic [191:0] pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready = 1'b0;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         out_done;

  always #0.5 clk = !clk;

  jdec_mcubuf u_mcubuf (.*);
  jdec_upsample u_upsample (.*);

  // vectors
  logic [31:0]  config_words [8];
  logic [73:0]  px_words [MAX_ROWS];
  logic [193:0] pix_words [MAX_BEATS];
  int           px_count;
  int           beat_count;
  int           block_count;

  // run options
  string        folder;
  int           ready_percent;
  int           valid_percent;
  int           abort_beat;
  int           reset_beat;
  int           seed;
  int           frames;
  int           frame_reset;
  int           empty_kind;

  int           errors = 0;
  int           beats_seen = 0;
  int           px_sent = 0;
  int           done_pulses = 0;
  longint       cycle = 0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  bit           checking = 1'b1;
  bit           source_on = 1'b0;
  bit           stopped = 1'b0;

  int           px_wait_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && px_valid && !px_ready && (px_sent > 0)) begin
      px_wait_cycles <= px_wait_cycles + 1;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // IDCT side: rows in order, with random gaps
  always @(posedge clk) begin
    if (!rst_n || !source_on) begin
      px_valid <= 1'b0;
    end else begin
      if (px_valid && px_ready) begin
        px_sent <= px_sent + 1;
      end
      if (!px_valid || px_ready) begin
        int next;
        next = px_sent + ((px_valid && px_ready) ? 1 : 0);
        if ((next < px_count) && ($urandom_range(99) < valid_percent)) begin
          px_valid <= 1'b1;
          {px_frame_last, px_mcu_last, px_comp, px_block, px_row, px_data} <= px_words[next];
        end else begin
          px_valid <= 1'b0;
        end
      end
    end
  end

  // pixel side: random stalls
  always @(posedge clk) begin
    pix_tready <= ($urandom_range(99) < ready_percent);
  end

  // offered beats stay unchanged until accepted
  logic         held_valid = 1'b0;
  logic [193:0] held_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && !pix_tvalid) begin
        fail("pix_tvalid dropped before the beat was accepted");
      end
      if (held_valid && pix_tvalid && ({pix_tuser, pix_tlast, pix_tdata} != held_beat)) begin
        fail("offered beat changed before it was accepted");
      end
      held_valid <= pix_tvalid && !pix_tready;
      held_beat <= {pix_tuser, pix_tlast, pix_tdata};
    end
  end

  // beat check; pix_tvalid is low from the first edge with rst_n low
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      if (reset_seen && pix_tvalid) begin
        fail("pix_tvalid high during reset");
      end
    end else begin
      if (out_done) begin
        done_pulses <= done_pulses + 1;
      end
      if (pix_tvalid && pix_tready) begin
        if (stopped) begin
          fail("beat after the abort's offered beat");
        end else if (beats_seen >= beat_count) begin
          fail("beat beyond the frame");
        end else if (checking && ({pix_tuser, pix_tlast, pix_tdata} !== pix_words[beats_seen])) begin
          fail($sformatf("beat %0d: got %h_%h_%h expected %h", beats_seen, pix_tuser, pix_tlast,
                         pix_tdata, pix_words[beats_seen]));
        end
        if (first_beat_cycle < 0) begin
          first_beat_cycle <= cycle;
        end
        last_beat_cycle <= cycle;
        beats_seen <= beats_seen + 1;
      end
    end
  end

  // pix_tlast and pix_tuser stay low after a reset until the first beat
  bit beat_since_reset = 1'b0;
  bit reset_observed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_observed <= 1'b1;
      beat_since_reset <= 1'b0;
    end else if (reset_observed) begin
      if (pix_tvalid) begin
        beat_since_reset <= 1'b1;
      end else if (!beat_since_reset && (pix_tlast !== 1'b0 || pix_tuser !== 1'b0)) begin
        fail($sformatf("pix_tlast %b pix_tuser %b without a beat since reset", pix_tlast, pix_tuser));
      end
    end
  end

  // A frame without an MCU ends its pass with one out_done and no access.
  task automatic empty_frame(int kind);
    frame_cfg_t saved;
    saved = frame_cfg;
    if (kind[0]) frame_cfg.mcu_cols = 16'd0;
    if (kind[1]) frame_cfg.mcu_rows = 16'd0;
    done_pulses = 0;
    op_start <= 1'b1;
    op_kind <= OP_OUTPUT;
    @(posedge clk);
    op_start <= 1'b0;
    op_kind <= OP_NONE;
    repeat (100) begin
      @(posedge clk);
      if (pix_tvalid || mb_read_enable) begin
        fail("beat or buffer read in a pass without an MCU");
      end
    end
    if (done_pulses != 1) begin
      fail($sformatf("%0d out_done pulses in a pass without an MCU (cols %0d rows %0d)", done_pulses,
                     frame_cfg.mcu_cols, frame_cfg.mcu_rows));
    end
    frame_cfg = saved;
  endtask

  task automatic start_frame();
    beats_seen = 0;
    px_sent = 0;
    done_pulses = 0;
    px_wait_cycles = 0;
    first_beat_cycle = -1;
    stopped = 1'b0;
    op_start <= 1'b1;
    op_kind <= OP_OUTPUT;
    @(posedge clk);
    op_start <= 1'b0;
    op_kind <= OP_NONE;
    source_on = 1'b1;
  endtask

  task automatic wait_frame(int limit);
    int waited;
    waited = 0;
    while ((beats_seen < beat_count || done_pulses == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (beats_seen != beat_count) begin
      fail($sformatf("%0d of %0d beats", beats_seen, beat_count));
    end
    repeat (20) @(posedge clk);
    if (done_pulses != 1) begin
      fail($sformatf("%0d out_done pulses", done_pulses));
    end
    if (pix_tvalid) begin
      fail("pix_tvalid high after the frame");
    end
    source_on = 1'b0;
  endtask

  // abort after a number of accepted beats: the offered beat stays, nothing follows
  task automatic abort_frame(int after);
    while (beats_seen < after) begin
      @(posedge clk);
    end
    op_abort <= 1'b1;
    @(posedge clk);
    op_abort <= 1'b0;
    source_on = 1'b0;
    @(posedge clk);
    while (pix_tvalid && !pix_tready) begin
      @(posedge clk);
    end
    @(posedge clk);
    stopped = 1'b1;
    repeat (200) @(posedge clk);
    stopped = 1'b0;
    if (pix_tvalid || px_ready) begin
      fail("pix_tvalid or px_ready high after the abort");
    end
  endtask

  task automatic reset_frame(int after);
    while (beats_seen < after) begin
      @(posedge clk);
    end
    rst_n <= 1'b0;
    source_on = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    if (pix_tvalid || px_ready) begin
      fail("pix_tvalid or px_ready high at the end of reset");
    end
  endtask

  initial begin
    longint cycles;
    int limit;

    if (!$value$plusargs("case=%s", folder)) begin
      $display("BENCH FAIL: no +case");
      $finish;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("abort=%d", abort_beat)) abort_beat = -1;
    if (!$value$plusargs("reset=%d", reset_beat)) reset_beat = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("frame_reset=%d", frame_reset)) frame_reset = 0;
    if (!$value$plusargs("empty=%d", empty_kind)) empty_kind = 0;
    void'($urandom(seed));

    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/px.hex"}, px_words);
    $readmemh({folder, "/pix.hex"}, pix_words);
    frame_cfg.format = frame_format_t'(config_words[0][1:0]);
    frame_cfg.width = config_words[1][15:0];
    frame_cfg.height = config_words[2][15:0];
    frame_cfg.mcu_cols = config_words[3][15:0];
    frame_cfg.mcu_rows = config_words[4][15:0];
    px_count = config_words[5];
    beat_count = config_words[6];
    block_count = config_words[7];
    limit = 200 * px_count + 1000;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    if (abort_beat >= 0) begin
      checking = 1'b1;
      start_frame();
      abort_frame(abort_beat);
    end
    if (reset_beat >= 0) begin
      @(posedge clk);
      start_frame();
      reset_frame(reset_beat);
    end

    if (empty_kind != 0) begin
      empty_frame(empty_kind);
    end

    // the first operation starts in the first cycle after reset or abort
    for (int frame = 0; frame < frames; frame++) begin
      if ((frame > 0) && (frame_reset > 0)) begin
        rst_n <= 1'b0;
        repeat (frame_reset) @(posedge clk);
        rst_n <= 1'b1;
        repeat (100) @(posedge clk);
      end
      start_frame();
      wait_frame(limit);
    end

    cycles = last_beat_cycle - first_beat_cycle + 1;
    $display("FIGURE output_block_cycles %0.3f (%0d cycles, %0d blocks, ready %0d%%, valid %0d%%, px_ready low %0d cycles)",
             real'(cycles) / real'(block_count), cycles, block_count, ready_percent, valid_percent,
             px_wait_cycles);
    if ((ready_percent == 100) && (valid_percent == 100) && (abort_beat < 0) && (reset_beat < 0)
        && (cycles > 8 * block_count)) begin
      fail("output pass slower than 8 cycles a block");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
