// Unit testbench of jdec_idct against the specification's integer formulas
`timescale 1ns / 1ps

module idct_tb;
  import jdec_pkg::*;

  localparam int PARTS = 8 / IDCT_COLUMNS;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          op_start = 1'b0;
  op_kind_t                      op_kind = OP_NONE;
  logic                          op_abort = 1'b0;
  logic                          dq_valid = 1'b0;
  logic                          dq_ready;
  logic [IDCT_COLUMNS-1:0][15:0] dq_coef = '0;
  logic [2:0]                    dq_column = '0;
  logic                          dq_part = 1'b0;
  logic [1:0]                    dq_comp = '0;
  logic [2:0]                    dq_block = '0;
  logic                          dq_mcu_last = 1'b0;
  logic                          dq_frame_last = 1'b0;
  logic                          px_valid;
  logic                          px_ready = 1'b1;
  logic [2:0]                    px_row;
  logic [63:0]                   px_data;
  logic [1:0]                    px_comp;
  logic [2:0]                    px_block;
  logic                          px_mcu_last;
  logic                          px_frame_last;

  always #0.5 clk = !clk;

  jdec_idct dut (.*);

  // reference
  longint matrix [8][8];

  function automatic longint limit(longint value, longint low, longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  typedef logic [7:0][7:0][15:0] block_t;
  typedef logic [7:0][7:0][7:0] pixels_t;

  function automatic pixels_t reference(block_t block);
    longint column [8][8];
    pixels_t pixels;
    for (int u = 0; u < 8; u++) begin
      for (int y = 0; y < 8; y++) begin
        longint sum;
        sum = 0;
        for (int v = 0; v < 8; v++) begin
          sum += matrix[y][v] * longint'($signed(block[v][u]));
        end
        column[y][u] = limit((sum + 1024) >>> 11, -32768, 32767);
      end
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        longint sum;
        sum = 0;
        for (int u = 0; u < 8; u++) begin
          sum += matrix[x][u] * column[y][u];
        end
        pixels[y][x] = 8'(limit(((sum + 16384) >>> 15) + 128, 0, 255));
      end
    end
    return pixels;
  endfunction

  // source: one item per column part
  typedef struct packed {
    logic [IDCT_COLUMNS-1:0][15:0] coef;
    logic [2:0]                    column;
    logic                          part;
    logic [1:0]                    comp;
    logic [2:0]                    block;
    logic                          mcu_last;
    logic                          frame_last;
  } item_t;

  typedef struct packed {
    logic [2:0]  row;
    logic [63:0] data;
    logic [1:0]  comp;
    logic [2:0]  block;
    logic        mcu_last;
    logic        frame_last;
  } row_t;

  item_t items [$];
  row_t  expected [$];
  int    head = 0;
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    errors = 0;
  int    rows_seen = 0;
  longint cycle = 0;
  longint first_row_cycle = -1;
  longint last_row_cycle = -1;
  int    block_count = 0;

  task automatic add_block(block_t block);
    pixels_t pixels;
    logic [1:0] comp;
    logic [2:0] index;
    logic mcu_last;
    logic frame_last;
    comp = 2'($urandom_range(2));
    index = 3'(block_count % 6);
    mcu_last = index == 3'd5;
    frame_last = $urandom_range(15) == 0;
    block_count++;
    for (int u = 0; u < 8; u++) begin
      for (int part = 0; part < PARTS; part++) begin
        item_t item;
        for (int i = 0; i < IDCT_COLUMNS; i++) begin
          item.coef[i] = block[IDCT_COLUMNS * part + i][u];
        end
        item.column = 3'(u);
        item.part = part[0];
        item.comp = comp;
        item.block = index;
        item.mcu_last = mcu_last;
        item.frame_last = frame_last;
        items.push_back(item);
      end
    end
    pixels = reference(block);
    for (int y = 0; y < 8; y++) begin
      row_t row;
      row.row = 3'(y);
      row.data = pixels[y];
      row.comp = comp;
      row.block = index;
      row.mcu_last = mcu_last;
      row.frame_last = frame_last;
      expected.push_back(row);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || op_abort) begin
      dq_valid <= 1'b0;
      head = items.size();
    end else begin
      if (dq_valid && dq_ready) begin
        head = head + 1;
      end
      if (!dq_valid || dq_ready) begin
        if (head < items.size() && $urandom_range(99) < valid_percent) begin
          dq_valid <= 1'b1;
          dq_coef <= items[head].coef;
          dq_column <= items[head].column;
          dq_part <= items[head].part;
          dq_comp <= items[head].comp;
          dq_block <= items[head].block;
          dq_mcu_last <= items[head].mcu_last;
          dq_frame_last <= items[head].frame_last;
        end else begin
          dq_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    px_ready <= $urandom_range(99) < ready_percent;
  end

  // monitor
  logic held;
  row_t held_row;

  always @(posedge clk) begin
    row_t seen;
    seen.row = px_row;
    seen.data = px_data;
    seen.comp = px_comp;
    seen.block = px_block;
    seen.mcu_last = px_mcu_last;
    seen.frame_last = px_frame_last;
    if (held && (!px_valid || seen !== held_row)) begin
      $display("ERROR: pixel row changed while stalled at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && px_valid && px_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected pixel row %0d at cycle %0d", px_row, cycle);
        errors++;
      end else begin
        if (seen !== expected[0]) begin
          if (errors < 10) begin
            $display("ERROR: row %0d block %0d: got %h tag %h, expected %h tag %h", px_row, px_block,
                     px_data, {seen.row, seen.comp, seen.block, seen.mcu_last, seen.frame_last},
                     expected[0].data, {expected[0].row, expected[0].comp, expected[0].block,
                                        expected[0].mcu_last, expected[0].frame_last});
          end
          errors++;
        end
        void'(expected.pop_front());
      end
      rows_seen++;
      if (first_row_cycle < 0) begin
        first_row_cycle = cycle;
      end
      last_row_cycle = cycle;
    end
    held = rst_n && !op_abort && !op_start && px_valid && !px_ready;
    held_row = seen;
    if (!rst_n || op_abort || op_start) begin
      expected.delete();
    end
  end

  // stimulus
  function automatic block_t random_block(int kind);
    block_t block;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        case (kind)
          0: block[v][u] = 16'($signed($urandom_range(4095)) - 2048);
          1: block[v][u] = 16'($urandom);
          2: block[v][u] = ($urandom_range(3) == 0) ? 16'($signed($urandom_range(1023)) - 512) : 16'd0;
          default: block[v][u] = (v == 0 && u == 0) ? 16'($signed($urandom_range(8191)) - 4096) : 16'd0;
        endcase
      end
    end
    return block;
  endfunction

  function automatic block_t pattern_block(int y, int sign, int value);
    block_t block;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        longint element;
        element = (matrix[y][v] * matrix[y][u] * sign >= 0) ? value : -value;
        block[v][u] = 16'(limit(element, -32768, 32767));
      end
    end
    return block;
  endfunction

  task automatic wait_drain(int limit_cycles);
    int waited;
    waited = 0;
    while ((head < items.size() || expected.size() != 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit_cycles) begin
      $display("ERROR: timeout with %0d items and %0d rows outstanding", items.size() - head,
               expected.size());
      errors++;
    end
    repeat (8) @(posedge clk);
  endtask

  initial begin
    int blocks;
    longint span;

    for (int x = 0; x < 8; x++) begin
      for (int u = 0; u < 8; u++) begin
        real scale;
        scale = (u == 0) ? 1.0 / $sqrt(2.0) : 1.0;
        matrix[x][u] = longint'(8192.0 * scale / 2.0 * $cos((2.0 * x + 1.0) * u * 3.14159265358979 / 16.0));
      end
    end

    repeat (4) @(negedge clk);
    if ($isunknown({px_valid, dq_ready})) begin
      $display("ERROR: control output unknown in reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // full rate, no stalls
    blocks = 32;
    for (int n = 0; n < blocks; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(2000);
    span = last_row_cycle - first_row_cycle;
    $display("full rate: %0d blocks, %0d cycles from first to last row, %0.2f cycles per block",
             blocks, span + 1, real'(span + 1) / blocks);
    if (span != longint'((8 * blocks - 1) * PARTS)) begin
      $display("ERROR: rows were %0d cycles apart, expected %0d", span, (8 * blocks - 1) * PARTS);
      errors++;
    end

    // saturation corners
    for (int y = 0; y < 8; y++) begin
      add_block(pattern_block(y, 1, 32767));
      add_block(pattern_block(y, -1, 32768));
    end
    add_block({64{16'h7fff}});
    add_block({64{16'h8000}});
    add_block({64{16'h0000}});
    wait_drain(2000);

    // random stalls on both sides
    valid_percent = 70;
    ready_percent = 60;
    for (int n = 0; n < 64; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(10000);

    // output stalled for long stretches
    valid_percent = 100;
    ready_percent = 15;
    for (int n = 0; n < 16; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(10000);

    // abort in mid traffic, then new blocks
    ready_percent = 80;
    for (int n = 0; n < 8; n++) begin
      add_block(random_block(1));
    end
    repeat (30) @(negedge clk);
    op_abort <= 1'b1;
    @(negedge clk);
    op_abort <= 1'b0;
    repeat (40) @(posedge clk);
    if (px_valid) begin
      $display("ERROR: pixel row after an abort");
      errors++;
    end
    for (int n = 0; n < 8; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(4000);

    // a block held by a stalled output is dropped by the next start
    ready_percent = 0;
    add_block(random_block(1));
    repeat (60) @(negedge clk);
    if (!px_valid) begin
      $display("ERROR: no held pixel row before the start");
      errors++;
    end
    op_start <= 1'b1;
    op_kind <= OP_OUTPUT;
    @(negedge clk);
    op_start <= 1'b0;
    op_kind <= OP_NONE;
    ready_percent = 100;
    repeat (40) @(negedge clk);
    for (int n = 0; n < 8; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(4000);

    // reset in mid traffic, then new blocks
    for (int n = 0; n < 8; n++) begin
      add_block(random_block(0));
    end
    repeat (25) @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    if (px_valid) begin
      $display("ERROR: pixel row valid after the first reset edge");
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < 8; n++) begin
      add_block(random_block(n % 4));
    end
    wait_drain(4000);

    $display("%0d rows checked, %0d errors, IDCT_COLUMNS %0d", rows_seen, errors, IDCT_COLUMNS);
    if (errors == 0 && rows_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR: bench timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
