// Unit testbench of the bitstream front end and entropy decoder, with a cache stand-in.
module entropy_tb;
  import jdec_pkg::*;

  localparam int MAX_BLOCKS = 512;
  localparam int MAX_BEATS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // operation control
  logic         op_start = 1'b0;
  op_kind_t     op_kind = OP_NONE;
  logic         op_abort = 1'b0;
  scan_cfg_t    scan_cfg;
  huff_codes_t  huff_codes;
  dc_values_t   dc_values;

  logic         acv_request = 1'b0;
  logic         acv_write = 1'b0;
  logic [7:0]   acv_index = 8'd0;
  logic [31:0]  acv_write_data = 32'd0;
  logic [31:0]  acv_read_data;

  // bitstream input
  logic [63:0]  bs_tdata = 64'd0;
  logic [7:0]   bs_tkeep = 8'd0;
  logic         bs_tlast = 1'b0;
  logic         bs_tvalid = 1'b0;
  logic         bs_tready;

  // window
  logic [31:0]  win_data;
  logic [5:0]   win_count;
  logic         win_end;
  data_end_t    win_end_kind;
  logic [2:0]   win_rst_index;
  logic [5:0]   win_consume;
  logic         restart_take;
  logic         scan_stop;
  logic         bsfe_done;

  // cache side
  logic         eb_valid = 1'b0;
  logic         eb_ready;
  logic [6:0]   eb_slot = 7'd0;
  logic [1:0]   eb_comp = 2'd0;
  logic         eb_mcu_last = 1'b0;
  logic         eb_scan_last = 1'b0;
  logic         ld_valid;
  logic         ld_ready = 1'b0;
  logic [6:0]   ld_slot;
  logic [2:0]   ld_beat;
  logic         ld_tag;
  logic         ld_data_valid = 1'b0;
  logic [2:0]   ld_data_beat = 3'd0;
  logic         ld_data_tag = 1'b0;
  logic [127:0] ld_data = 128'd0;
  logic         st_valid;
  logic         st_ready = 1'b0;
  logic [6:0]   st_slot;
  logic [2:0]   st_beat;
  logic [127:0] st_data;
  logic         sb_valid;
  logic         sb_ready = 1'b0;
  logic [6:0]   sb_slot;
  logic [2:0]   sb_first;
  logic [2:0]   sb_last;
  logic         sb_empty;
  logic [7:0]   sb_mask;
  logic         ent_finished;
  logic         ent_done;
  error_cause_t ent_error;
  logic [23:0]  ent_blocks;

  jdec_bsfe u_bsfe (
    .clk           (clk),
    .rst_n         (rst_n),
    .bs_tdata      (bs_tdata),
    .bs_tkeep      (bs_tkeep),
    .bs_tlast      (bs_tlast),
    .bs_tvalid     (bs_tvalid),
    .bs_tready     (bs_tready),
    .op_start      (op_start),
    .op_kind       (op_kind),
    .op_abort      (op_abort),
    .bsfe_done     (bsfe_done),
    .win_data      (win_data),
    .win_count     (win_count),
    .win_end       (win_end),
    .win_end_kind  (win_end_kind),
    .win_rst_index (win_rst_index),
    .win_consume   (win_consume),
    .restart_take  (restart_take),
    .scan_stop     (scan_stop)
  );

  jdec_entropy u_entropy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .op_start       (op_start),
    .op_kind        (op_kind),
    .op_abort       (op_abort),
    .scan_cfg       (scan_cfg),
    .huff_codes     (huff_codes),
    .dc_values      (dc_values),
    .acv_request    (acv_request),
    .acv_write      (acv_write),
    .acv_index      (acv_index),
    .acv_write_data (acv_write_data),
    .acv_read_data  (acv_read_data),
    .win_data       (win_data),
    .win_count      (win_count),
    .win_end        (win_end),
    .win_end_kind   (win_end_kind),
    .win_rst_index  (win_rst_index),
    .win_consume    (win_consume),
    .restart_take   (restart_take),
    .scan_stop      (scan_stop),
    .eb_valid       (eb_valid),
    .eb_ready       (eb_ready),
    .eb_slot        (eb_slot),
    .eb_comp        (eb_comp),
    .eb_mcu_last    (eb_mcu_last),
    .eb_scan_last   (eb_scan_last),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_slot        (ld_slot),
    .ld_beat        (ld_beat),
    .ld_tag         (ld_tag),
    .ld_data_valid  (ld_data_valid),
    .ld_data_beat   (ld_data_beat),
    .ld_data_tag    (ld_data_tag),
    .ld_data        (ld_data),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_slot        (st_slot),
    .st_beat        (st_beat),
    .st_data        (st_data),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_slot        (sb_slot),
    .sb_first       (sb_first),
    .sb_last        (sb_last),
    .sb_empty       (sb_empty),
    .sb_mask        (sb_mask),
    .ent_finished   (ent_finished),
    .ent_done       (ent_done),
    .ent_error      (ent_error),
    .ent_blocks     (ent_blocks)
  );

  // case contents
  int          block_count;
  int          beat_count;
  logic [1:0]  block_comp [MAX_BLOCKS];
  logic        block_mcu_last [MAX_BLOCKS];
  logic [15:0] store [MAX_BLOCKS][64];
  logic [15:0] expect_store [MAX_BLOCKS][64];
  logic [7:0]  expect_beats [MAX_BLOCKS];
  logic [2:0]  expect_first [MAX_BLOCKS];
  logic [2:0]  expect_last [MAX_BLOCKS];
  logic        expect_empty [MAX_BLOCKS];
  logic [63:0] beat_data [MAX_BEATS];
  logic [7:0]  beat_keep [MAX_BEATS];
  logic        beat_last [MAX_BEATS];
  int          expect_blocks;
  int          expect_cause;
  logic [31:0] ac_words [256];
  bit          gaps;
  int          errors = 0;

  // cache stand-in state
  logic [127:0] slot_data [128][8];
  int           offer_index;
  int           seal_index;
  logic [7:0]   stored_beats [128];
  logic [2:0]   ld_pipe_beat [3];
  logic         ld_pipe_tag [3];
  logic [6:0]   ld_pipe_slot [3];
  logic         ld_pipe_valid [3];
  bit           running = 1'b0;

  function automatic bit in_band(int k);
    return k >= int'(scan_cfg.ss) && k <= int'(scan_cfg.se);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // block offer
  always @(posedge clk) begin
    if (running) begin
      if (eb_valid && eb_ready) begin
        offer_index <= offer_index + 1;
        eb_valid <= 1'b0;
      end
      if (!(eb_valid && !eb_ready)) begin
        int n;
        n = (eb_valid && eb_ready) ? offer_index + 1 : offer_index;
        if (n < block_count && (!gaps || ($urandom % 4) != 0)) begin
          eb_valid <= 1'b1;
          eb_slot <= 7'(n % 128);
          eb_comp <= block_comp[n];
          eb_mcu_last <= block_mcu_last[n];
          eb_scan_last <= (n == block_count - 1);
          for (int j = 0; j < 8; j++) begin
            for (int i = 0; i < 8; i++) begin
              slot_data[n % 128][j][16*i +: 16] <= store[n][8*j + i];
            end
          end
        end else begin
          eb_valid <= 1'b0;
        end
      end
    end else begin
      eb_valid <= 1'b0;
    end
  end

  // reads: the staging register shows data three edges after the request register,
  // so the working register loads at the fourth, as from the cache
  always @(posedge clk) begin
    ld_ready <= running && (!gaps || ($urandom % 3) != 0);
    ld_pipe_valid[0] <= ld_valid && ld_ready;
    ld_pipe_beat[0] <= ld_beat;
    ld_pipe_tag[0] <= ld_tag;
    ld_pipe_slot[0] <= ld_slot;
    for (int i = 1; i < 3; i++) begin
      ld_pipe_valid[i] <= ld_pipe_valid[i-1];
      ld_pipe_beat[i] <= ld_pipe_beat[i-1];
      ld_pipe_tag[i] <= ld_pipe_tag[i-1];
      ld_pipe_slot[i] <= ld_pipe_slot[i-1];
    end
    ld_data_valid <= ld_pipe_valid[2];
    ld_data_beat <= ld_pipe_beat[2];
    ld_data_tag <= ld_pipe_tag[2];
    ld_data <= slot_data[ld_pipe_slot[2]][ld_pipe_beat[2]];
    if (ld_valid && ld_ready) begin
      if (scan_cfg.ah == 4'd0) begin
        fail("load in a first scan");
      end
      if (int'(ld_beat) < int'(scan_cfg.ss) / 8 || int'(ld_beat) > int'(scan_cfg.se) / 8) begin
        fail($sformatf("load of beat %0d outside the band", ld_beat));
      end
    end
  end

  // write-back
  always @(posedge clk) begin
    st_ready <= running && (!gaps || ($urandom % 3) != 0);
    sb_ready <= running && (!gaps || ($urandom % 3) != 0);
    // a first scan stores every beat it sends, a refinement scan only the
    // beats it changed, since the slot holds the others as fetched
    if (st_valid && st_ready) begin
      slot_data[st_slot][st_beat] <= st_data;
      if (stored_beats[st_slot][st_beat]) begin
        fail($sformatf("slot %0d beat %0d stored twice", st_slot, st_beat));
      end
      stored_beats[st_slot][st_beat] <= 1'b1;
    end
    if (sb_valid && sb_ready) begin
      int n;
      logic [7:0] sent;
      n = seal_index;
      seal_index <= seal_index + 1;
      stored_beats[sb_slot] <= 8'd0;
      if (sb_slot != 7'(n % 128)) begin
        fail($sformatf("block %0d sealed in slot %0d", n, sb_slot));
      end
      if (sb_empty !== expect_empty[n]
          || (!sb_empty && (sb_first !== expect_first[n] || sb_last !== expect_last[n]))) begin
        fail($sformatf("block %0d: DRAM beats %0d..%0d empty %0d, expected %0d..%0d empty %0d", n, sb_first,
                       sb_last, sb_empty, expect_first[n], expect_last[n], expect_empty[n]));
      end
      if (stored_beats[sb_slot] !== expect_beats[n]) begin
        fail($sformatf("block %0d: beats %b stored, expected %b", n, stored_beats[sb_slot], expect_beats[n]));
      end
      // the drain reads the stored beats and sends the others without strobes
      if (!sb_empty && sb_mask !== expect_beats[n]) begin
        fail($sformatf("block %0d: beats %b marked for the drain, expected %b", n, sb_mask, expect_beats[n]));
      end
      sent = 8'd0;
      for (int j = int'(sb_first); j <= int'(sb_last); j++) begin
        sent[j] = 1'b1;
      end
      if (!sb_empty) begin
        if ((stored_beats[sb_slot] & ~sent) != 8'd0
            || (scan_cfg.ah == 4'd0 && scan_cfg.ss != 6'd0 && stored_beats[sb_slot] != sent)) begin
          fail($sformatf("block %0d: beats %b stored for %0d..%0d", n, stored_beats[sb_slot], sb_first, sb_last));
        end
        for (int j = int'(sb_first); j <= int'(sb_last); j++) begin
          for (int i = 0; i < 8; i++) begin
            if (in_band(8*j + i)) begin
              store[n][8*j + i] = slot_data[sb_slot][j][16*i +: 16];
            end
          end
        end
      end else if (stored_beats[sb_slot] != 8'd0) begin
        fail("empty block with stored beats");
      end
    end
  end

  // write-back hazards: a load or a decoder write never meets a beat that
  // the register's previous block has not yet copied out
  always @(posedge clk) begin
    if (rst_n && running) begin
      for (int i = 0; i < 2; i++) begin
        logic [7:0] pending;
        logic [7:0] copying;
        copying = (u_entropy.copy && u_entropy.copy_ptr_q == 1'(i)) ? u_entropy.copy_select : 8'd0;
        // the block's own last write lands the cycle before its copies may start
        pending = (u_entropy.wb_valid_q[i] && u_entropy.wb_ready_q[i])
                  ? (u_entropy.wb_mask_q[i] & ~u_entropy.copied_q[i] & ~copying) : 8'd0;
        // a beat that its ended block left unchanged is free in the block's settle cycle
        if (u_entropy.wreg_load[i] && u_entropy.hold_q[i][u_entropy.load_beat] && !copying[u_entropy.load_beat]
            && !(u_entropy.settle_q[i] && !u_entropy.modified_now[i][u_entropy.load_beat])) begin
          fail($sformatf("register %0d beat %0d loaded while still held", i, u_entropy.load_beat));
        end
        if (u_entropy.wreg_write[i] && pending != 8'd0) begin
          fail($sformatf("register %0d written with beats %b still to copy", i, pending));
        end
        if (u_entropy.settle_q[i] && u_entropy.ac_scan && u_entropy.wb_valid_q[i]
            && !(u_entropy.seal_push && u_entropy.copy_ptr_q == 1'(i))) begin
          fail($sformatf("register %0d write-back taken over before its seal", i));
        end
      end
    end
  end

  // bitstream
  int beat_index;

  always @(posedge clk) begin
    if (bs_tvalid && bs_tready) begin
      beat_index <= beat_index + 1;
    end
    if (!(bs_tvalid && !bs_tready)) begin
      int b;
      b = (bs_tvalid && bs_tready) ? beat_index + 1 : beat_index;
      if (running && b < beat_count && (!gaps || ($urandom % 4) != 0)) begin
        bs_tvalid <= 1'b1;
        bs_tdata <= beat_data[b];
        bs_tkeep <= beat_keep[b];
        bs_tlast <= beat_last[b];
      end else begin
        bs_tvalid <= 1'b0;
      end
    end
  end

  // rate counters
  int symbol_cycles;
  int bit_cycles;
  int first_cycle;
  int last_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      if (u_entropy.state_q == 3'd2) begin
        symbol_cycles <= symbol_cycles + 1;
      end
      if ((u_entropy.state_q == 3'd3 || u_entropy.state_q == 3'd1) && win_consume == 6'd1
          && scan_cfg.ah != 4'd0 && scan_cfg.ss != 6'd0) begin
        bit_cycles <= bit_cycles + 1;
      end
      if (win_consume != 6'd0) begin
        if (first_cycle < 0) begin
          first_cycle <= cycle;
        end
        last_cycle <= cycle;
      end
    end
  end

  // case file
  task automatic load_case(string path);
    int fd;
    string key;
    int a;
    int b;
    int c;
    int d;
    int e;
    int v [12];
    int code;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    beat_count = 0;
    foreach (expect_beats[n]) begin
      expect_beats[n] = 8'hxx;
      expect_empty[n] = 1'bx;
    end
    huff_codes = '0;
    dc_values = '0;
    scan_cfg = '0;
    forever begin
      code = $fscanf(fd, "%s", key);
      if (code != 1 || key == "end") begin
        break;
      end
      case (key)
        "scan": begin
          code = $fscanf(fd, "%d %d %d %d %d %d", v[0], v[1], v[2], v[3], v[4], v[5]);
          code = $fscanf(fd, "%d %d %d %d %d %d", v[6], v[7], v[8], v[9], v[10], v[11]);
          scan_cfg.ss = 6'(v[0]);
          scan_cfg.se = 6'(v[1]);
          scan_cfg.ah = 4'(v[2]);
          scan_cfg.al = 4'(v[3]);
          scan_cfg.count = 2'(v[4]);
          scan_cfg.dc_table[0] = 2'(v[5]);
          scan_cfg.dc_table[1] = 2'(v[6]);
          scan_cfg.dc_table[2] = 2'(v[7]);
          scan_cfg.ac_table[0] = 2'(v[8]);
          scan_cfg.restart_interval = 16'(v[9]);
          block_count = v[10];
          gaps = v[11] != 0;
        end
        "size": begin
          code = $fscanf(fd, "%d %d", a, b);
          scan_cfg.cols = 16'(a);
          scan_cfg.rows = 16'(b);
        end
        "huff": begin
          code = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
          huff_codes.mincode[a][b] = 16'(c);
          huff_codes.count[a][b] = 9'(d);
          huff_codes.below[a][b] = 9'(e);
        end
        "dcval": begin
          code = $fscanf(fd, "%d %d %d", a, b, c);
          dc_values[a][b] = 4'(c);
        end
        "acval": begin
          code = $fscanf(fd, "%d %d", a, b);
          ac_words[a] = 32'(b);
        end
        "block": begin
          code = $fscanf(fd, "%d %d %d", a, b, c);
          block_comp[a] = 2'(b);
          block_mcu_last[a] = c != 0;
        end
        "before": begin
          code = $fscanf(fd, "%d", a);
          for (int k = 0; k < 64; k++) begin
            code = $fscanf(fd, "%d", b);
            store[a][k] = 16'(b);
          end
        end
        "after": begin
          code = $fscanf(fd, "%d", a);
          for (int k = 0; k < 64; k++) begin
            code = $fscanf(fd, "%d", b);
            expect_store[a][k] = 16'(b);
          end
        end
        "beats": begin
          code = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
          expect_beats[a] = 8'(b);
          expect_first[a] = 3'(c);
          expect_last[a] = 3'(d);
          expect_empty[a] = e != 0;
        end
        "beat": begin
          code = $fscanf(fd, "%d %d %d", a, b, c);
          beat_data[beat_count] = {32'(a), 32'(b)};
          beat_keep[beat_count] = 8'(c);
          beat_last[beat_count] = c[8];
          beat_count++;
        end
        "result": begin
          code = $fscanf(fd, "%d %d", a, b);
          expect_blocks = a;
          expect_cause = b;
        end
        default: begin
          $fatal(1, "unknown key %s in %s", key, path);
        end
      endcase
    end
    $fclose(fd);
  endtask

  // AC values through the idle port, then read back
  task automatic write_values();
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      acv_request = 1'b1;
      acv_write = 1'b1;
      acv_index = 8'(i);
      acv_write_data = ac_words[i];
    end
    @(negedge clk);
    acv_request = 1'b0;
    acv_write = 1'b0;
    for (int i = 0; i < 256; i += 37) begin
      @(negedge clk);
      acv_request = 1'b1;
      acv_index = 8'(i);
      @(negedge clk);
      acv_request = 1'b0;
      if (acv_read_data != ac_words[i]) begin
        fail($sformatf("AC value %0d read back %h", i, acv_read_data));
      end
    end
  endtask

  // scan start, from a falling edge
  task automatic start_scan();
    offer_index = 0;
    seal_index = 0;
    foreach (stored_beats[i]) begin
      stored_beats[i] = 8'd0;
    end
    beat_index = 0;
    symbol_cycles = 0;
    bit_cycles = 0;
    first_cycle = -1;
    last_cycle = 0;
    op_start = 1'b1;
    op_kind = OP_SCAN;
    running = 1'b1;
    @(negedge clk);
    op_start = 1'b0;
    op_kind = OP_NONE;
  endtask

  task automatic check_quiet(string what, bit after_abort);
    if (bs_tready || ld_valid || st_valid || sb_valid || eb_ready
        || ((ent_done || bsfe_done) && !after_abort)) begin
      fail($sformatf("%s: ready %0d ld %0d st %0d sb %0d eb %0d done %0d front end %0d", what,
                     bs_tready, ld_valid, st_valid, sb_valid, eb_ready, ent_done, bsfe_done));
    end
  endtask

  // abort (1) or core reset (2) in mid-traffic, then the same scan again
  task automatic interrupt(string name, string path, int kind, int after);
    int done_pulses;
    int ent_pulses;
    repeat (after) @(negedge clk);
    if (kind == 1) begin
      op_abort = 1'b1;
      running = 1'b0;
      bs_tvalid = 1'b0;
      @(negedge clk);
      op_abort = 1'b0;
      done_pulses = 0;
      ent_pulses = 0;
      for (int i = 0; i < 20; i++) begin
        done_pulses += int'(bsfe_done);
        ent_pulses += int'(ent_done);
        if (ent_done && ent_error != CAUSE_NONE) begin
          fail({name, ": abort reported a segment error"});
        end
        check_quiet({name, " after abort"}, 1'b1);
        @(negedge clk);
      end
      if (done_pulses != 1 || ent_pulses != 1) begin
        fail($sformatf("%s: %0d front end and %0d decoder done pulses after abort", name, done_pulses,
                       ent_pulses));
      end
      load_case(path);
      start_scan();
    end else begin
      rst_n = 1'b0;
      running = 1'b0;
      bs_tvalid = 1'b0;
      for (int i = 0; i < 5; i++) begin
        @(negedge clk);
        check_quiet({name, " in reset"}, 1'b0);
      end
      if (u_entropy.state_q != 3'd0 || u_bsfe.mode_q != 2'd0) begin
        fail($sformatf("%s: units not idle in reset", name));
      end
      // the scan starts on the first edge after the reset ends
      load_case(path);
      rst_n = 1'b1;
      start_scan();
    end
  endtask

  task automatic run_case(string name, string dir, int kind, int after);
    int timeout;
    int done_blocks;
    error_cause_t done_cause;
    bit bsfe_seen;
    bit stop_seen;
    int mismatches;
    load_case({dir, "/", name, ".case"});
    write_values();
    @(negedge clk);
    start_scan();
    if (kind != 0) begin
      interrupt(name, {dir, "/", name, ".case"}, kind, after);
    end

    timeout = 0;
    bsfe_seen = 1'b0;
    stop_seen = 1'b0;
    done_blocks = -1;
    done_cause = CAUSE_NONE;
    while ((done_blocks < 0 || !bsfe_seen) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
      if (scan_stop) begin
        stop_seen = 1'b1;
      end
      if (bsfe_done) begin
        bsfe_seen = 1'b1;
        if (!stop_seen) begin
          fail("front end done before scan_stop");
        end
      end
      if (ent_done) begin
        done_blocks = int'(ent_blocks);
        done_cause = ent_error;
        if (!ent_finished) begin
          fail("ent_done without ent_finished");
        end
      end
    end
    running = 1'b0;
    repeat (8) @(posedge clk);

    if (timeout >= 200000) begin
      fail($sformatf("%s: timeout (done %0d, front end %0d)", name, done_blocks, bsfe_seen));
    end
    if (done_blocks != expect_blocks) begin
      fail($sformatf("%s: %0d blocks finished, expected %0d", name, done_blocks, expect_blocks));
    end
    if (int'(done_cause) != expect_cause) begin
      fail($sformatf("%s: cause %0d, expected %0d", name, done_cause, expect_cause));
    end
    if (beat_index != beat_count) begin
      fail($sformatf("%s: %0d of %0d packet beats taken", name, beat_index, beat_count));
    end
    if (seal_index != expect_blocks) begin
      fail($sformatf("%s: %0d blocks written back, expected %0d", name, seal_index, expect_blocks));
    end
    // every beat stored belongs to a sealed block
    if (expect_cause == 0) begin
      foreach (stored_beats[i]) begin
        if (stored_beats[i] != 8'd0) begin
          fail($sformatf("%s: slot %0d beats %b stored without a seal", name, i, stored_beats[i]));
        end
      end
    end
    mismatches = 0;
    for (int n = 0; n < block_count; n++) begin
      for (int k = 0; k < 64; k++) begin
        if (store[n][k] !== expect_store[n][k]) begin
          mismatches++;
          if (mismatches < 6) begin
            fail($sformatf("%s: block %0d coefficient %0d is %0d, expected %0d", name, n, k,
                           $signed(store[n][k]), $signed(expect_store[n][k])));
          end
        end
      end
    end
    $display("%-18s %0d blocks %4d cause %0d cycles %6d symbols %5d bits %5d mismatches %0d",
             name, kind, done_blocks, done_cause, last_cycle - first_cycle + 1, symbol_cycles, bit_cycles,
             mismatches);
    if (name == "rate_dc_first" || name == "rate_dc_refine") begin
      $display("RATE %s block_cycles %0.3f", name, real'(last_cycle - first_cycle + 1) / real'(done_blocks));
    end
    if (name == "rate_ac_first") begin
      $display("RATE symbol_cycles %0.3f", real'(last_cycle - first_cycle + 1) / real'(symbol_cycles));
    end
    if (name == "rate_ac_refine") begin
      $display("RATE correction_bit_cycles %0.3f",
               real'(last_cycle - first_cycle + 1 - 2 * symbol_cycles) / real'(bit_cycles));
    end
  endtask

  initial begin
    string dir;
    string names [$];
    string line;
    int fd;
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "build/entropy/cases";
    end
    fd = $fopen({dir, "/cases.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no case list in %s", dir);
    end
    while ($fscanf(fd, "%s", line) == 1) begin
      names.push_back(line);
    end
    $fclose(fd);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (bs_tready) begin
      fail("bs_tready high outside a scan");
    end
    if ($isunknown({bs_tready, bsfe_done, win_count, win_end, win_consume, restart_take, scan_stop,
                    eb_ready, ld_valid, st_valid, sb_valid, ent_finished, ent_done, ent_error, ent_blocks})) begin
      fail("control output unknown after reset");
    end

    if ($value$plusargs("only=%s", line)) begin
      int kind;
      int after;
      kind = 0;
      after = 0;
      void'($value$plusargs("kind=%d", kind));
      void'($value$plusargs("after=%d", after));
      run_case(line, dir, kind, after);
      names = {line};
    end else begin
      foreach (names[i]) begin
        run_case(names[i], dir, 0, 0);
      end
      run_case("ac_refine_full", dir, 1, 300);
      run_case("dc_first_420", dir, 1, 40);
      run_case("ac_first_restart", dir, 2, 500);
      run_case("dc_refine", dir, 2, 30);
      run_case("ac_first_low", dir, 0, 0);
    end

    if (errors == 0) begin
      $display("BENCH PASS (%0d cases)", names.size());
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
  end

endmodule
