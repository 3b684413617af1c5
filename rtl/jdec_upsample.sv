// Output stage of the output pass: reads each MCU from the MCU buffer, one
// word a cycle, upsamples chroma with the triangle filter and emits the MCU
// tile on the pixel port. A 4:2:0 MCU is read in 48 cycles (two chroma rows
// ahead of the luma rows that use them), a 4:2:2 MCU in 32, 4:4:4 in 24 and
// greyscale in 8. The request, read and capture stages stop together when the
// output skid register is full; while stopped the memories repeat the read
// stage's access, so their read data stays valid.
module jdec_upsample
  import jdec_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           op_start,
  input  op_kind_t       op_kind,
  input  logic           op_abort,
  // verilator lint_off UNUSEDSIGNAL
  input  frame_cfg_t     frame_cfg,
  // verilator lint_on UNUSEDSIGNAL

  // MCU buffer
  input  logic [2:0]     mb_written,
  output logic [2:0]     mb_issued,
  output logic           mb_read_enable,
  output logic [7:0]     mb_read_address,
  input  logic [63:0]    mb_read_data,
  output logic           mb_edge_select,
  input  logic [63:0]    mb_edge_cb,
  input  logic [63:0]    mb_edge_cr,

  // pixel output
  output logic [191:0]   pix_tdata,
  output logic           pix_tvalid,
  input  logic           pix_tready,
  output logic           pix_tlast,
  output logic           pix_tuser,

  output logic           out_done
);

  typedef struct packed {
    logic       valid;
    logic       beat;
    logic       cb;
    logic       cr;
    logic       buffer;
    logic [6:0] address;
    logic [2:0] row;
    logic [2:0] unclamped_row;
    logic       first;
    logic       top;
    logic       left;
    logic       right;
    logic [2:0] xlimit;
    logic       edge_select;
    logic       half;
    logic       current_a;
    logic       neighbour_a;
    logic       tile_last;
    logic       frame_first;
    logic       frame_last;
    logic       line_read_cb;
    logic       line_read_cr;
    logic       line_next_cb;
    logic       line_next_cr;
    logic       line_write;
    logic [7:0] line_address;
  } token_t;

  frame_format_t format;
  logic          advance;
  logic          hold;

  // sequencer state
  logic          running;
  logic [2:0]    step;
  logic [2:0]    phase;
  logic [15:0]   mcu_x;
  logic [15:0]   mcu_y;
  logic [15:0]   last_x;
  logic [15:0]   last_y;
  logic [2:0]    xlimit_last;
  logic [2:0]    ylimit_last;
  logic          first_beat;
  logic [2:0]    width_low;
  logic [2:0]    height_low;

  // token decode
  logic          last_column;
  logic          last_row;
  logic          frame_last_mcu;
  logic          next_above;
  logic [2:0]    available;
  logic          start_ok;
  logic          mcu_start;
  logic          token_valid;
  logic [2:0]    start_phase;
  logic [2:0]    row_phase;
  logic          step_end;
  logic          mcu_end;
  logic [2:0]    next_phase;
  logic          luma;
  logic [2:0]    chroma_raw;
  logic [2:0]    chroma_row;
  logic [2:0]    ylimit;
  logic [3:0]    luma_row;
  logic [2:0]    block;
  logic [2:0]    word_row;
  token_t        token;

  // pipeline
  token_t        request;
  token_t        stage_read;
  logic          pins_valid;
  logic          pins_line_read_cb;
  logic          pins_line_read_cr;
  logic          pins_line_write;
  logic [7:0]    pins_line_address;

  // line buffers
  logic [1:0]    line_enable;
  logic [1:0]    line_write;
  logic [1:0]    line_clock_enable;
  logic [1:0][63:0] line_read_data;
  logic [1:0][63:0] line_write_data;

  // capture stage
  logic [7:0][9:0] cb_sums;
  logic [7:0][9:0] cr_sums;
  logic          capture_valid;
  logic [63:0]   capture_luma;
  logic [7:0][9:0] capture_cb;
  logic [7:0][9:0] capture_cr;
  logic          capture_tile_last;
  logic          capture_frame_first;
  logic          capture_frame_last;

  // output
  logic [191:0]  beat_pixels;
  logic          deliver;
  logic          skid_valid;
  logic [191:0]  skid_data;
  logic          skid_last;
  logic          skid_user;
  logic          skid_frame_last;
  logic          pix_frame_last;

  assign format = frame_cfg.format;
  assign hold = skid_valid;
  assign advance = !hold;

  // frame position
  assign last_column = (mcu_x == last_x);
  assign last_row = (mcu_y == last_y);
  assign frame_last_mcu = last_column && last_row;

  // an MCU starts once the next one is written, so its column 0 is captured
  assign available = mb_written - mb_issued;
  assign start_ok = (available >= 3'd2) || ((available == 3'd1) && frame_last_mcu);
  assign start_phase = (format == FMT_GREY) ? 3'd2 : 3'd0;
  assign mcu_start = (step == 3'd0) && (phase == start_phase);
  assign token_valid = running && (!mcu_start || start_ok);

  // phase order: 0 Cb, 1 Cr, 2 and 3 luma of an even row, 4 Cb, 5 Cr,
  // 6 and 7 luma of an odd row; each format uses part of it
  always_comb begin
    row_phase = 3'd0;
    step_end = 1'b0;
    next_phase = phase + 3'd1;
    case (format)
      FMT_420: begin
        row_phase = 3'd2;
        step_end = (phase == 3'd7);
        if ((phase == 3'd3) && (step == 3'd7)) begin
          next_phase = 3'd6;
        end
      end
      FMT_422: begin
        step_end = (phase == 3'd3);
      end
      FMT_444: begin
        step_end = (phase == 3'd2);
      end
      default: begin
        row_phase = 3'd2;
        step_end = 1'b1;
      end
    endcase
  end

  assign mcu_end = step_end && (step == 3'd7);

  // token fields
  assign luma = phase[1];
  assign chroma_raw = step + {2'b00, phase[2]};
  assign ylimit = last_row ? ylimit_last : 3'd7;
  assign chroma_row = (format != FMT_444) && (chroma_raw > ylimit) ? ylimit : chroma_raw;
  assign luma_row = {step, phase[2]};

  always_comb begin
    case (format)
      FMT_420: begin
        block = luma ? {1'b0, luma_row[3], phase[0]} : {2'b10, phase[0]};
        word_row = luma ? luma_row[2:0] : chroma_row;
      end
      FMT_422: begin
        block = luma ? {2'b00, phase[0]} : {2'b01, phase[0]};
        word_row = luma ? step : chroma_row;
      end
      FMT_444: begin
        block = luma ? 3'd0 : {1'b0, phase[0], !phase[0]};
        word_row = step;
      end
      default: begin
        block = 3'd0;
        word_row = step;
      end
    endcase
  end

  always_comb begin
    token = '0;
    token.valid = token_valid;
    token.beat = luma;
    token.cb = !luma && !phase[0];
    token.cr = !luma && phase[0];
    token.buffer = mb_issued[1];
    token.address = {mb_issued[0], block, word_row};
    token.row = chroma_row;
    token.unclamped_row = chroma_raw;
    token.first = (format == FMT_420) && (step == 3'd0) && !phase[2];
    token.top = (mcu_y == 16'd0);
    token.left = (mcu_x != 16'd0) && (format != FMT_444);
    token.right = !last_column && (format != FMT_444);
    token.xlimit = last_column && (format != FMT_444) ? xlimit_last : 3'd7;
    token.edge_select = !mb_issued[0];
    token.half = phase[0] && (format != FMT_444);
    if (format == FMT_420) begin
      token.current_a = phase[2] && (step != 3'd7);
      token.neighbour_a = !phase[2];
    end
    token.tile_last = mcu_end;
    token.frame_first = first_beat && luma;
    token.frame_last = mcu_end && frame_last_mcu;
    if (format == FMT_420) begin
      token.line_read_cb = (step == 3'd0) && (phase == 3'd0) && !token.top;
      token.line_read_cr = (step == 3'd0) && (phase == 3'd1) && !token.top;
      token.line_write = (step == 3'd7) && (phase == 3'd2) && !last_row;
      token.line_next_cb = (step == 3'd7) && (phase == 3'd6) && next_above;
      token.line_next_cr = (step == 3'd7) && (phase == 3'd7) && next_above;
    end
    if ((step == 3'd7) && phase[2]) begin
      token.line_address = last_column ? 8'd1 : mcu_x[7:0] + 8'd2;
    end else begin
      token.line_address = mcu_x[7:0];
    end
  end

  // the next MCU takes a row above: read its right neighbour's word ahead
  assign next_above = last_column ? !last_row : (mcu_y != 16'd0);

  // last chroma column and row inside the last MCU
  assign width_low = frame_cfg.width[3:1] - {2'b00, !frame_cfg.width[0]};
  always_comb begin
    if (frame_cfg.format == FMT_420) begin
      height_low = frame_cfg.height[3:1] - {2'b00, !frame_cfg.height[0]};
    end else begin
      height_low = frame_cfg.height[2:0] - 3'd1;
    end
  end

  // A frame without an MCU has no pixel beat to end its pass.
  logic empty_frame;

  assign empty_frame = (frame_cfg.mcu_cols == 16'd0) || (frame_cfg.mcu_rows == 16'd0);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      mb_issued <= 3'd0;
    end else if (op_abort) begin
      running <= 1'b0;
    end else if (op_start && (op_kind == OP_OUTPUT)) begin
      running <= !empty_frame;
      mb_issued <= 3'd0;
    end else if (advance && token_valid && mcu_end) begin
      mb_issued <= mb_issued + 3'd1;
      if (frame_last_mcu) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_start && (op_kind == OP_OUTPUT)) begin
      step <= 3'd0;
      phase <= (frame_cfg.format == FMT_GREY) ? 3'd2 : 3'd0;
      mcu_x <= 16'd0;
      mcu_y <= 16'd0;
      last_x <= frame_cfg.mcu_cols - 16'd1;
      last_y <= frame_cfg.mcu_rows - 16'd1;
      xlimit_last <= width_low;
      ylimit_last <= height_low;
      first_beat <= 1'b1;
    end else if (advance && token_valid) begin
      if (luma) begin
        first_beat <= 1'b0;
      end
      if (step_end) begin
        step <= step + 3'd1;
        phase <= mcu_end ? start_phase : row_phase;
      end else begin
        phase <= next_phase;
      end
      if (mcu_end) begin
        if (last_column) begin
          mcu_x <= 16'd0;
          mcu_y <= mcu_y + 16'd1;
        end else begin
          mcu_x <= mcu_x + 16'd1;
        end
      end
    end
  end

  // read and line buffer stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request.valid <= 1'b0;
      stage_read.valid <= 1'b0;
    end else if (op_abort) begin
      request.valid <= 1'b0;
      stage_read.valid <= 1'b0;
    end else if (advance) begin
      request <= token;
      stage_read <= request;
    end
  end

  // while stopped the memories repeat the read stage's access
  assign pins_valid = hold ? stage_read.valid : request.valid;
  assign pins_line_read_cb = hold ? stage_read.line_read_cb || stage_read.line_next_cb
                                  : request.line_read_cb || request.line_next_cb;
  assign pins_line_read_cr = hold ? stage_read.line_read_cr || stage_read.line_next_cr
                                  : request.line_read_cr || request.line_next_cr;
  assign pins_line_write = hold ? stage_read.line_write : request.line_write;
  assign pins_line_address = hold ? stage_read.line_address : request.line_address;

  assign mb_read_enable = pins_valid;
  assign mb_read_address = hold ? {stage_read.buffer, stage_read.address} : {request.buffer, request.address};
  assign mb_edge_select = stage_read.edge_select;

  assign line_enable[0] = pins_valid && (pins_line_read_cb || pins_line_write);
  assign line_enable[1] = pins_valid && (pins_line_read_cr || pins_line_write);

  assign line_write[0] = pins_valid && pins_line_write;
  assign line_write[1] = pins_valid && pins_line_write;

  // Each line buffer is clocked only on its own accesses. In the top MCU row
  // the chroma rows still take the last column above from a buffer that was
  // not read, now a stale word rather than an unknown one; no sum uses it.
  for (genvar c = 0; c < 2; c++) begin : g_line
    logic line_clk;

    assign line_clock_enable[c] = line_enable[c];

    jdec_clock_gate u_line_clock_gate (
      .clk         (clk),
      .enable      (line_clock_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    jdec_sram_256x64 u_line (
      .clk        (line_clk),
      .enable     (line_enable[c]),
      .write      (line_write[c]),
      .address    (pins_line_address),
      .write_data (line_write_data[c]),
      .read_data  (line_read_data[c])
    );
  end

  // chroma rows
  jdec_upsample_chroma u_cb (
    .clk             (clk),
    .advance         (advance),
    .format          (format),
    .load            (stage_read.valid && stage_read.cb),
    .first           (stage_read.first),
    .top             (stage_read.top),
    .left            (stage_read.left),
    .right           (stage_read.right),
    .xlimit          (stage_read.xlimit),
    .row             (stage_read.row),
    .unclamped_row   (stage_read.unclamped_row),
    .read_data       (mb_read_data),
    .edge_column     (mb_edge_cb),
    .next_load       (stage_read.valid && stage_read.line_next_cb),
    .line_read_data  (line_read_data[0]),
    .line_write_data (line_write_data[0]),
    .half            (stage_read.half),
    .current_a       (stage_read.current_a),
    .neighbour_a     (stage_read.neighbour_a),
    .sums            (cb_sums)
  );

  jdec_upsample_chroma u_cr (
    .clk             (clk),
    .advance         (advance),
    .format          (format),
    .load            (stage_read.valid && stage_read.cr),
    .first           (stage_read.first),
    .top             (stage_read.top),
    .left            (stage_read.left),
    .right           (stage_read.right),
    .xlimit          (stage_read.xlimit),
    .row             (stage_read.row),
    .unclamped_row   (stage_read.unclamped_row),
    .read_data       (mb_read_data),
    .edge_column     (mb_edge_cr),
    .next_load       (stage_read.valid && stage_read.line_next_cr),
    .line_read_data  (line_read_data[1]),
    .line_write_data (line_write_data[1]),
    .half            (stage_read.half),
    .current_a       (stage_read.current_a),
    .neighbour_a     (stage_read.neighbour_a),
    .sums            (cr_sums)
  );

  // capture stage: luma word and vertical sums of one beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (op_abort) begin
      capture_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= stage_read.valid && stage_read.beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_read.valid && stage_read.beat) begin
      capture_luma <= mb_read_data;
      capture_cb <= cb_sums;
      capture_cr <= cr_sums;
      capture_tile_last <= stage_read.tile_last;
      capture_frame_first <= stage_read.frame_first;
      capture_frame_last <= stage_read.frame_last;
    end
  end

  jdec_upsample_filter u_filter (
    .format  (format),
    .luma    (capture_luma),
    .cb_sums (capture_cb),
    .cr_sums (capture_cr),
    .pixels  (beat_pixels)
  );

  // port register and skid register
  assign deliver = advance && capture_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_tvalid <= 1'b0;
      pix_tlast <= 1'b0;
      pix_tuser <= 1'b0;
      pix_frame_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!pix_tvalid || pix_tready) begin
      if (skid_valid && !op_abort) begin
        pix_tvalid <= 1'b1;
        pix_tlast <= skid_last;
        pix_tuser <= skid_user;
        pix_frame_last <= skid_frame_last;
      end else begin
        pix_tvalid <= deliver && !op_abort;
        if (deliver && !op_abort) begin
          pix_tlast <= capture_tile_last;
          pix_tuser <= capture_frame_first;
          pix_frame_last <= capture_frame_last;
        end
      end
      skid_valid <= 1'b0;
    end else if (op_abort) begin
      skid_valid <= 1'b0;
    end else if (deliver) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!pix_tvalid || pix_tready) && (skid_valid || deliver)) begin
      pix_tdata <= skid_valid ? skid_data : beat_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver && pix_tvalid && !pix_tready) begin
      skid_data <= beat_pixels;
      skid_last <= capture_tile_last;
      skid_user <= capture_frame_first;
      skid_frame_last <= capture_frame_last;
    end
  end

  // An abort ends the pass once the offered beat, if any, is taken.
  logic abort_pending;
  logic abort_done;

  assign abort_done = abort_pending && (!pix_tvalid || pix_tready);

  always_ff @(posedge clk) begin
    if (!rst_n || op_start) begin
      abort_pending <= 1'b0;
    end else if (op_abort) begin
      abort_pending <= 1'b1;
    end else if (abort_done) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_done <= 1'b0;
    end else begin
      out_done <= (pix_tvalid && pix_tready && pix_frame_last) || abort_done
                  || (op_start && (op_kind == OP_OUTPUT) && empty_frame);
    end
  end

endmodule
