// Coefficient tile cache: 128 block slots in four bank groups between the
// entropy decoder or the dequantizer and the coefficient store in DRAM.
// Block n of an operation takes slot n mod 128; three sequencers walk the same
// block order for the fetch, the hand-off and the drain, and four counters of
// blocks (allocated, filled, handed off, freed) tie them together. Reads win
// their group and take four edges from the request register to the consumer;
// fill beats come next, then write-back and drain.
// At the end of every operation the cache drops late fill beats, drains every
// written beat and waits for the AXI4 manager to go idle before it is done.
module jdec_ccache
  import jdec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // operation
  input  logic          op_start,
  input  op_kind_t      op_kind,
  input  logic          op_abort,
  // verilator lint_off UNUSEDSIGNAL
  input  frame_cfg_t    frame_cfg,
  input  scan_cfg_t     scan_cfg,
  // verilator lint_on UNUSEDSIGNAL
  output logic          cache_done,

  // entropy decoder: blocks
  output logic          eb_valid,
  input  logic          eb_ready,
  output logic [6:0]    eb_slot,
  output logic [1:0]    eb_comp,
  output logic          eb_mcu_last,
  output logic          eb_scan_last,

  // entropy decoder: reads
  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [6:0]    ld_slot,
  input  logic [2:0]    ld_beat,
  input  logic          ld_tag,
  output logic          ld_data_valid,
  output logic [2:0]    ld_data_beat,
  output logic          ld_data_tag,
  output logic [127:0]  ld_data,

  // entropy decoder: write-back
  input  logic          st_valid,
  output logic          st_ready,
  input  logic [6:0]    st_slot,
  input  logic [2:0]    st_beat,
  input  logic [127:0]  st_data,
  input  logic          sb_valid,
  output logic          sb_ready,
  input  logic [6:0]    sb_slot,
  input  logic [2:0]    sb_first,
  input  logic [2:0]    sb_last,
  input  logic          sb_empty,
  input  logic [7:0]    sb_mask,
  input  logic          ent_finished,

  // dequantizer
  output logic          ob_valid,
  output logic [2:0]    ob_beat,
  output logic [127:0]  ob_data,
  output logic [1:0]    ob_comp,
  output logic [2:0]    ob_block,
  output logic          ob_mcu_last,
  output logic          ob_frame_last,
  input  logic          ob_free,

  // AXI4 manager
  output logic          read_valid,
  input  logic          read_ready,
  output logic [39:4]   read_address,
  output logic [2:0]    read_length,
  input  logic          fill_valid,
  input  logic [127:0]  fill_data,
  output logic [2:0]    fill_room,
  output logic          write_valid,
  input  logic          write_ready,
  output logic [39:4]   write_address,
  output logic [2:0]    write_length,
  output logic          beat_valid,
  output logic [127:0]  beat_data,
  output logic [15:0]   beat_strobe,
  input  logic [2:0]    beat_count,
  output logic          quiesce,
  input  logic          memory_idle
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    ENDING,
    WAITING,
    ABORTING
  } state_t;

  state_t      state;
  op_kind_t    operation;
  logic        start;
  logic        running;
  logic        scanning;
  logic        outputting;
  logic        clearing;
  logic        fetching;
  logic        discarding;
  logic        finished_seen;
  logic        pipeline_busy;

  // walk geometry
  logic [1:0]       slot_count;
  logic [2:0][1:0]  slot_component;
  logic [2:0]       slot_wide;
  logic [2:0]       slot_tall;
  logic [15:0]      columns;
  logic [15:0]      rows;
  logic [2:0]       first_beat;
  logic [2:0]       last_beat;
  logic [1:0]       span;

  // block counters
  logic [7:0]  allocated;
  logic [7:0]  filled;
  logic [7:0]  handed;
  logic [7:0]  freed;
  logic        slot_free;

  // fetch sequencer
  logic        fetch_valid;
  logic        fetch_take;
  logic [32:0] fetch_address;

  // hand-off sequencer
  logic        hand_valid;
  logic        hand_finished;
  logic        hand_take;
  logic [1:0]  hand_slot;
  logic [1:0]  hand_component;
  logic [2:0]  hand_index;
  logic        hand_mcu_last;
  logic        hand_last;
  logic        hand_ready;
  logic [7:0]  filled_count;
  logic [7:0]  late_count;
  logic [7:0]  filled_late;
  logic        late_offer;

  // drain sequencer and drain
  logic        drain_block_valid;
  logic        drain_block_finished;
  logic        drain_block_take;
  logic [32:0] drain_block_address;
  logic        drain_request;
  logic        drain_pending;
  logic [1:0]  drain_group;
  logic [7:0]  drain_word;
  logic        drain_grant;
  logic [1:0]  drain_freed;
  logic        drain_busy;
  logic        drain_sb_ready;

  // fill
  logic [1:0]        fill_beat_valid;
  logic [1:0][1:0]   fill_beat_group;
  logic [1:0][7:0]   fill_beat_word;
  logic [1:0][127:0] fill_beat_data;
  logic [1:0]        fill_grant;
  logic [1:0]        fill_completed;

  // output pass
  logic [2:0]  out_beat;
  logic [1:0]  credits;
  logic        out_first;
  logic        out_issue;
  logic        out_block_end;

  // read pipeline
  logic        request_valid;
  logic [6:0]  request_slot;
  logic [2:0]  request_beat;
  logic [1:0]  request_group;
  logic        request_tag;
  logic [6:0]  request_meta;
  logic        address_valid;
  logic [1:0]  address_group;
  logic [2:0]  address_beat;
  logic        address_tag;
  logic [6:0]  address_meta;
  logic        data_valid;
  logic [1:0]  data_group;
  logic [2:0]  data_beat;
  logic        data_tag;
  logic [6:0]  data_meta;
  logic [127:0] staging;

  // write-back register
  logic        store_valid;
  logic [6:0]  store_slot;
  logic        store_half;
  logic [1:0]  store_group;
  logic [127:0] store_data;
  logic        store_grant;

  // bank groups
  logic [3:0]        group_enable;
  logic [3:0]        group_write;
  logic [3:0][7:0]   group_address;
  logic [3:0][127:0] group_write_data;
  logic [3:0][127:0] group_read_data;
  logic [3:0]        group_clock_enable;

  assign start = (state == SETUP);
  assign running = (state == RUN);
  assign scanning = (operation == OP_SCAN);
  assign outputting = (operation == OP_OUTPUT);
  assign clearing = (operation == OP_CLEAR);
  assign fetching = outputting || (scanning && (scan_cfg.ah != 4'd0));
  assign discarding = (state == ENDING) || (state == WAITING) || (state == ABORTING);

  // walk geometry
  always_comb begin
    logic wide_luma;
    logic tall_luma;
    wide_luma = (frame_cfg.format == FMT_420) || (frame_cfg.format == FMT_422);
    tall_luma = (frame_cfg.format == FMT_420);

    if (scanning) begin
      slot_count = scan_cfg.count;
      columns = scan_cfg.cols;
      rows = scan_cfg.rows;
      for (int s = 0; s < 3; s++) begin
        slot_component[s] = scan_cfg.component[s];
        slot_wide[s] = (scan_cfg.count != 2'd1) && (scan_cfg.component[s] == 2'd0) && wide_luma;
        slot_tall[s] = (scan_cfg.count != 2'd1) && (scan_cfg.component[s] == 2'd0) && tall_luma;
      end
    end else begin
      slot_count = (frame_cfg.format == FMT_GREY) ? 2'd1 : 2'd3;
      columns = frame_cfg.mcu_cols;
      rows = frame_cfg.mcu_rows;
      for (int s = 0; s < 3; s++) begin
        slot_component[s] = 2'(s);
        slot_wide[s] = (s == 0) && wide_luma;
        slot_tall[s] = (s == 0) && tall_luma;
      end
    end

    first_beat = outputting ? 3'd0 : scan_cfg.ss[5:3];
    last_beat = outputting ? 3'd7 : scan_cfg.se[5:3];
    span = last_beat[1:0] - first_beat[1:0] + 2'd1;
  end

  // operation state
  assign pipeline_busy = request_valid || address_valid || data_valid || store_valid || drain_busy
                         || (scanning && sb_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      operation <= OP_NONE;
      finished_seen <= 1'b0;
      cache_done <= 1'b0;
    end else begin
      cache_done <= 1'b0;
      if (ent_finished && (start || running)) begin
        finished_seen <= 1'b1;
      end

      if (op_abort && (state != IDLE)) begin
        state <= ABORTING;
      end else begin
        case (state)
          IDLE: begin
            if (op_start && (op_kind != OP_NONE)) begin
              state <= SETUP;
              operation <= op_kind;
              finished_seen <= 1'b0;
            end
          end
          SETUP: begin
            state <= RUN;
          end
          RUN: begin
            if ((scanning && (finished_seen || drain_block_finished))
                || (outputting && hand_finished && (out_beat == 3'd0))
                || (clearing && drain_block_finished)) begin
              state <= ENDING;
            end
          end
          ENDING: begin
            if (!pipeline_busy) begin
              state <= WAITING;
            end
          end
          WAITING: begin
            if (memory_idle) begin
              state <= IDLE;
              cache_done <= 1'b1;
            end
          end
          ABORTING: begin
            if (!pipeline_busy) begin
              state <= WAITING;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // The manager finishes an open burst with zero strobes only when told, so
  // the quiesce request holds until no drained beat can still reach it.
  assign quiesce = (state == ABORTING);

  // block counters
  assign slot_free = (allocated - freed) < 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      allocated <= '0;
      filled <= '0;
      handed <= '0;
      freed <= '0;
    end else begin
      allocated <= allocated + {7'd0, fetch_take};
      filled <= filled + (fetching ? {6'd0, fill_completed} : {7'd0, fetch_take});
      handed <= handed + {7'd0, hand_take};
      freed <= freed + {6'd0, drain_freed} + {7'd0, out_block_end};
    end
  end

  // fetch
  assign read_valid = running && fetching && fetch_valid && slot_free;
  assign read_address = {fetch_address, first_beat};
  assign read_length = last_beat - first_beat;
  assign fetch_take = running && !clearing && fetch_valid && slot_free
                      && (!fetching || read_ready);

  jdec_ccache_seq #(
    .ADDRESSES (1'b1)
  ) u_fetch_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .slot_count     (slot_count),
    .slot_component (slot_component),
    .slot_wide      (slot_wide),
    .slot_tall      (slot_tall),
    .columns        (columns),
    .rows           (rows),
    .base           (frame_cfg.base),
    .stride         (frame_cfg.stride),
    .take           (fetch_take),
    .valid          (fetch_valid),
    .finished       (),
    .slot           (),
    .component      (),
    .index          (),
    .mcu_last       (),
    .last           (),
    .address        (fetch_address)
  );

  jdec_ccache_fill u_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .discard     (discarding),
    .first_beat  (first_beat),
    .last_beat   (last_beat),
    .span        (span),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_room   (fill_room),
    .beat_valid  (fill_beat_valid),
    .beat_group  (fill_beat_group),
    .beat_word   (fill_beat_word),
    .beat_data   (fill_beat_data),
    .beat_grant  (fill_grant),
    .completed   (fill_completed)
  );

  // hand-off to the entropy decoder or the dequantizer
  // A block is offered one cycle late while late_offer is set. It flips when
  // a fill beat loses its group to a read: in a one-beat scan the read of a
  // block follows its fill by the decoder's fixed delay, so the two would
  // meet in every block, and one cycle of skew parts them for good.
  assign filled_count = filled - handed;
  assign late_count = filled_late - handed;
  assign hand_ready = hand_valid && (late_offer ? ((late_count != 8'd0) && (late_count <= 8'd128))
                                                : (filled_count != 8'd0));

  always_ff @(posedge clk) begin
    filled_late <= filled;
    if (!rst_n || start) begin
      late_offer <= 1'b0;
    end else if (scanning && fill_beat_valid[0] && request_valid
                 && (request_group == fill_beat_group[0])) begin
      late_offer <= !late_offer;
    end
  end

  assign eb_valid = running && scanning && hand_ready;
  assign eb_slot = handed[6:0];
  assign eb_comp = hand_slot;
  assign eb_mcu_last = hand_mcu_last;
  assign eb_scan_last = hand_last;
  assign hand_take = (eb_valid && eb_ready) || out_block_end;

  jdec_ccache_seq #(
    .ADDRESSES (1'b0)
  ) u_hand_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .slot_count     (slot_count),
    .slot_component (slot_component),
    .slot_wide      (slot_wide),
    .slot_tall      (slot_tall),
    .columns        (columns),
    .rows           (rows),
    .base           (frame_cfg.base),
    .stride         (frame_cfg.stride),
    .take           (hand_take),
    .valid          (hand_valid),
    .finished       (hand_finished),
    .slot           (hand_slot),
    .component      (hand_component),
    .index          (hand_index),
    .mcu_last       (hand_mcu_last),
    .last           (hand_last),
    .address        ()
  );

  // output pass: one beat a cycle, a block per dequantizer credit
  assign out_first = running && outputting && (out_beat == 3'd0) && hand_ready
                     && (credits != 2'd0);
  assign out_issue = out_first || ((out_beat != 3'd0) && running);
  assign out_block_end = out_issue && (out_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_beat <= '0;
      credits <= 2'd2;
    end else begin
      if (out_issue) begin
        out_beat <= out_beat + 3'd1;
      end
      credits <= credits - {1'b0, out_first} + {1'b0, ob_free};
    end
  end

  // read request register
  assign ld_ready = scanning && ((state == RUN) || (state == ENDING));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= (ld_valid && ld_ready) || out_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (out_issue) begin
      request_slot <= handed[6:0];
      request_beat <= out_beat;
      request_group <= cache_group(handed[1:0], out_beat[1:0], span);
      request_tag <= 1'b0;
    end else begin
      request_slot <= ld_slot;
      request_beat <= ld_beat;
      request_group <= cache_group(ld_slot[1:0], ld_beat[1:0], span);
      request_tag <= ld_tag;
    end
    request_meta <= {hand_component, hand_index, hand_mcu_last, hand_last};
  end

  // macro address, group register, staging register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
      ld_data_valid <= 1'b0;
      ob_valid <= 1'b0;
    end else begin
      address_valid <= request_valid;
      data_valid <= address_valid;
      ld_data_valid <= data_valid && scanning && (state != ABORTING) && !op_abort;
      ob_valid <= data_valid && outputting && (state != ABORTING) && !op_abort;
    end
  end

  always_ff @(posedge clk) begin
    address_group <= request_group;
    address_beat <= request_beat;
    address_tag <= request_tag;
    address_meta <= request_meta;
    data_group <= address_group;
    data_beat <= address_beat;
    data_tag <= address_tag;
    data_meta <= address_meta;
    if (data_valid) begin
      staging <= group_read_data[data_group];
      ld_data_beat <= data_beat;
      ld_data_tag <= data_tag;
      {ob_comp, ob_block, ob_mcu_last, ob_frame_last} <= data_meta;
    end
  end

  assign ld_data = staging;
  assign ob_data = staging;
  assign ob_beat = ld_data_beat;

  // write-back register
  assign st_ready = scanning && ((state == RUN) || (state == ENDING))
                    && (!store_valid || store_grant);

  always_ff @(posedge clk) begin
    if (!rst_n || op_abort || (state == ABORTING)) begin
      store_valid <= 1'b0;
    end else if (st_ready) begin
      store_valid <= st_valid;
    end else if (store_grant) begin
      store_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid && st_ready) begin
      store_slot <= st_slot;
      store_half <= st_beat[2];
      store_group <= cache_group(st_slot[1:0], st_beat[1:0], span);
      store_data <= st_data;
    end
  end

  // drain
  assign sb_ready = scanning && ((state == RUN) || (state == ENDING)) && drain_sb_ready;

  jdec_ccache_seq #(
    .ADDRESSES (1'b1)
  ) u_drain_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .slot_count     (slot_count),
    .slot_component (slot_component),
    .slot_wide      (slot_wide),
    .slot_tall      (slot_tall),
    .columns        (columns),
    .rows           (rows),
    .base           (frame_cfg.base),
    .stride         (frame_cfg.stride),
    .take           (drain_block_take),
    .valid          (drain_block_valid),
    .finished       (drain_block_finished),
    .slot           (),
    .component      (),
    .index          (),
    .mcu_last       (),
    .last           (),
    .address        (drain_block_address)
  );

  jdec_ccache_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .clearing       (clearing && running),
    .stop           (state == ABORTING),
    .band_start     (scan_cfg.ss),
    .band_end       (scan_cfg.se),
    .span           (span),
    .sb_valid       (sb_valid && scanning && ((state == RUN) || (state == ENDING))),
    .sb_ready       (drain_sb_ready),
    .sb_slot        (sb_slot),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_empty       (sb_empty),
    .sb_mask        (sb_mask),
    .block_valid    (drain_block_valid),
    .block_address  (drain_block_address),
    .block_take     (drain_block_take),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_address  (write_address),
    .write_length   (write_length),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_strobe    (beat_strobe),
    .beat_count     (beat_count),
    .request_valid  (drain_request),
    .request_pending (drain_pending),
    .request_group  (drain_group),
    .request_word   (drain_word),
    .request_grant  (drain_grant),
    .group_data     (group_read_data),
    .freed          (drain_freed),
    .busy           (drain_busy)
  );

  // bank groups
  jdec_ccache_arbiter u_arbiter (
    .read_valid     (request_valid),
    .read_group     (request_group),
    .read_word      ({request_slot, request_beat[2]}),
    .fill_valid     (fill_beat_valid),
    .fill_group     (fill_beat_group),
    .fill_word      (fill_beat_word),
    .fill_data      (fill_beat_data),
    .fill_grant     (fill_grant),
    .write_valid    (store_valid),
    .write_group    (store_group),
    .write_word     ({store_slot, store_half}),
    .write_data     (store_data),
    .write_grant    (store_grant),
    .drain_valid    (drain_request),
    .drain_group    (drain_group),
    .drain_word     (drain_word),
    .drain_grant    (drain_grant),
    .group_enable   (group_enable),
    .group_write    (group_write),
    .group_address  (group_address),
    .group_data     (group_write_data)
  );

  // Each group's macro clock runs while any stream holds a beat for the group,
  // taken from the streams' registers ahead of the arbiter. The grants are a
  // subset, and their priority chain is too late for the clock gate.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_clock_enable[g] = (request_valid && (request_group == 2'(g)))
                              || (fill_beat_valid[0] && (fill_beat_group[0] == 2'(g)))
                              || (fill_beat_valid[1] && (fill_beat_group[1] == 2'(g)))
                              || (store_valid && (store_group == 2'(g)))
                              || (drain_pending && (drain_group == 2'(g)));
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    jdec_ccache_group u_group (
      .clk                (clk),
      .scan_en            (scan_en),
      .group_clock_enable (group_clock_enable[g]),
      .enable             (group_enable[g]),
      .write              (group_write[g]),
      .address            (group_address[g]),
      .write_data         (group_write_data[g]),
      .read_data          (group_read_data[g])
    );
  end

endmodule
