// Entropy decoder. A symbol takes two cycles: the length compare registers the
// value index into the AC value memory, then the value decides the window
// shift and the coefficient. Coefficient values are finished in two further
// stages (extend, then predictor and Al scaling) and written into one of two
// working registers. In a refinement scan each register queues its next two
// blocks and their beats are read at once; a beat that the register still
// needs waits in a load queue until the block before it has been written
// back, so that block changes cost no cycle. Refinement scans walk the
// nonzero mask of the working register, one correction bit per cycle.
module jdec_entropy
  import jdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // operation control and tables
  input  logic         op_start,
  input  op_kind_t     op_kind,
  input  logic         op_abort,
  input  scan_cfg_t    scan_cfg,
  input  huff_codes_t  huff_codes,
  input  dc_values_t   dc_values,

  // AC value memory port, used while idle
  input  logic         acv_request,
  input  logic         acv_write,
  input  logic [7:0]   acv_index,
  input  logic [31:0]  acv_write_data,
  output logic [31:0]  acv_read_data,

  // bit window
  input  logic [31:0]  win_data,
  input  logic [5:0]   win_count,
  input  logic         win_end,
  input  data_end_t    win_end_kind,
  input  logic [2:0]   win_rst_index,
  output logic [5:0]   win_consume,
  output logic         restart_take,
  output logic         scan_stop,

  // blocks from the cache
  input  logic         eb_valid,
  output logic         eb_ready,
  input  logic [6:0]   eb_slot,
  input  logic [1:0]   eb_comp,
  input  logic         eb_mcu_last,
  input  logic         eb_scan_last,

  // working register loads
  output logic         ld_valid,
  input  logic         ld_ready,
  output logic [6:0]   ld_slot,
  output logic [2:0]   ld_beat,
  output logic         ld_tag,
  input  logic         ld_data_valid,
  input  logic [2:0]   ld_data_beat,
  input  logic         ld_data_tag,
  input  logic [127:0] ld_data,

  // write-back
  output logic         st_valid,
  input  logic         st_ready,
  output logic [6:0]   st_slot,
  output logic [2:0]   st_beat,
  output logic [127:0] st_data,
  output logic         sb_valid,
  input  logic         sb_ready,
  output logic [6:0]   sb_slot,
  output logic [2:0]   sb_first,
  output logic [2:0]   sb_last,
  output logic         sb_empty,
  output logic [7:0]   sb_mask,
  output logic         ent_finished,

  // scan result
  output logic         ent_done,
  output error_cause_t ent_error,
  output logic [23:0]  ent_blocks
);

  typedef enum logic [1:0] {
    SCAN_DC_FIRST = 2'd0,
    SCAN_DC_REFINE = 2'd1,
    SCAN_AC_FIRST = 2'd2,
    SCAN_AC_REFINE = 2'd3
  } scan_kind_t;

  typedef enum logic [2:0] {
    D_IDLE = 3'd0,
    D_RUN = 3'd1,
    D_SYMBOL = 3'd2,
    D_WALK = 3'd3,
    D_RESTART = 3'd4,
    D_STOP = 3'd5,
    D_FINISH = 3'd6
  } decode_state_t;

  typedef enum logic [2:0] {
    X_NONE = 3'd0,
    X_DC_FIRST = 3'd1,
    X_DC_REFINE = 3'd2,
    X_AC_FIRST = 3'd3,
    X_NEW = 3'd4,
    X_CORRECT = 3'd5,
    X_RUN = 3'd6
  } write_kind_t;

  // scan parameters, taken at the start
  scan_kind_t  kind_q;
  logic [5:0]  ss_q;
  logic [5:0]  se_q;
  logic [3:0]  al_q;
  logic [15:0] plus_q;
  logic [15:0] minus_q;
  logic [15:0] below_q;
  logic [63:0] from_ss_q;
  logic [63:0] to_se_q;
  logic [1:0]  ac_lane_q;
  logic [2:0]  fetch_first_q;
  logic [2:0]  fetch_last_q;
  logic [7:0]  band_beats_q;

  logic        ac_scan;
  logic        refine_scan;

  assign ac_scan = kind_q[1];
  assign refine_scan = kind_q[0];

  // decoder state
  decode_state_t state_q;
  logic        dec_ptr_q;
  logic        mid_q;
  logic [6:0]  k_q;
  logic [63:0] from_k_q;
  logic [6:0]  target_q;
  logic        band_end_q;
  logic        place_q;
  logic        sign_q;
  logic [14:0] run_q;
  logic        run_pending_q;
  logic [2:0][15:0] predictor_q;
  logic [15:0] mcu_count_q;
  logic [2:0]  restart_index_q;
  logic        error_q;
  logic        dropped_q;
  error_cause_t cause_q;
  logic [23:0] blocks_q;
  logic        stop_q;
  logic        finished_q;
  logic        done_q;

  // Blocks alternate between the two working registers. A register takes its
  // next blocks (incoming, two entries in a refinement scan and one in a
  // first scan) while it still holds the current one. Their beats are read in
  // block order, and each loads once the register no longer needs that beat.
  logic [1:0][1:0]       inc_valid_q;
  logic [1:0][1:0]       inc_read_q;
  logic [1:0][1:0][6:0]  inc_slot_q;
  logic [1:0][1:0][1:0]  inc_comp_q;
  logic [1:0][1:0]       inc_mcu_last_q;
  logic [1:0][1:0]       inc_scan_last_q;
  logic [1:0]            inc_head_q;
  logic [1:0]            inc_tail_q;
  logic [1:0]            inc_fetch_q;
  logic [1:0][2:0]       request_beat_q;
  logic [1:0][3:0]       loaded_q;
  logic                  fill_ptr_q;
  logic                  fetch_ptr_q;
  logic [3:0]            outstanding_q;

  // current block of each register
  logic [1:0]       cur_valid_q;
  logic [1:0]       cur_ready_q;
  logic [1:0]       settle_q;
  logic [1:0][6:0]  slot_q;
  logic [1:0][1:0]  comp_q;
  logic [1:0]       mcu_last_q;
  logic [1:0]       scan_last_q;
  logic [1:0][7:0]  hold_q;
  logic [1:0][7:0]  passed_q;
  logic [1:0][7:0]  settled_q;
  logic [1:0][7:0]  modified_q;
  logic [1:0]       written_q;
  logic [1:0][2:0]  beat_low_q;
  logic [1:0][2:0]  beat_high_q;

  // write-back of each register's ended block
  logic [1:0]       wb_valid_q;
  logic [1:0]       wb_ready_q;
  logic [1:0][6:0]  wb_slot_q;
  logic [1:0][7:0]  wb_mask_q;
  logic [1:0][2:0]  wb_first_q;
  logic [1:0][2:0]  wb_last_q;
  logic [1:0]       wb_empty_q;
  logic [1:0][7:0]  copied_q;
  logic             copy_ptr_q;

  // Written-back beats wait here for the cache.
  localparam int STAGE_BEATS = 4;
  localparam int SEAL_ENTRIES = 4;

  // Read beats that the register cannot take yet wait in the load queue.
  // Every read in flight has an entry set aside, and six entries keep one
  // read a cycle going over the four-cycle read.
  localparam int QUEUE_BEATS = 6;

  logic [QUEUE_BEATS-1:0][127:0] queue_data_q;
  logic [QUEUE_BEATS-1:0]        queue_tag_q;
  logic [QUEUE_BEATS-1:0][2:0]   queue_beat_q;
  logic [2:0]       queue_write_q;
  logic [2:0]       queue_read_q;
  logic [2:0]       queue_count_q;

  logic [STAGE_BEATS-1:0][127:0] stage_data_q;
  logic [STAGE_BEATS-1:0][6:0]   stage_slot_q;
  logic [STAGE_BEATS-1:0][2:0]   stage_beat_q;
  logic [1:0]       stage_write_q;
  logic [1:0]       stage_read_q;
  logic [2:0]       stage_count_q;
  logic [6:0]       copies_q;
  logic [6:0]       stores_q;

  logic [SEAL_ENTRIES-1:0][6:0] seal_slot_q;
  logic [SEAL_ENTRIES-1:0][2:0] seal_first_q;
  logic [SEAL_ENTRIES-1:0][2:0] seal_last_q;
  logic [SEAL_ENTRIES-1:0]      seal_empty_q;
  logic [SEAL_ENTRIES-1:0][7:0] seal_mask_q;
  logic [SEAL_ENTRIES-1:0][6:0] seal_mark_q;
  logic [1:0]       seal_write_q;
  logic [1:0]       seal_read_q;
  logic [2:0]       seal_count_q;

  logic             copy;
  logic [2:0]       copy_beat;

  // table selection
  logic [2:0]       table_q;
  logic [15:0][15:0] mincode_q;
  logic [15:0]      nonempty_q;
  logic [11:0][3:0] dc_table_values_q;

  // lookup results
  logic             found_q;
  logic [4:0]       length_q;
  logic [7:0]       index_q;
  logic [15:0]      mincode_win_q;
  logic [16:0]      limit_win_q;

  // write pipeline
  write_kind_t      x_kind_q;
  logic             x_tag_q;
  logic [5:0]       x_index_q;
  logic [15:0]      x_bits_q;
  logic [3:0]       x_size_q;
  logic [1:0]       x_comp_q;
  write_kind_t      y_kind_q;
  logic             y_tag_q;
  logic [5:0]       y_index_q;
  logic [15:0]      y_value_q;
  logic [1:0]       y_comp_q;
  logic [6:0]       x_slot_q;
  logic [6:0]       y_slot_q;
  logic             y_bit_q;
  logic             y_carry_q;

  // DC result queue
  logic [3:0][6:0]  dc_slot_q;
  logic [3:0][15:0] dc_value_q;
  logic [2:0]       dc_push_ptr_q;
  logic [2:0]       dc_store_ptr_q;
  logic [2:0]       dc_seal_ptr_q;
  logic             dc_push;
  logic             dc_store;
  logic             dc_seal;
  logic [2:0]       dc_count;
  logic [2:0]       dc_pending;
  logic             dc_room;

  logic scan_begin;
  logic running;

  assign scan_begin = op_start && (op_kind == OP_SCAN);
  assign running = (state_q != D_IDLE);

  // A scan with no block offers none, so it goes straight to the stop and
  // discards its packet there. The cache's walk makes the same test.
  logic scan_empty;

  assign scan_empty = (scan_cfg.cols == 16'd0) || (scan_cfg.rows == 16'd0) || (scan_cfg.count == 2'd0);

  // band thermometers
  logic [63:0] from_ss_next;
  logic [63:0] to_se_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      from_ss_next[i] = 6'(i) >= scan_cfg.ss;
      to_se_next[i] = 6'(i) <= scan_cfg.se;
    end
  end

  // working registers
  logic [1:0][7:0]   wreg_clear;
  logic [1:0]        wreg_load;
  logic [2:0]        load_beat;
  logic [127:0]      load_data;
  logic [1:0]        wreg_write;
  logic [5:0]        wreg_write_index;
  logic [15:0]       wreg_write_data;
  logic [1:0][2:0]   wreg_read_beat;
  logic [1:0][127:0] wreg_read_data;
  logic [1:0][63:0]  wreg_nonzero;

  for (genvar i = 0; i < 2; i++) begin : g_wreg
    logic working_register_clock_enable;
    logic working_register_clk;

    assign working_register_clock_enable = (|wreg_clear[i]) || wreg_load[i] || wreg_write[i];

    jdec_clock_gate u_working_register_clock_gate (
      .clk         (clk),
      .enable      (working_register_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (working_register_clk)
    );

    jdec_entropy_wreg u_wreg (
      .clk         (working_register_clk),
      .clear       (wreg_clear[i]),
      .load        (wreg_load[i]),
      .load_beat   (load_beat),
      .load_data   (load_data),
      .write       (wreg_write[i]),
      .write_index (wreg_write_index),
      .write_data  (wreg_write_data),
      .read_beat   (wreg_read_beat[i]),
      .read_data   (wreg_read_data[i]),
      .nonzero     (wreg_nonzero[i])
    );

    // a copy takes the read port only when no correction reads this register
    assign wreg_read_beat[i] = (copy && copy_ptr_q == 1'(i)) ? copy_beat : x_index_q[5:3];
  end

  logic [127:0] x_beat;
  logic [15:0]  x_coef;

  assign x_beat = wreg_read_data[x_tag_q];
  assign x_coef = x_beat[16*x_index_q[2:0] +: 16];

  logic        cur_ready;
  logic [63:0] cur_mask;

  assign cur_ready = cur_ready_q[dec_ptr_q];
  assign cur_mask = wreg_nonzero[dec_ptr_q];

  // window levels
  logic win_full;
  logic win_bit;

  assign win_full = win_count[5] || win_end;
  assign win_bit = (win_count != 6'd0) || win_end;

  // Huffman table of the block decoded next cycle
  logic       table_ptr;
  logic [2:0] table_next;

  assign table_ptr = dec_ptr_q ^ (state_q == D_SYMBOL);

  always_comb begin
    if (ac_scan) begin
      table_next = {1'b1, scan_cfg.ac_table[0]};
    end else begin
      table_next = {1'b0, scan_cfg.dc_table[0]};
      for (int c = 1; c < 3; c++) begin
        if (comp_q[table_ptr] == 2'(c)) begin
          table_next = {1'b0, scan_cfg.dc_table[c]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    table_q <= table_next;
    dc_table_values_q <= dc_values[table_next[1:0]];
    mincode_q <= huff_codes.mincode[table_next];
    for (int l = 0; l < 16; l++) begin
      nonempty_q[l] <= |huff_codes.count[table_next][l];
    end
  end

  // length compare and value index
  logic        found;
  logic [4:0]  length;
  logic [7:0]  index;
  logic [15:0] mincode_win;
  logic [16:0] limit_win;

  jdec_entropy_lookup u_lookup (
    .window      (win_data[31:16]),
    .mincode     (mincode_q),
    .nonempty    (nonempty_q),
    .count       (huff_codes.count[table_q]),
    .below       (huff_codes.below[table_q]),
    .found       (found),
    .length      (length),
    .index       (index),
    .mincode_win (mincode_win),
    .limit_win   (limit_win)
  );

  always_ff @(posedge clk) begin
    found_q <= found;
    length_q <= length;
    index_q <= index;
    mincode_win_q <= mincode_win;
    limit_win_q <= limit_win;
  end

  // AC value memory
  logic        value_enable;
  logic        value_write;
  logic [7:0]  value_address;
  logic [31:0] value_read;

  assign value_enable = running ? (ac_scan && (state_q == D_RUN || state_q == D_WALK)) : acv_request;
  assign value_write = !running && acv_write;
  assign value_address = running ? index : acv_index;

  logic ac_values_clock_enable;
  logic ac_values_clk;

  assign ac_values_clock_enable = value_enable;

  jdec_clock_gate u_ac_values_clock_gate (
    .clk         (clk),
    .enable      (ac_values_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (ac_values_clk)
  );

  jdec_sram_256x32 u_values (
    .clk        (ac_values_clk),
    .enable     (value_enable),
    .write      (value_write),
    .address    (value_address),
    .write_data (acv_write_data),
    .read_data  (value_read)
  );

  assign acv_read_data = value_read;

  // symbol cycle
  logic [7:0]  symbol;
  logic [3:0]  run_length;
  logic [3:0]  size;
  logic [3:0]  dc_size;
  logic [15:0] after_code;
  logic [15:0] code_offset;
  logic        code_ok;
  logic [5:0]  consume_size;
  logic [5:0]  consume_run;
  logic [5:0]  consume_sign;
  logic [5:0]  consume_dc;
  logic [5:0]  symbol_consume;
  logic        code_short;
  logic        extra_short;
  logic [5:0]  room;
  logic        is_eob;
  logic        is_zrl;

  assign symbol = value_read[8*ac_lane_q +: 8];
  assign run_length = symbol[7:4];
  assign size = symbol[3:0];
  always_comb begin
    dc_size = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (index_q[3:0] == 4'(i)) begin
        dc_size = dc_table_values_q[i];
      end
    end
  end
  assign after_code = 16'(win_data >> (5'd16 - length_q));
  assign code_offset = win_data[31:16] - mincode_win_q;
  assign is_eob = (size == 4'd0) && (run_length != 4'd15);
  assign is_zrl = (size == 4'd0) && (run_length == 4'd15);
  assign room = se_q - k_q[5:0];

  always_comb begin
    code_ok = found_q && ({1'b0, code_offset} < limit_win_q);
    if (!ac_scan) begin
      code_ok = code_ok && (index_q < 8'd12);
    end

  end

  // the sums are formed beside the symbol decode, which only selects one
  assign consume_size = {1'b0, length_q} + {2'd0, size};
  assign consume_run = {1'b0, length_q} + {2'd0, run_length};
  assign consume_sign = {1'b0, length_q} + 6'd1;
  assign consume_dc = {1'b0, length_q} + {2'd0, dc_size};

  always_comb begin
    case (kind_q)
      SCAN_DC_FIRST: symbol_consume = consume_dc;
      SCAN_AC_FIRST: symbol_consume = is_zrl ? {1'b0, length_q} : (is_eob ? consume_run : consume_size);
      default: symbol_consume = is_zrl ? {1'b0, length_q} : (is_eob ? consume_run : consume_sign);
    endcase
  end

  assign code_short = win_end && ({1'b0, length_q} > win_count);
  assign extra_short = win_end && (symbol_consume > win_count);

  // blocks inside an end-of-band run
  logic in_run;

  assign in_run = ac_scan && !mid_q && ((run_q != 15'd0) || run_pending_q);

  // refinement walk over the nonzero mask
  logic        walk_start;
  logic [63:0] walk_from;
  logic [6:0]  walk_target;
  logic        walk_band_end;
  logic [63:0] walk_to_target;
  logic [63:0] walk_masked;
  logic [63:0] walk_prefix;
  logic [63:0] walk_past;
  logic [63:0] walk_first;
  logic        walk_any;
  logic        walk_more;
  logic [5:0]  walk_position;
  logic [63:0] rest_masked;

  always_comb begin
    logic running_or;
    running_or = 1'b0;
    for (int i = 0; i < 64; i++) begin
      running_or = running_or | walk_masked[i];
      walk_prefix[i] = running_or;
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      walk_to_target[i] = 7'(i) <= walk_target;
    end
    walk_masked = cur_mask & walk_from & walk_to_target & to_se_q;

    walk_past = {walk_prefix[62:0], 1'b0};
    walk_any = walk_prefix[63];
    walk_first = walk_masked & ~walk_past;
    walk_more = |(walk_masked & walk_past);

    walk_position = 6'd0;
    for (int i = 0; i < 64; i++) begin
      walk_position = walk_position | ({6{walk_first[i]}} & 6'(i));
    end
  end

  assign walk_start = (state_q == D_RUN) && !error_q && cur_ready && (kind_q == SCAN_AC_REFINE) && in_run;
  assign walk_from = walk_start ? from_ss_q : from_k_q;
  assign walk_target = walk_start ? {1'b0, se_q} : target_q;
  assign walk_band_end = walk_start || band_end_q;
  assign rest_masked = cur_mask & from_k_q & to_se_q;

  // next positions after a refinement symbol
  logic [63:0] after_target;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      after_target[i] = 7'(i) > walk_target;
    end
  end

  // block-level events
  logic restart_due;

  assign restart_due = (scan_cfg.restart_interval != 16'd0) && mcu_last_q[dec_ptr_q]
                       && ((mcu_count_q + 16'd1) == scan_cfg.restart_interval);

  // decoder step
  decode_state_t state_next;
  logic          block_end;
  logic          error_now;
  error_cause_t  cause_now;
  logic          run_take;
  logic          run_load;
  logic [5:0]    consume;
  logic          take_restart;
  write_kind_t   x_kind_next;
  logic [5:0]    x_index_next;
  logic [15:0]   x_bits_next;
  logic [3:0]    x_size_next;
  logic [6:0]    k_next;
  logic [63:0]   from_k_next;
  logic [6:0]    target_next;
  logic          band_end_next;
  logic          place_next;
  logic          sign_next;
  logic          mid_next;
  logic          walk_step;
  logic          place_end;
  logic          next_ready;

  always_comb begin
    state_next = state_q;
    block_end = 1'b0;
    error_now = 1'b0;
    cause_now = CAUSE_NONE;
    run_take = 1'b0;
    run_load = 1'b0;
    consume = 6'd0;
    take_restart = 1'b0;
    x_kind_next = X_NONE;
    x_index_next = 6'd0;
    x_bits_next = after_code;
    x_size_next = 4'd0;
    k_next = k_q;
    from_k_next = from_k_q;
    target_next = target_q;
    band_end_next = band_end_q;
    place_next = place_q;
    sign_next = sign_q;
    mid_next = mid_q;
    walk_step = 1'b0;
    place_end = 1'b0;

    case (state_q)
      D_RUN: begin
        if (!error_q && cur_ready && (ac_scan || dc_room)) begin
          case (kind_q)
            SCAN_DC_REFINE: begin
              if (win_bit) begin
                if (win_count == 6'd0) begin
                  error_now = 1'b1;
                  cause_now = CAUSE_DATA_END;
                end else begin
                  consume = 6'd1;
                  block_end = 1'b1;
                  x_kind_next = X_DC_REFINE;
                  x_bits_next = {win_data[31], 15'd0};
                end
              end
            end
            SCAN_AC_FIRST: begin
              if (in_run) begin
                run_take = 1'b1;
                block_end = 1'b1;
              end else if (win_full) begin
                state_next = D_SYMBOL;
                mid_next = 1'b1;
              end
            end
            SCAN_AC_REFINE: begin
              if (in_run) begin
                run_take = 1'b1;
                mid_next = 1'b1;
                walk_step = 1'b1;
              end else if (win_full) begin
                state_next = D_SYMBOL;
                mid_next = 1'b1;
              end
            end
            default: begin
              if (win_full) begin
                state_next = D_SYMBOL;
                mid_next = 1'b1;
              end
            end
          endcase
        end
      end

      D_SYMBOL: begin
        consume = symbol_consume;
        if (extra_short) begin
          error_now = 1'b1;
          cause_now = CAUSE_DATA_END;
        end

        case (kind_q)
          SCAN_AC_FIRST: begin
            if (is_eob) begin
              block_end = 1'b1;
              if (run_length != 4'd0) begin
                run_load = 1'b1;
                x_kind_next = X_RUN;
                x_size_next = run_length;
              end
            end else if (is_zrl) begin
              if (room < 6'd15) begin
                error_now = 1'b1;
                cause_now = CAUSE_BAD_CODE;
              end
              block_end = (room == 6'd15);
              k_next = k_q + 7'd16;
              state_next = D_RUN;
            end else begin
              if ({2'd0, run_length} > room) begin
                error_now = 1'b1;
                cause_now = CAUSE_BAD_CODE;
              end
              block_end = ({2'd0, run_length} == room);
              x_kind_next = X_AC_FIRST;
              x_index_next = k_q[5:0] + {2'd0, run_length};
              x_size_next = size;
              k_next = k_q + {3'd0, run_length} + 7'd1;
              state_next = D_RUN;
            end
          end
          SCAN_AC_REFINE: begin
            if (is_eob) begin
              if (run_length != 4'd0) begin
                run_load = 1'b1;
                x_kind_next = X_RUN;
                x_size_next = run_length;
              end
              if (|rest_masked) begin
                state_next = D_WALK;
                target_next = {1'b0, se_q};
                band_end_next = 1'b1;
              end else begin
                block_end = 1'b1;
              end
            end else begin
              if (size > 4'd1) begin
                error_now = 1'b1;
                cause_now = CAUSE_BAD_CODE;
              end
              state_next = D_WALK;
              target_next = k_q + {3'd0, run_length};
              band_end_next = 1'b0;
              place_next = !is_zrl;
              sign_next = after_code[15];
            end
          end
          default: begin
            block_end = 1'b1;
            x_kind_next = X_DC_FIRST;
            x_size_next = dc_size;
          end
        endcase

        // a code past the data end, a bad code and a run past Se come
        // before extra bits past the data end
        if (code_short) begin
          error_now = 1'b1;
          cause_now = CAUSE_DATA_END;
        end else if (!code_ok) begin
          error_now = 1'b1;
          cause_now = CAUSE_BAD_CODE;
        end
      end

      D_WALK: begin
        if (!error_q) begin
          walk_step = 1'b1;
        end
      end

      D_RESTART: begin
        if (!error_q && x_kind_q == X_NONE && y_kind_q == X_NONE) begin
          if (!win_end) begin
            consume = win_count;
          end else if (win_end_kind == END_RESTART && win_rst_index == restart_index_q) begin
            take_restart = 1'b1;
            state_next = D_RUN;
          end else begin
            error_now = 1'b1;
            cause_now = CAUSE_RESTART;
          end
        end
      end

      default: begin
      end
    endcase

    // one walk step: a correction bit for the next nonzero coefficient, or
    // the target zero coefficient when none lies before it
    if (walk_step) begin
      if (walk_any) begin
        if (win_bit) begin
          if (win_count == 6'd0) begin
            error_now = 1'b1;
            cause_now = CAUSE_DATA_END;
          end else begin
            consume = 6'd1;
            if (win_data[31]) begin
              x_kind_next = X_CORRECT;
              x_index_next = walk_position;
            end
            from_k_next = walk_past;
            target_next = walk_target + 7'd1;
            band_end_next = walk_band_end;
            state_next = D_WALK;
            block_end = walk_band_end && !walk_more;
          end
        end else begin
          from_k_next = walk_from;
          target_next = walk_target;
          band_end_next = walk_band_end;
          state_next = D_WALK;
        end
      end else if (walk_band_end) begin
        block_end = 1'b1;
      end else if (walk_target > {1'b0, se_q}) begin
        error_now = 1'b1;
        cause_now = CAUSE_BAD_CODE;
      end else begin
        if (place_q) begin
          x_kind_next = X_NEW;
          x_index_next = walk_target[5:0];
          x_bits_next = {sign_q, 15'd0};
        end
        k_next = walk_target + 7'd1;
        from_k_next = after_target;
        if (walk_target == {1'b0, se_q}) begin
          block_end = 1'b1;
          place_end = 1'b1;
        end else if (win_full) begin
          // this cycle's lookup already saw the window after the last bit
          state_next = D_SYMBOL;
        end else begin
          state_next = D_RUN;
        end
      end
    end

    // end of a block
    if (block_end) begin
      mid_next = 1'b0;
      k_next = {1'b0, ss_q};
      from_k_next = from_ss_q;
      if (scan_last_q[dec_ptr_q]) begin
        state_next = D_STOP;
      end else if (restart_due) begin
        state_next = D_RESTART;
      end else if (place_end && next_ready && win_full) begin
        // This cycle's lookup already saw the next block's first code, so
        // the block change costs no cycle.
        state_next = D_SYMBOL;
        mid_next = 1'b1;
      end else begin
        state_next = D_RUN;
      end
    end

    if (error_now) begin
      state_next = D_STOP;
      x_kind_next = X_NONE;
    end
  end

  assign win_consume = consume;

  // decoder registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= D_IDLE;
      dec_ptr_q <= 1'b0;
      mid_q <= 1'b0;
      run_pending_q <= 1'b0;
      mcu_count_q <= 16'd0;
      restart_index_q <= 3'd0;
      error_q <= 1'b0;
      cause_q <= CAUSE_NONE;
      stop_q <= 1'b0;
      finished_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      stop_q <= 1'b0;
      done_q <= 1'b0;
      if (op_abort) begin
        // the registers wait for every unit's done, an aborted scan's too
        state_q <= D_IDLE;
        run_pending_q <= 1'b0;
        error_q <= 1'b0;
        cause_q <= CAUSE_NONE;
        finished_q <= 1'b0;
        done_q <= 1'b1;
      end else if (scan_begin) begin
        state_q <= scan_empty ? D_STOP : D_RUN;
        dec_ptr_q <= 1'b0;
        mid_q <= 1'b0;
        run_pending_q <= 1'b0;
        mcu_count_q <= 16'd0;
        restart_index_q <= 3'd0;
        error_q <= 1'b0;
        cause_q <= CAUSE_NONE;
        finished_q <= 1'b0;
      end else if (running) begin
        if (state_q == D_STOP) begin
          if (inc_valid_q == '0 && cur_valid_q == 2'b00 && queue_count_q == 3'd0 && settle_q == 2'b00 && wb_valid_q == 2'b00
              && stage_count_q == 3'd0 && seal_count_q == 3'd0 && outstanding_q == 4'd0 && dropped_q == error_q
              && x_kind_q == X_NONE && y_kind_q == X_NONE && dc_seal_ptr_q == dc_push_ptr_q) begin
            state_q <= D_FINISH;
            stop_q <= 1'b1;
            finished_q <= 1'b1;
          end
        end else if (state_q == D_FINISH) begin
          state_q <= D_IDLE;
          done_q <= 1'b1;
        end else begin
          state_q <= state_next;
        end

        mid_q <= mid_next;
        if (block_end) begin
          dec_ptr_q <= !dec_ptr_q;
          if (restart_due) begin
            mcu_count_q <= 16'd0;
          end else if (mcu_last_q[dec_ptr_q]) begin
            mcu_count_q <= mcu_count_q + 16'd1;
          end
        end

        if (run_load) begin
          run_pending_q <= 1'b1;
        end else if (x_kind_q == X_RUN) begin
          run_pending_q <= 1'b0;
        end

        if (take_restart) begin
          restart_index_q <= restart_index_q + 3'd1;
          run_pending_q <= 1'b0;
        end

        if (error_now && !error_q) begin
          error_q <= 1'b1;
          cause_q <= cause_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_begin) begin
      k_q <= {1'b0, scan_cfg.ss};
      from_k_q <= from_ss_next;
    end else begin
      k_q <= k_next;
      from_k_q <= from_k_next;
    end
    target_q <= target_next;
    band_end_q <= band_end_next;
    place_q <= place_next;
    sign_q <= sign_next;
  end

  assign restart_take = take_restart;
  assign scan_stop = stop_q;
  assign ent_finished = finished_q;
  assign ent_done = done_q;
  assign ent_error = cause_q;
  assign ent_blocks = blocks_q;

  // scan parameters
  logic scan_parameters_clock_enable;
  logic scan_parameters_clk;

  assign scan_parameters_clock_enable = scan_begin;

  jdec_clock_gate u_scan_parameters_clock_gate (
    .clk         (clk),
    .enable      (scan_parameters_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (scan_parameters_clk)
  );

  always_ff @(posedge scan_parameters_clk) begin
    if (scan_begin) begin
      kind_q <= scan_kind_t'({scan_cfg.ss != 6'd0, scan_cfg.ah != 4'd0});
      ss_q <= scan_cfg.ss;
      se_q <= scan_cfg.se;
      al_q <= scan_cfg.al;
      plus_q <= 16'd1 << scan_cfg.al;
      minus_q <= 16'hFFFF << scan_cfg.al;
      below_q <= ~(16'hFFFF << scan_cfg.al);
      from_ss_q <= from_ss_next;
      to_se_q <= to_se_next;
      ac_lane_q <= scan_cfg.ac_table[0];
      fetch_first_q <= scan_cfg.ss[5:3];
      fetch_last_q <= scan_cfg.se[5:3];
      for (int j = 0; j < 8; j++) begin
        band_beats_q[j] <= (3'(j) >= scan_cfg.ss[5:3]) && (3'(j) <= scan_cfg.se[5:3]);
      end
    end
  end

  // end-of-band run
  logic [15:0] x_raw;
  logic [15:0] x_extended;
  logic        x_negative;
  logic [14:0] x_run_length;

  assign x_raw = (x_size_q == 4'd0) ? 16'd0 : (x_bits_q >> (5'd16 - {1'b0, x_size_q}));
  assign x_extended = (x_bits_q[15] || x_size_q == 4'd0) ? x_raw : ~(~x_bits_q >> (5'd16 - {1'b0, x_size_q}));
  assign x_negative = !x_bits_q[15] && (x_size_q != 4'd0);
  assign x_run_length = ((15'd1 << x_size_q) | x_raw[14:0]) - 15'd1;

  always_ff @(posedge clk) begin
    if (scan_begin || take_restart) begin
      run_q <= 15'd0;
    end else if (x_kind_q == X_RUN) begin
      run_q <= x_run_length - {14'd0, run_take};
    end else if (run_take) begin
      run_q <= run_q - 15'd1;
    end
  end

  // write pipeline: extend, then scale and write
  always_ff @(posedge clk) begin
    if (!rst_n || op_abort || scan_begin) begin
      x_kind_q <= X_NONE;
      y_kind_q <= X_NONE;
    end else begin
      x_kind_q <= x_kind_next;
      y_kind_q <= (x_kind_q == X_RUN) ? X_NONE : x_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    x_tag_q <= dec_ptr_q;
    x_slot_q <= slot_q[dec_ptr_q];
    y_slot_q <= x_slot_q;
    y_bit_q <= x_bits_q[15];
    x_index_q <= x_index_next;
    x_bits_q <= x_bits_next;
    x_size_q <= x_size_next;
    x_comp_q <= comp_q[dec_ptr_q];

    y_tag_q <= x_tag_q;
    y_index_q <= x_index_q;
    y_comp_q <= x_comp_q;
    case (x_kind_q)
      X_DC_FIRST, X_AC_FIRST: y_value_q <= x_extended;
      X_NEW: y_value_q <= x_bits_q[15] ? plus_q : minus_q;
      default: y_value_q <= x_coef;
    endcase
    y_carry_q <= x_negative && (x_kind_q == X_DC_FIRST || x_kind_q == X_AC_FIRST);
  end

  logic        magnitude_bit;
  logic [15:0] dc_predictor;
  logic [15:0] dc_sum;
  logic [15:0] ac_value;

  always_comb begin
    dc_predictor = predictor_q[0];
    if (y_comp_q == 2'd1) begin
      dc_predictor = predictor_q[1];
    end else if (y_comp_q == 2'd2) begin
      dc_predictor = predictor_q[2];
    end
  end

  assign dc_sum = dc_predictor + y_value_q + {15'd0, y_carry_q};
  assign ac_value = y_value_q + {15'd0, y_carry_q};

  // bit Al of the magnitude: for a negative value, the inverted bit unless
  // a lower bit is set, as in the negation's carry
  assign magnitude_bit = y_value_q[15] ? (((y_value_q & plus_q) == 16'd0) != ((y_value_q & below_q) == 16'd0))
                                       : ((y_value_q & plus_q) != 16'd0);

  always_comb begin
    case (y_kind_q)
      X_DC_FIRST: wreg_write_data = dc_sum << al_q;
      X_AC_FIRST: wreg_write_data = ac_value << al_q;
      X_CORRECT: wreg_write_data = magnitude_bit ? y_value_q : (y_value_q + (y_value_q[15] ? minus_q : plus_q));
      X_DC_REFINE: wreg_write_data = y_bit_q ? (y_value_q | plus_q) : y_value_q;
      default: wreg_write_data = y_value_q;
    endcase
  end

  assign wreg_write_index = y_index_q;

  always_ff @(posedge clk) begin
    if (scan_begin || take_restart) begin
      predictor_q <= '0;
    end else if (y_kind_q == X_DC_FIRST) begin
      for (int c = 0; c < 3; c++) begin
        if (y_comp_q == 2'(c)) begin
          predictor_q[c] <= dc_sum;
        end
      end
    end
  end

  // working register control
  logic        accept;
  logic        request;
  logic        block_done;
  logic        drop;
  logic [1:0]  front_valid;
  logic [1:0]  queue_room;
  logic [1:0]  all_loaded;
  logic [1:0]  move;
  logic [3:0]  fetch_beats;
  logic [3:0]  load_need;
  logic        x_writes;
  logic [7:0]  x_beat_select;
  logic [7:0]  beat_passed;
  logic [1:0][7:0] modified_now;

  // a block that ends in an error is not written back
  assign block_done = block_end && !error_now;
  assign drop = error_q && !dropped_q;

  assign x_writes = (x_kind_q == X_AC_FIRST) || (x_kind_q == X_NEW) || (x_kind_q == X_CORRECT);

  always_comb begin
    x_beat_select = 8'd0;
    x_beat_select[x_index_q[5:3]] = x_writes;
    for (int i = 0; i < 2; i++) begin
      modified_now[i] = modified_q[i] | ((x_tag_q == 1'(i)) ? x_beat_select : 8'd0);
    end
    for (int j = 0; j < 8; j++) begin
      beat_passed[j] = !from_k_q[8*j + 7];
    end
  end

  // block intake
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      front_valid[i] = inc_valid_q[i][inc_head_q[i]];
      queue_room[i] = refine_scan ? !inc_valid_q[i][inc_tail_q[i]] : (inc_valid_q[i] == 2'b00);
    end
  end

  assign eb_ready = running && !error_q && (state_q != D_STOP) && (state_q != D_FINISH)
                    && queue_room[fill_ptr_q];
  assign accept = eb_valid && eb_ready;

  // Copies go in block order, one beat a cycle, from the oldest block not yet
  // written back. A refinement block's beats that the walk has passed are
  // copied while it is still decoded, whenever no correction reads that
  // register. Only written beats are copied in refinement scans, because the
  // cache slot still holds every other beat as it was fetched.
  logic [7:0]   copy_pending;
  logic [7:0]   copy_candidates;
  logic [7:0]   copy_select;
  logic [127:0] copy_data;
  logic         copy_port_free;
  logic         copy_room;
  logic         seal_room;
  logic         seal_push;
  logic         stage_pop;
  logic         seal_pop;
  logic         seal_waiting;

  // A refinement block's write-back starts in the cycle its last write lands,
  // and that write is merged into the copied beat.
  always_comb begin
    copy_pending = wb_mask_q[copy_ptr_q] & ~copied_q[copy_ptr_q];
    if (wb_valid_q[copy_ptr_q]) begin
      copy_candidates = (wb_ready_q[copy_ptr_q] || kind_q == SCAN_AC_REFINE) ? copy_pending : 8'd0;
    end else if (kind_q == SCAN_AC_REFINE && cur_valid_q[copy_ptr_q]) begin
      copy_candidates = modified_q[copy_ptr_q] & settled_q[copy_ptr_q] & ~copied_q[copy_ptr_q];
    end else begin
      copy_candidates = 8'd0;
    end

    copy_beat = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (copy_candidates[j]) begin
        copy_beat = 3'(j);
      end
    end
    copy_select = 8'd1 << copy_beat;
  end

  logic copy_merge;

  assign copy_merge = (kind_q == SCAN_AC_REFINE) && wreg_write[copy_ptr_q] && (y_index_q[5:3] == copy_beat);

  always_comb begin
    copy_data = wreg_read_data[copy_ptr_q];
    for (int lane = 0; lane < 8; lane++) begin
      if (copy_merge && y_index_q[2:0] == 3'(lane)) begin
        copy_data[16*lane +: 16] = wreg_write_data;
      end
    end
  end

  assign copy_port_free = !(((x_kind_q == X_CORRECT) || (x_kind_q == X_DC_REFINE)) && (x_tag_q == copy_ptr_q));
  assign copy_room = stage_count_q < 3'(STAGE_BEATS);
  assign copy = running && ac_scan && (|copy_candidates) && copy_port_free && copy_room;

  // the seal goes with the last copy, or alone for a block with nothing left to copy
  assign seal_room = seal_count_q < 3'(SEAL_ENTRIES);
  assign seal_push = running && ac_scan && wb_valid_q[copy_ptr_q] && seal_room
                     && ((copy_pending == 8'd0) || (copy && (copy_pending == copy_select)));

  // Reads of the incoming blocks, in block and beat order, as long as the
  // load queue has an entry for every read in flight.
  logic fetch_entry;

  assign fetch_entry = inc_fetch_q[fetch_ptr_q];
  assign ld_valid = running && !error_q && refine_scan && inc_valid_q[fetch_ptr_q][fetch_entry]
                    && !inc_read_q[fetch_ptr_q][fetch_entry]
                    && (({1'b0, outstanding_q} + {2'd0, queue_count_q}) < 5'(QUEUE_BEATS));
  assign ld_slot = inc_slot_q[fetch_ptr_q][fetch_entry];
  assign ld_beat = request_beat_q[fetch_ptr_q];
  assign ld_tag = fetch_ptr_q;
  assign request = ld_valid && ld_ready;

  assign fetch_beats = {1'b0, fetch_last_q} - {1'b0, fetch_first_q} + 4'd1;
  assign load_need = refine_scan ? fetch_beats : 4'd0;

  // A read beat loads at once when its register no longer needs that beat
  // and holds every earlier beat of the block, and waits in the load queue
  // otherwise. A beat is free once the walk has passed it unchanged, once its
  // block has ended without changing it, or in the cycle it is copied out.
  logic         arrival;
  logic         queue_empty;
  logic         load_valid;
  logic         load_tag;
  logic         load_free;
  logic         load;
  logic         queue_push;
  logic         queue_pop;

  assign arrival = ld_data_valid && (inc_valid_q[ld_data_tag] != 2'b00) && !error_q;
  assign queue_empty = (queue_count_q == 3'd0);
  assign load_valid = queue_empty ? arrival : 1'b1;
  assign load_tag = queue_empty ? ld_data_tag : queue_tag_q[queue_read_q];
  assign load_beat = queue_empty ? ld_data_beat : queue_beat_q[queue_read_q];
  assign load_data = queue_empty ? ld_data : queue_data_q[queue_read_q];

  assign load_free = (loaded_q[load_tag] != load_need)
                     && (!hold_q[load_tag][load_beat]
                         || (settle_q[load_tag] && !modified_now[load_tag][load_beat])
                         || (copy && copy_ptr_q == load_tag && copy_beat == load_beat));
  assign load = load_valid && load_free;
  assign queue_push = arrival && !(queue_empty && load);
  assign queue_pop = !queue_empty && load;

  // A block becomes current once all its beats are in the register and the
  // block before it has been sealed.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      wreg_load[i] = load && (load_tag == 1'(i));
      all_loaded[i] = (loaded_q[i] + {3'd0, wreg_load[i]}) == load_need;
      move[i] = front_valid[i] && !cur_valid_q[i] && all_loaded[i] && !error_q
                && (!refine_scan || (!settle_q[i] && (!wb_valid_q[i] || (seal_push && copy_ptr_q == 1'(i)))));
      if (scan_begin) begin
        wreg_clear[i] = 8'hFF;
      end else if (copy && copy_ptr_q == 1'(i) && kind_q == SCAN_AC_FIRST) begin
        wreg_clear[i] = copy_select;
      end else begin
        wreg_clear[i] = 8'd0;
      end
      wreg_write[i] = (y_kind_q != X_NONE) && (y_kind_q != X_DC_FIRST) && (y_kind_q != X_DC_REFINE)
                      && (y_tag_q == 1'(i));
    end
  end

  assign next_ready = cur_ready_q[!dec_ptr_q] || move[!dec_ptr_q];

  // An AC first block may start once every older copy and seal fits in the
  // two cycles before it can end (a block inside an end-of-band run takes
  // one), so that its own write-back finds the register's entry free, and
  // before its first write can land.
  logic [1:0][3:0] pending_count;
  logic [1:0][3:0] pending_cost;
  logic            start_guard;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pending_count[i] = 4'd0;
      for (int j = 0; j < 8; j++) begin
        pending_count[i] = pending_count[i] + {3'd0, wb_valid_q[i] && wb_mask_q[i][j] && !copied_q[i][j]};
      end
      pending_cost[i] = (wb_valid_q[i] && pending_count[i] == 4'd0) ? 4'd1 : pending_count[i];
    end
  end

  assign start_guard = ((pending_cost[0] + pending_cost[1]) <= 4'd2)
                       && (({1'b0, stage_count_q} + pending_count[0] + pending_count[1]) <= 4'(STAGE_BEATS))
                       && (({1'b0, seal_count_q} + {3'd0, wb_valid_q[0]} + {3'd0, wb_valid_q[1]}) <= 4'(SEAL_ENTRIES));

  // DC results: coefficient 0 of each block goes out through a short queue,
  // beat 0 first and its write-back request after it

  assign dc_push = (y_kind_q == X_DC_FIRST) || (y_kind_q == X_DC_REFINE);
  assign dc_count = dc_push_ptr_q - dc_seal_ptr_q;
  assign dc_pending = {2'd0, x_kind_q == X_DC_FIRST || x_kind_q == X_DC_REFINE}
                      + {2'd0, dc_push} + {2'd0, state_q == D_SYMBOL};
  assign dc_room = (dc_count + dc_pending) < 3'd4;
  assign dc_store = !ac_scan && (dc_store_ptr_q != dc_push_ptr_q) && st_ready;
  assign dc_seal = !ac_scan && (dc_seal_ptr_q != dc_store_ptr_q) && sb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || op_abort || scan_begin) begin
      dc_push_ptr_q <= 3'd0;
      dc_store_ptr_q <= 3'd0;
      dc_seal_ptr_q <= 3'd0;
    end else begin
      if (dc_push) begin
        dc_push_ptr_q <= dc_push_ptr_q + 3'd1;
      end
      if (dc_store) begin
        dc_store_ptr_q <= dc_store_ptr_q + 3'd1;
      end
      if (dc_seal) begin
        dc_seal_ptr_q <= dc_seal_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dc_push) begin
      dc_slot_q[dc_push_ptr_q[1:0]] <= y_slot_q;
      dc_value_q[dc_push_ptr_q[1:0]] <= wreg_write_data;
    end
  end

  always_comb begin
    if (ac_scan) begin
      st_valid = (stage_count_q != 3'd0);
      st_slot = stage_slot_q[stage_read_q];
      st_beat = stage_beat_q[stage_read_q];
      st_data = stage_data_q[stage_read_q];
      sb_valid = (seal_count_q != 3'd0) && !seal_waiting;
      sb_slot = seal_slot_q[seal_read_q];
      sb_first = seal_first_q[seal_read_q];
      sb_last = seal_last_q[seal_read_q];
      sb_empty = seal_empty_q[seal_read_q];
      sb_mask = seal_mask_q[seal_read_q];
    end else begin
      st_valid = (dc_store_ptr_q != dc_push_ptr_q);
      st_slot = dc_slot_q[dc_store_ptr_q[1:0]];
      st_beat = 3'd0;
      st_data = {112'd0, dc_value_q[dc_store_ptr_q[1:0]]};
      sb_valid = (dc_seal_ptr_q != dc_store_ptr_q);
      sb_slot = dc_slot_q[dc_seal_ptr_q[1:0]];
      sb_first = 3'd0;
      sb_last = 3'd0;
      sb_empty = 1'b0;
      sb_mask = 8'h01;
    end
  end

  // a seal waits until every beat copied before it has gone to the cache
  assign seal_waiting = (stores_q - seal_mark_q[seal_read_q]) >= 7'd64;
  assign stage_pop = ac_scan && st_valid && st_ready;
  assign seal_pop = ac_scan && sb_valid && sb_ready;

  // register and queue state
  always_ff @(posedge clk) begin
    if (!rst_n || op_abort || scan_begin) begin
      inc_valid_q <= '0;
      inc_read_q <= '0;
      inc_head_q <= 2'b00;
      inc_tail_q <= 2'b00;
      inc_fetch_q <= 2'b00;
      loaded_q <= '0;
      cur_valid_q <= 2'b00;
      cur_ready_q <= 2'b00;
      settle_q <= 2'b00;
      wb_valid_q <= 2'b00;
      wb_ready_q <= 2'b00;
      hold_q <= '0;
      copied_q <= '0;
      modified_q <= '0;
      written_q <= 2'b00;
      fill_ptr_q <= 1'b0;
      fetch_ptr_q <= 1'b0;
      copy_ptr_q <= 1'b0;
      outstanding_q <= 4'd0;
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
      queue_count_q <= 3'd0;
      dropped_q <= 1'b0;
      stage_write_q <= 2'd0;
      stage_read_q <= 2'd0;
      stage_count_q <= 3'd0;
      copies_q <= 7'd0;
      stores_q <= 7'd0;
      seal_write_q <= 2'd0;
      seal_read_q <= 2'd0;
      seal_count_q <= 3'd0;
    end else begin
      if (accept) begin
        fill_ptr_q <= !fill_ptr_q;
      end
      if (request && ld_beat == fetch_last_q) begin
        fetch_ptr_q <= !fetch_ptr_q;
        inc_fetch_q[fetch_ptr_q] <= !inc_fetch_q[fetch_ptr_q];
      end
      outstanding_q <= outstanding_q + {3'd0, request} - {3'd0, ld_data_valid && outstanding_q != 4'd0};

      if (queue_push) begin
        queue_write_q <= (queue_write_q == 3'(QUEUE_BEATS - 1)) ? 3'd0 : queue_write_q + 3'd1;
      end
      if (queue_pop) begin
        queue_read_q <= (queue_read_q == 3'(QUEUE_BEATS - 1)) ? 3'd0 : queue_read_q + 3'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};

      for (int i = 0; i < 2; i++) begin
        logic [7:0] hold_next;

        if (request && ld_beat == fetch_last_q && fetch_ptr_q == 1'(i)) begin
          inc_read_q[i][fetch_entry] <= 1'b1;
        end
        if (accept && fill_ptr_q == 1'(i)) begin
          inc_valid_q[i][inc_tail_q[i]] <= 1'b1;
          inc_read_q[i][inc_tail_q[i]] <= 1'b0;
          inc_tail_q[i] <= refine_scan ? !inc_tail_q[i] : inc_tail_q[i];
        end
        if (move[i]) begin
          inc_valid_q[i][inc_head_q[i]] <= 1'b0;
          inc_head_q[i] <= refine_scan ? !inc_head_q[i] : inc_head_q[i];
        end

        if (move[i]) begin
          loaded_q[i] <= 4'd0;
        end else if (wreg_load[i]) begin
          loaded_q[i] <= loaded_q[i] + 4'd1;
        end

        settle_q[i] <= block_done && dec_ptr_q == 1'(i);

        if (block_end && dec_ptr_q == 1'(i)) begin
          cur_valid_q[i] <= 1'b0;
          cur_ready_q[i] <= 1'b0;
        end else if (move[i]) begin
          cur_valid_q[i] <= 1'b1;
          cur_ready_q[i] <= refine_scan;
        end else if (cur_valid_q[i] && !cur_ready_q[i]) begin
          if (kind_q == SCAN_DC_FIRST) begin
            cur_ready_q[i] <= 1'b1;
          end else if (kind_q == SCAN_AC_FIRST) begin
            cur_ready_q[i] <= !settle_q[i] && start_guard;
          end
        end

        // beats the register's own block still needs
        hold_next = hold_q[i];
        if (settle_q[i]) begin
          hold_next = hold_next & modified_now[i];
        end
        if (dec_ptr_q == 1'(i) && cur_valid_q[i]) begin
          hold_next = hold_next & ~(beat_passed & ~modified_now[i]);
        end
        if (copy && copy_ptr_q == 1'(i)) begin
          hold_next = hold_next & ~copy_select;
        end
        hold_q[i] <= move[i] ? (refine_scan ? band_beats_q : 8'd0) : hold_next;

        if (copy && copy_ptr_q == 1'(i)) begin
          copied_q[i] <= copied_q[i] | copy_select;
        end
        if (seal_push && copy_ptr_q == 1'(i)) begin
          copied_q[i] <= 8'd0;
          wb_valid_q[i] <= 1'b0;
        end

        // the write-back takes the block once its last write has left the x stage
        if (settle_q[i] && ac_scan) begin
          wb_valid_q[i] <= 1'b1;
          wb_ready_q[i] <= 1'b0;
        end else if (wb_valid_q[i]) begin
          wb_ready_q[i] <= 1'b1;
        end

        // written beats, tracked at the x stage
        if (settle_q[i]) begin
          modified_q[i] <= 8'd0;
          written_q[i] <= 1'b0;
        end else if (x_tag_q == 1'(i)) begin
          modified_q[i] <= modified_now[i];
          if (x_kind_q == X_AC_FIRST) begin
            written_q[i] <= 1'b1;
          end
        end
      end

      if (seal_push) begin
        copy_ptr_q <= !copy_ptr_q;
      end

      if (copy) begin
        stage_write_q <= stage_write_q + 2'd1;
        copies_q <= copies_q + 7'd1;
      end
      if (stage_pop) begin
        stage_read_q <= stage_read_q + 2'd1;
        stores_q <= stores_q + 7'd1;
      end
      stage_count_q <= stage_count_q + {2'd0, copy} - {2'd0, stage_pop};

      if (seal_push) begin
        seal_write_q <= seal_write_q + 2'd1;
      end
      if (seal_pop) begin
        seal_read_q <= seal_read_q + 2'd1;
      end
      seal_count_q <= seal_count_q + {2'd0, seal_push} - {2'd0, seal_pop};

      // after an error the block in progress and every later block are dropped
      if (drop) begin
        dropped_q <= 1'b1;
        inc_valid_q <= '0;
        cur_valid_q <= 2'b00;
        cur_ready_q <= 2'b00;
        queue_write_q <= 3'd0;
        queue_read_q <= 3'd0;
        queue_count_q <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_begin) begin
      blocks_q <= 24'd0;
    end else if (sb_valid && sb_ready) begin
      blocks_q <= blocks_q + 24'd1;
    end
  end

  // block fields
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && fill_ptr_q == 1'(i)) begin
        inc_slot_q[i][inc_tail_q[i]] <= eb_slot;
        inc_comp_q[i][inc_tail_q[i]] <= eb_comp;
        inc_mcu_last_q[i][inc_tail_q[i]] <= eb_mcu_last;
        inc_scan_last_q[i][inc_tail_q[i]] <= eb_scan_last;
      end

      if (scan_begin) begin
        request_beat_q[i] <= scan_cfg.ss[5:3];
      end else if (request && fetch_ptr_q == 1'(i)) begin
        request_beat_q[i] <= (request_beat_q[i] == fetch_last_q) ? fetch_first_q : request_beat_q[i] + 3'd1;
      end

      if (move[i]) begin
        slot_q[i] <= inc_slot_q[i][inc_head_q[i]];
        comp_q[i] <= inc_comp_q[i][inc_head_q[i]];
        mcu_last_q[i] <= inc_mcu_last_q[i][inc_head_q[i]];
        scan_last_q[i] <= inc_scan_last_q[i][inc_head_q[i]];
      end

      passed_q[i] <= (dec_ptr_q == 1'(i) && cur_valid_q[i]) ? beat_passed : 8'd0;
      settled_q[i] <= passed_q[i];

      if (x_kind_q == X_AC_FIRST && x_tag_q == 1'(i)) begin
        beat_high_q[i] <= x_index_q[5:3];
        if (!written_q[i]) begin
          beat_low_q[i] <= x_index_q[5:3];
        end
      end

      if (settle_q[i]) begin
        logic [2:0] modified_low;
        logic [2:0] modified_high;
        logic       written_now;
        logic [2:0] low_now;
        logic [2:0] high_now;
        modified_low = 3'd0;
        modified_high = 3'd0;
        for (int j = 7; j >= 0; j--) begin
          if (modified_now[i][j]) begin
            modified_low = 3'(j);
          end
        end
        for (int j = 0; j < 8; j++) begin
          if (modified_now[i][j]) begin
            modified_high = 3'(j);
          end
        end
        written_now = written_q[i] || (x_kind_q == X_AC_FIRST && x_tag_q == 1'(i));
        low_now = written_q[i] ? beat_low_q[i] : x_index_q[5:3];
        high_now = (x_kind_q == X_AC_FIRST && x_tag_q == 1'(i)) ? x_index_q[5:3] : beat_high_q[i];
        wb_slot_q[i] <= slot_q[i];
        if (kind_q == SCAN_AC_FIRST) begin
          for (int j = 0; j < 8; j++) begin
            wb_mask_q[i][j] <= written_now && (3'(j) >= low_now) && (3'(j) <= high_now);
          end
          wb_first_q[i] <= written_now ? low_now : 3'd0;
          wb_last_q[i] <= written_now ? high_now : 3'd0;
          wb_empty_q[i] <= !written_now;
        end else begin
          wb_mask_q[i] <= modified_now[i];
          wb_first_q[i] <= modified_low;
          wb_last_q[i] <= modified_high;
          wb_empty_q[i] <= (modified_now[i] == 8'd0);
        end
      end
    end
  end

  // staging and seal entries
  always_ff @(posedge clk) begin
    if (copy) begin
      stage_data_q[stage_write_q] <= copy_data;
      stage_slot_q[stage_write_q] <= wb_valid_q[copy_ptr_q] ? wb_slot_q[copy_ptr_q] : slot_q[copy_ptr_q];
      stage_beat_q[stage_write_q] <= copy_beat;
    end
    if (seal_push) begin
      seal_slot_q[seal_write_q] <= wb_slot_q[copy_ptr_q];
      seal_first_q[seal_write_q] <= wb_first_q[copy_ptr_q];
      seal_last_q[seal_write_q] <= wb_last_q[copy_ptr_q];
      seal_empty_q[seal_write_q] <= wb_empty_q[copy_ptr_q];
      seal_mask_q[seal_write_q] <= wb_mask_q[copy_ptr_q];
      seal_mark_q[seal_write_q] <= copies_q + {6'd0, copy};
    end
  end

  // load queue entries
  logic load_queue_clock_enable;
  logic load_queue_clk;

  assign load_queue_clock_enable = queue_push;

  jdec_clock_gate u_load_queue_clock_gate (
    .clk         (clk),
    .enable      (load_queue_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (load_queue_clk)
  );

  always_ff @(posedge load_queue_clk) begin
    if (queue_push) begin
      queue_data_q[queue_write_q] <= ld_data;
      queue_tag_q[queue_write_q] <= ld_data_tag;
      queue_beat_q[queue_write_q] <= ld_data_beat;
    end
  end

endmodule
