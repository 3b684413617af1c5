// Bitstream front end. Input beats land in a two-entry port buffer, are
// classified byte by byte (stuffing, fill, restart and other markers), packed
// into a refill register and appended to a 128-bit bit window whose top 32
// bits the entropy decoder sees. The window never holds a bit past a marker; after
// a restart marker it waits for restart_take, after scan_stop it discards the
// rest of the packet through bs_tlast.
module jdec_bsfe
  import jdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // bitstream input
  input  logic [63:0] bs_tdata,
  input  logic [7:0]  bs_tkeep,
  input  logic        bs_tlast,
  input  logic        bs_tvalid,
  output logic        bs_tready,

  // operation control
  input  logic        op_start,
  input  op_kind_t    op_kind,
  input  logic        op_abort,
  output logic        bsfe_done,

  // bit window
  output logic [31:0] win_data,
  output logic [5:0]  win_count,
  output logic        win_end,
  output data_end_t   win_end_kind,
  output logic [2:0]  win_rst_index,
  input  logic [5:0]  win_consume,
  input  logic        restart_take,
  input  logic        scan_stop
);

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_RUN = 2'd1,
    MODE_DISCARD = 2'd2
  } mode_t;

  mode_t       mode_q;
  logic        ready_q;
  logic        last_taken_q;
  logic        done_q;

  // port buffer
  logic [1:0][63:0] buf_data_q;
  logic [1:0][7:0]  buf_keep_q;
  logic [1:0]       buf_last_q;
  logic             buf_write_q;
  logic             buf_read_q;
  logic [1:0]       buf_count_q;

  // byte classification
  logic [3:0]  start_q;
  logic        carry_ff_q;
  logic        hold_q;

  // classified beat
  logic        class_valid_q;
  logic [63:0] class_bytes_q;
  logic [7:0]  class_mask_q;
  data_end_t   class_end_q;
  logic [2:0]  class_rst_q;

  // refill register, first byte in bits 63:56
  logic        refill_valid_q;
  logic [63:0] refill_data_q;
  logic [3:0]  refill_bytes_q;
  data_end_t   refill_end_q;
  logic [2:0]  refill_rst_q;

  // bit window, next bit in bit 127, ones past the valid bits
  logic [127:0] window_q;
  logic [7:0]  count_q;
  logic        ended_q;
  data_end_t   end_kind_q;
  logic [2:0]  rst_index_q;

  logic        scan_begin;
  logic        stop_now;
  logic        push;
  logic        pop;
  logic        flush;

  assign scan_begin = op_start && (op_kind == OP_SCAN);
  assign push = bs_tvalid && ready_q;
  assign flush = scan_begin || op_abort || (mode_q != MODE_RUN) || scan_stop;

  // stop handling: done at once if the packet end is already in
  assign stop_now = scan_stop && (mode_q == MODE_RUN) && (last_taken_q || (push && bs_tlast));

  // head beat
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic        head_valid;

  assign head_data = buf_data_q[buf_read_q];
  assign head_keep = buf_keep_q[buf_read_q];
  assign head_last = buf_last_q[buf_read_q];
  assign head_valid = (buf_count_q != 2'd0) && (mode_q == MODE_RUN) && !hold_q;

  // per-byte classification
  logic [7:0] present;
  logic [7:0] is_ff;
  logic [7:0] prev_ff;
  logic [7:0] is_data;
  logic [7:0] is_marker;
  logic [7:0] before_marker;
  logic [7:0] data_mask;
  logic [63:0] out_bytes;
  logic [2:0] marker_pos;
  logic       has_marker;
  logic [7:0] marker_byte;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      present[i] = head_keep[i] && (4'(i) >= start_q);
      is_ff[i] = head_data[8*i +: 8] == 8'hFF;
    end

    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        prev_ff[i] = carry_ff_q;
      end else begin
        prev_ff[i] = is_ff[i-1] && (4'(i) != start_q);
      end
    end

    for (int i = 0; i < 8; i++) begin
      is_data[i] = present[i] && (prev_ff[i] ? (head_data[8*i +: 8] == 8'h00) : !is_ff[i]);
      is_marker[i] = present[i] && prev_ff[i] && (head_data[8*i +: 8] != 8'h00) && !is_ff[i];
      out_bytes[8*i +: 8] = prev_ff[i] ? 8'hFF : head_data[8*i +: 8];
    end

    has_marker = |is_marker;
    marker_pos = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (is_marker[i]) begin
        marker_pos = 3'(i);
      end
    end

    for (int i = 0; i < 8; i++) begin
      before_marker[i] = !has_marker || (3'(i) < marker_pos);
    end
    data_mask = is_data & before_marker;
    marker_byte = head_data[8*marker_pos +: 8];
  end

  // stage handshakes
  logic take;
  logic refill_free;
  logic class_free;
  logic class_fire;
  logic compact_fire;
  logic class_has_data;
  data_end_t head_end;

  // refill at 64 bits or fewer, so that a 31-bit symbol never waits
  assign take = refill_valid_q && (count_q <= 8'd64) && (mode_q == MODE_RUN) && !ended_q;
  assign refill_free = !refill_valid_q || take;
  assign compact_fire = class_valid_q && refill_free;
  assign class_free = !class_valid_q || compact_fire;
  assign class_fire = head_valid && class_free;
  assign pop = class_fire && !has_marker;

  always_comb begin
    if (has_marker) begin
      head_end = (marker_byte[7:3] == 5'b11010) ? END_RESTART : END_MARKER;
    end else if (head_last) begin
      head_end = END_LAST;
    end else begin
      head_end = END_NONE;
    end
  end

  assign class_has_data = (|data_mask) || (head_end != END_NONE);

  // compaction of the classified bytes, first byte on top
  logic [63:0] packed_bytes;
  logic [3:0]  packed_count;

  always_comb begin
    logic [3:0] position;
    packed_bytes = '1;
    position = 4'd0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (class_mask_q[i] && (position[2:0] == 3'(j))) begin
          packed_bytes[63 - 8*j -: 8] = class_bytes_q[8*i +: 8];
        end
      end
      position = position + {3'd0, class_mask_q[i]};
    end
    packed_count = position;
  end

  // window merge, then shift by the bits consumed
  logic [127:0] refill_aligned;
  logic [127:0] merged;
  logic [127:0] shifted;
  logic [7:0]  merged_count;
  logic [8:0]  remaining;

  assign refill_aligned = ~({~refill_data_q, 64'd0} >> count_q[6:0]);
  assign merged = take ? (window_q & refill_aligned) : window_q;
  assign merged_count = take ? (count_q + {1'b0, refill_bytes_q, 3'd0}) : count_q;

  // a walk step's one-bit consume arrives last, so bit 0 steers the last stage
  always_comb begin
    logic [127:0] stage;
    stage = merged;
    if (win_consume[5]) begin
      stage = {stage[95:0], 32'hFFFF_FFFF};
    end
    if (win_consume[4]) begin
      stage = {stage[111:0], 16'hFFFF};
    end
    if (win_consume[3]) begin
      stage = {stage[119:0], 8'hFF};
    end
    if (win_consume[2]) begin
      stage = {stage[123:0], 4'hF};
    end
    if (win_consume[1]) begin
      stage = {stage[125:0], 2'b11};
    end
    if (win_consume[0]) begin
      stage = {stage[126:0], 1'b1};
    end
    shifted = stage;
  end

  assign remaining = {1'b0, merged_count} - {3'd0, win_consume};

  // port buffer and ready
  logic [1:0] count_after;
  logic [2:0] count_assumed;
  logic       ready_next;

  assign count_after = buf_count_q - {1'b0, pop};
  assign count_assumed = {1'b0, count_after} + {2'd0, ready_q};

  always_comb begin
    ready_next = 1'b0;
    if (scan_begin) begin
      ready_next = 1'b1;
    end else if (op_abort) begin
      ready_next = 1'b0;
    end else if (mode_q == MODE_RUN && !scan_stop) begin
      ready_next = (count_assumed <= 3'd1) && !last_taken_q;
    end else if (mode_q == MODE_RUN || mode_q == MODE_DISCARD) begin
      ready_next = !last_taken_q;
    end

    // the beat with bs_tlast closes the packet in the same edge
    if (push && bs_tlast) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign bs_tready = ready_q;

  // port buffer storage
  always_ff @(posedge clk) begin
    if (push) begin
      buf_data_q[buf_write_q] <= bs_tdata;
      buf_keep_q[buf_write_q] <= bs_tkeep;
      buf_last_q[buf_write_q] <= bs_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_write_q <= 1'b0;
      buf_read_q <= 1'b0;
      buf_count_q <= 2'd0;
    end else if (scan_begin || op_abort || (mode_q != MODE_RUN) || scan_stop) begin
      buf_write_q <= 1'b0;
      buf_read_q <= 1'b0;
      buf_count_q <= 2'd0;
    end else begin
      if (push) begin
        buf_write_q <= !buf_write_q;
      end
      if (pop) begin
        buf_read_q <= !buf_read_q;
      end
      buf_count_q <= buf_count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // operation mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      last_taken_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (push && bs_tlast) begin
        last_taken_q <= 1'b1;
      end

      if (scan_begin) begin
        mode_q <= MODE_RUN;
        last_taken_q <= 1'b0;
      end else if (op_abort) begin
        mode_q <= MODE_IDLE;
        done_q <= 1'b1;
      end else if (stop_now) begin
        mode_q <= MODE_IDLE;
        done_q <= 1'b1;
      end else if (scan_stop && mode_q == MODE_RUN) begin
        mode_q <= MODE_DISCARD;
      end else if (mode_q == MODE_DISCARD && (last_taken_q || (push && bs_tlast))) begin
        mode_q <= MODE_IDLE;
        done_q <= 1'b1;
      end
    end
  end

  assign bsfe_done = done_q;

  // classification state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 4'd0;
      carry_ff_q <= 1'b0;
      hold_q <= 1'b0;
    end else if (flush) begin
      start_q <= 4'd0;
      carry_ff_q <= 1'b0;
      hold_q <= 1'b0;
    end else if (restart_take) begin
      hold_q <= 1'b0;
    end else if (class_fire) begin
      if (has_marker) begin
        start_q <= {1'b0, marker_pos} + 4'd1;
        carry_ff_q <= 1'b0;
        hold_q <= 1'b1;
      end else begin
        start_q <= 4'd0;
        carry_ff_q <= is_ff[7];
        hold_q <= head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid_q <= 1'b0;
    end else if (flush) begin
      class_valid_q <= 1'b0;
    end else if (class_fire) begin
      class_valid_q <= class_has_data;
    end else if (compact_fire) begin
      class_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (class_fire) begin
      class_bytes_q <= out_bytes;
      class_mask_q <= data_mask;
      class_end_q <= head_end;
      class_rst_q <= marker_byte[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid_q <= 1'b0;
    end else if (flush) begin
      refill_valid_q <= 1'b0;
    end else if (compact_fire) begin
      refill_valid_q <= 1'b1;
    end else if (take) begin
      refill_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compact_fire) begin
      refill_data_q <= packed_bytes;
      refill_bytes_q <= packed_count;
      refill_end_q <= class_end_q;
      refill_rst_q <= class_rst_q;
    end
  end

  // bit window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= '1;
      count_q <= 8'd0;
      ended_q <= 1'b0;
      end_kind_q <= END_NONE;
      rst_index_q <= 3'd0;
    end else if (flush || restart_take) begin
      window_q <= '1;
      count_q <= 8'd0;
      ended_q <= 1'b0;
      end_kind_q <= END_NONE;
      rst_index_q <= 3'd0;
    end else begin
      window_q <= shifted;
      // a consume past the count only follows a decode error
      count_q <= remaining[8] ? 8'd0 : remaining[7:0];
      if (take && refill_end_q != END_NONE) begin
        ended_q <= 1'b1;
        end_kind_q <= refill_end_q;
        rst_index_q <= refill_rst_q;
      end
    end
  end

  assign win_data = window_q[127:96];
  assign win_count = (count_q >= 8'd32) ? 6'd32 : count_q[5:0];
  assign win_end = ended_q && (count_q <= 8'd32);
  assign win_end_kind = end_kind_q;
  assign win_rst_index = rst_index_q;

endmodule
