// Unit testbench of the register port and the register file
`timescale 1ns / 1ps

module regport_tb;

  import jdec_pkg::*;

  localparam int ACCESS_TIMEOUT = 400;

  // clocks: about 9 core cycles a register cycle, with a drifting phase;
  // +core_period_ns slows the core clock toward the register clock
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  realtime core_period = 1.111;
  realtime core_high;

  initial begin
    if ($value$plusargs("core_period_ns=%f", core_period)) begin
      $display("core clock period %0.3f ns", core_period);
    end
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      #(core_high) clk = ~clk;
      #(core_period - core_high) clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 reg_clk = ~reg_clk;
    end
  end

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // host side
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  // crossing
  logic        request_level;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic [31:0] acknowledge_data;
  logic        irq_level;

  // units
  logic         op_start;
  op_kind_t     op_kind;
  logic         op_abort;
  logic         busy_clear;
  logic         busy_scan;
  logic         busy_output;
  frame_cfg_t   frame_cfg;
  scan_cfg_t    scan_cfg;
  huff_codes_t  huff_codes;
  dc_values_t   dc_values;
  logic         acv_request;
  logic         acv_write;
  logic [7:0]   acv_index;
  logic [31:0]  acv_write_data;
  logic [31:0]  acv_read_data;
  logic         qt_write;
  logic         qt_read;
  logic [4:0]   qt_address;
  logic         qt_half;
  logic [31:0]  qt_write_data;
  logic [31:0]  qt_read_data;
  logic         bsfe_done = 1'b0;
  logic         ent_done = 1'b0;
  error_cause_t ent_error = CAUSE_NONE;
  logic [23:0]  ent_blocks = '0;
  logic         cache_done = 1'b0;
  logic         out_done = 1'b0;

  jdec_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .irq_level         (irq_level)
  );

  jdec_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .acknowledge_data  (acknowledge_data),
    .irq_level         (irq_level),
    .op_start          (op_start),
    .op_kind           (op_kind),
    .op_abort          (op_abort),
    .busy_clear        (busy_clear),
    .busy_scan         (busy_scan),
    .busy_output       (busy_output),
    .frame_cfg         (frame_cfg),
    .scan_cfg          (scan_cfg),
    .huff_codes        (huff_codes),
    .dc_values         (dc_values),
    .acv_request       (acv_request),
    .acv_write         (acv_write),
    .acv_index         (acv_index),
    .acv_write_data    (acv_write_data),
    .acv_read_data     (acv_read_data),
    .qt_write          (qt_write),
    .qt_read           (qt_read),
    .qt_address        (qt_address),
    .qt_half           (qt_half),
    .qt_write_data     (qt_write_data),
    .qt_read_data      (qt_read_data),
    .bsfe_done         (bsfe_done),
    .ent_done          (ent_done),
    .ent_error         (ent_error),
    .ent_blocks        (ent_blocks),
    .cache_done        (cache_done),
    .out_done          (out_done)
  );

  // memories as the entropy decoder and the dequantizer hold them
  jdec_sram_256x32 u_acv_memory (
    .clk        (clk),
    .enable     (acv_request),
    .write      (acv_write),
    .address    (acv_index),
    .write_data (acv_write_data),
    .read_data  (acv_read_data)
  );

  logic [1:0][45:0] qt_memory_read;
  logic             qt_half_read;

  for (genvar h = 0; h < 2; h++) begin : g_quant
    jdec_sram_32x46 u_memory (
      .clk        (clk),
      .enable     ((qt_write || qt_read) && qt_half == h),
      .write      (qt_write),
      .address    (qt_address),
      .write_data ({14'd0, qt_write_data}),
      .read_data  (qt_memory_read[h])
    );
  end

  always_ff @(posedge clk) begin
    qt_half_read <= qt_half;
  end

  assign qt_read_data = qt_memory_read[qt_half_read][31:0];

  // errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, message);
  endtask

  // an unknown condition fails in a four-state simulator
  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      fail(message);
    end
  endtask

  // unit responses: done pulses asked for by the tests
  int bsfe_asked = 0;
  int bsfe_given = 0;
  int ent_asked = 0;
  int ent_given = 0;
  int cache_asked = 0;
  int cache_given = 0;
  int out_asked = 0;
  int out_given = 0;

  always @(posedge clk) begin
    bsfe_done <= bsfe_asked != bsfe_given;
    if (bsfe_asked != bsfe_given) bsfe_given++;
    ent_done <= ent_asked != ent_given;
    if (ent_asked != ent_given) ent_given++;
    cache_done <= cache_asked != cache_given;
    if (cache_asked != cache_given) cache_given++;
    out_done <= out_asked != out_given;
    if (out_asked != out_given) out_given++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_clear();
    cache_asked++;
    core_cycles(4);
  endtask

  task automatic finish_scan();
    ent_asked++;
    core_cycles(3);
    bsfe_asked++;
    core_cycles(3);
    cache_asked++;
    core_cycles(4);
  endtask

  task automatic finish_output();
    out_asked++;
    core_cycles(3);
    cache_asked++;
    core_cycles(4);
  endtask

  // monitors, which judge nothing before the first reset has acted
  logic monitoring = 1'b0;
  int op_starts = 0;
  int op_aborts = 0;
  int acknowledge_rises = 0;
  logic acknowledge_before = 1'b0;
  logic rst_n_before = 1'b0;
  logic acknowledge_at_reset = 1'b0;
  logic core_running = 1'b0;

  always @(posedge clk) begin
    if (monitoring) monitor_core();
    core_running = rst_n;
    acknowledge_before <= acknowledge_level;
    rst_n_before <= rst_n;
  end

  task automatic monitor_core();
    if (op_start) op_starts++;
    if (op_abort) op_aborts++;
    if (acknowledge_level && !acknowledge_before) acknowledge_rises++;
    if (core_running && !rst_n) acknowledge_at_reset = acknowledge_level;

    // nothing rises or starts on an edge that saw rst_n low
    if (!rst_n_before) begin
      check(!(acknowledge_level && !acknowledge_before), "acknowledge rose during rst_n");
      check(!op_start && !op_abort, "operation control during rst_n");
    end

    // tables belong to the units while busy
    if (acv_request) check(!(busy_clear || busy_scan || busy_output), "AC value memory used while busy");
    if (qt_write || qt_read) check(!(busy_clear || busy_scan || busy_output), "quantization memory used while busy");
    check($countones({busy_clear, busy_scan, busy_output}) <= 1, "more than one busy level");
  endtask

  // register side monitors
  logic        request_before = 1'b0;
  logic [42:0] request_fields_before;
  logic        reg_ack_before = 1'b0;
  logic [31:0] reg_rdata_before;
  logic        reg_ack_rose_in_reset = 1'b0;
  logic        core_reset_at_register_edge = 1'b0;

  always @(posedge reg_clk) begin
    if (monitoring) monitor_register();
    request_before <= request_level;
    request_fields_before <= {request_write, request_address, request_data};
    reg_ack_before <= reg_ack;
    reg_rdata_before <= reg_rdata;
    core_reset_at_register_edge <= !core_running;
  end

  task automatic monitor_register();
    if (request_level && request_before) begin
      check({request_write, request_address, request_data} == request_fields_before, "request fields moved while requested");
    end
    if (reg_ack && reg_ack_before) begin
      check(reg_rdata == reg_rdata_before, "reg_rdata moved while acknowledged");
    end
    // reg_ack rose on the previous edge
    if (reg_ack && !reg_ack_before && core_reset_at_register_edge) begin
      reg_ack_rose_in_reset = 1'b1;
      check(acknowledge_at_reset, "reg_ack rose in rst_n without an earlier acknowledge");
    end
  endtask

  // host accesses
  task automatic host_access(input logic write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;

    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < ACCESS_TIMEOUT);
    check(reg_ack, $sformatf("no acknowledge for address 0x%03x", address));
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack && cycles < ACCESS_TIMEOUT);
    check(!reg_ack, "reg_ack stuck high");
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    host_access(1'b1, address, data, read_data);
    check(read_data == 32'd0, $sformatf("write to 0x%03x returned %08x", address, read_data));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s: 0x%03x read %08x, expected %08x", what, address, data, expected));
  endtask

  // STATUS fields
  function automatic logic [31:0] status_word(input logic busy, input logic done, input logic seg_error,
                                              input logic aborted, input logic command_error,
                                              input logic [1:0] op, input logic [1:0] cause);
    return {22'd0, cause, 1'b0, op, command_error, aborted, seg_error, done, busy};
  endfunction

  // register map
  typedef struct {
    logic [9:0]  address;
    logic [31:0] mask;
  } rw_register_t;

  rw_register_t rw_registers[$];

  initial begin
    rw_registers.push_back('{10'h005, 32'h0000_0003});
    rw_registers.push_back('{10'h008, 32'hFFFF_FFFF});
    rw_registers.push_back('{10'h009, 32'hFFFF_FFFF});
    rw_registers.push_back('{10'h00A, 32'h0000_03F3});
    for (int c = 0; c < 3; c++) begin
      rw_registers.push_back('{10'(10'h010 + 3 * c), 32'hFFFF_FF80});
      rw_registers.push_back('{10'(10'h011 + 3 * c), 32'h0000_00FF});
      rw_registers.push_back('{10'(10'h012 + 3 * c), 32'h0000_FFFF});
    end
    rw_registers.push_back('{10'h020, 32'h033F_3F3F});
    rw_registers.push_back('{10'h021, 32'h00FF_3F3F});
    rw_registers.push_back('{10'h022, 32'hFFFF_FFFF});
    rw_registers.push_back('{10'h023, 32'h0000_FFFF});
    for (int t = 0; t < 4; t++) begin
      rw_registers.push_back('{10'(10'h030 + 2 * t), 32'hFFFF_FFFF});
      rw_registers.push_back('{10'(10'h031 + 2 * t), 32'h0000_FFFF});
    end
  end

  // expected outputs of the frame, scan and DC registers
  task automatic check_parameters(input logic [31:0] value [10'h000:10'h03F]);
    for (int c = 0; c < 3; c++) begin
      check(frame_cfg.base[c] == {value[10'h011 + 3 * c][7:0], value[10'h010 + 3 * c][31:7]}, $sformatf("frame_cfg.base[%0d]", c));
      check(frame_cfg.stride[c] == value[10'h012 + 3 * c][15:0], $sformatf("frame_cfg.stride[%0d]", c));
      check(frame_cfg.qtable[c] == value[10'h00A][4 + 2 * c +: 2], $sformatf("frame_cfg.qtable[%0d]", c));
      check(scan_cfg.component[c] == value[10'h020][8 * c +: 2], $sformatf("scan_cfg.component[%0d]", c));
      check(scan_cfg.dc_table[c] == value[10'h020][8 * c + 2 +: 2], $sformatf("scan_cfg.dc_table[%0d]", c));
      check(scan_cfg.ac_table[c] == value[10'h020][8 * c + 4 +: 2], $sformatf("scan_cfg.ac_table[%0d]", c));
    end
    check(frame_cfg.width == value[10'h008][15:0] && frame_cfg.height == value[10'h008][31:16], "frame_cfg size");
    check(frame_cfg.mcu_cols == value[10'h009][15:0] && frame_cfg.mcu_rows == value[10'h009][31:16], "frame_cfg MCUs");
    check(frame_cfg.format == frame_format_t'(value[10'h00A][1:0]), "frame_cfg.format");
    check(scan_cfg.count == value[10'h020][25:24], "scan_cfg.count");
    check(scan_cfg.ss == value[10'h021][5:0] && scan_cfg.se == value[10'h021][13:8], "scan_cfg band");
    check(scan_cfg.ah == value[10'h021][19:16] && scan_cfg.al == value[10'h021][23:20], "scan_cfg approximation");
    check(scan_cfg.cols == value[10'h022][15:0] && scan_cfg.rows == value[10'h022][31:16], "scan_cfg size");
    check(scan_cfg.restart_interval == value[10'h023][15:0], "scan_cfg.restart_interval");
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) begin
        check(dc_values[t][i] == value[10'h030 + 2 * t][4 * i +: 4], $sformatf("dc_values[%0d][%0d]", t, i));
      end
      for (int i = 0; i < 4; i++) begin
        check(dc_values[t][8 + i] == value[10'h031 + 2 * t][4 * i +: 4], $sformatf("dc_values[%0d][%0d]", t, 8 + i));
      end
    end
  endtask

  // tests
  logic [31:0] shadow [10'h000:10'h03F];
  logic [24:0] huff_shadow [128];
  logic [31:0] acv_shadow [256];
  logic [31:0] quant_shadow [64];
  logic [31:0] data;
  int          starts_before;
  int          aborts_before;

  task automatic reset_both();
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(posedge clk);
    check(!$isunknown({op_start, op_kind, op_abort, busy_clear, busy_scan, busy_output, acknowledge_level, irq_level,
                       acv_request, acv_write, qt_write, qt_read, request_level, reg_ack, reg_rdata, reg_irq}),
          "control output unknown in reset");
    #0.1;
    rst_n = 1'b1;
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
  endtask

  localparam logic [9:0] holes [10] = '{10'h007, 10'h00B, 10'h019, 10'h01F, 10'h024, 10'h02F, 10'h038, 10'h03F, 10'h200, 10'h3FF};

  task automatic test_registers();
    $display("test: registers");
    expect_register(10'h000, 32'h4A44_4543, "ID");
    expect_register(10'h001, 32'(IDCT_COLUMNS), "CAPS");
    expect_register(10'h002, 32'd0, "CTRL reads zero");
    expect_register(10'h003, 32'd0, "STATUS after reset");
    expect_register(10'h006, 32'd0, "BLOCKS after reset");

    foreach (shadow[a]) shadow[a] = '0;

    // every RW register: all ones, then a random pattern
    foreach (rw_registers[i]) begin
      write_register(rw_registers[i].address, 32'hFFFF_FFFF);
      expect_register(rw_registers[i].address, rw_registers[i].mask, "all ones");
      data = $urandom();
      write_register(rw_registers[i].address, data);
      shadow[rw_registers[i].address] = data & rw_registers[i].mask;
    end
    foreach (rw_registers[i]) begin
      expect_register(rw_registers[i].address, shadow[rw_registers[i].address], "random pattern");
    end
    check_parameters(shadow);

    // read-only registers ignore writes, holes read zero
    write_register(10'h000, 32'h1234_5678);
    expect_register(10'h000, 32'h4A44_4543, "ID after a write");
    write_register(10'h001, 32'hFFFF_FFFF);
    expect_register(10'h001, 32'(IDCT_COLUMNS), "CAPS after a write");
    write_register(10'h006, 32'hFFFF_FFFF);
    expect_register(10'h006, 32'd0, "BLOCKS after a write");
    foreach (holes[i]) begin
      write_register(holes[i], 32'hFFFF_FFFF);
      expect_register(holes[i], 32'd0, "unused address");
    end
    expect_register(10'h003, 32'd0, "STATUS after hole writes");
    check(op_starts == 0, "start from a register write");
  endtask

  // Every entry written with one value, then read back after the last write.
  // A random draw can leave a bit at one value in some entry, so the ones
  // and zeros passes make sure each bit is seen both ways after the writes
  // to all other entries.
  task automatic huffman_fill(input logic [24:0] value);
    for (int i = 0; i < 128; i++) begin
      write_register(10'(10'h080 + i), {7'd0, value});
    end
    for (int i = 0; i < 128; i++) begin
      expect_register(10'(10'h080 + i), {7'd0, value}, $sformatf("HUFF_CODE filled with %07x", value));
      check(huff_codes.mincode[i / 16][i % 16] == value[15:0] && huff_codes.count[i / 16][i % 16] == value[24:16],
            $sformatf("huff_codes entry %0d filled with %07x", i, value));
    end
  endtask

  task automatic test_huffman();
    int total;
    $display("test: Huffman codes");
    huffman_fill(25'h1FF_FFFF);
    huffman_fill(25'h000_0000);
    for (int i = 0; i < 128; i++) begin
      huff_shadow[i] = 25'($urandom());
      write_register(10'(10'h080 + i), {7'($urandom()), huff_shadow[i]});
    end
    for (int i = 0; i < 128; i++) begin
      expect_register(10'(10'h080 + i), {7'd0, huff_shadow[i]}, "HUFF_CODE");
    end
    for (int t = 0; t < 8; t++) begin
      total = 0;
      for (int l = 0; l < 16; l++) begin
        check(huff_codes.mincode[t][l] == huff_shadow[16 * t + l][15:0], $sformatf("mincode[%0d][%0d]", t, l));
        check(huff_codes.count[t][l] == huff_shadow[16 * t + l][24:16], $sformatf("count[%0d][%0d]", t, l));
        check(huff_codes.below[t][l] == 9'(total), $sformatf("below[%0d][%0d] %0d, expected %0d", t, l, huff_codes.below[t][l], 9'(total)));
        total += huff_shadow[16 * t + l][24:16];
      end
    end
  endtask

  function automatic logic [31:0] quant_memory_word(input int half, input logic [4:0] address);
    if (half == 0) begin
      return g_quant[0].u_memory.u_macro.mem[address][31:0];
    end
    return g_quant[1].u_memory.u_macro.mem[address][31:0];
  endfunction

  task automatic test_memories();
    logic [7:0] index;
    $display("test: AC values and quantization");
    for (int n = 0; n < 48; n++) begin
      index = (n < 2) ? 8'(n * 255) : 8'($urandom());
      for (int lane = 0; lane < 4; lane++) begin
        acv_shadow[index][8 * lane +: 8] = 8'($urandom());
        write_register({2'b01, index}, {1'($urandom()), 21'd0, 2'(lane), acv_shadow[index][8 * lane +: 8]});
      end
      expect_register({2'b01, index}, acv_shadow[index], "AC_VALUES");
    end

    // one lane rewritten leaves the other three
    write_register(10'h1FF, 32'h0000_02A5);
    acv_shadow[255][23:16] = 8'hA5;
    expect_register(10'h1FF, acv_shadow[255], "AC_VALUES one lane");

    for (int a = 0; a < 64; a++) begin
      quant_shadow[a] = $urandom();
      write_register(10'(10'h040 + a), quant_shadow[a]);
    end
    for (int a = 0; a < 64; a++) begin
      expect_register(10'(10'h040 + a), quant_shadow[a], "QUANT");
      check(quant_memory_word(a % 2, 5'(a / 2)) == quant_shadow[a], $sformatf("QUANT %0d in table %0d column %0d", a, a / 16, (a / 2) % 8));
    end
  endtask

  task automatic test_operations();
    $display("test: operations, busy writes, errors");

    // clear, with writes while busy
    starts_before = op_starts;
    write_register(10'h002, 32'h1);
    check(op_starts == starts_before + 1 && op_kind == OP_CLEAR && busy_clear, "clear start");
    expect_register(10'h003, status_word(1, 0, 0, 0, 0, 1, 0), "STATUS while clearing");
    write_register(10'h008, 32'hDEAD_BEEF);
    expect_register(10'h008, shadow[10'h008], "FRAME_SIZE written while busy");
    expect_register(10'h003, status_word(1, 0, 0, 0, 1, 1, 0), "CMD_ERROR after a busy write");
    expect_register(10'h004, 32'h2, "IRQ ERROR after a busy write");
    write_register(10'h004, 32'h2);
    write_register(10'h090, 32'h0);
    expect_register(10'h090, {7'd0, huff_shadow[16]}, "HUFF_CODE written while busy");
    expect_register(10'h004, 32'h2, "IRQ ERROR after a busy table write");
    write_register(10'h004, 32'h2);
    write_register(10'h031, 32'h0);
    write_register(10'h1FF, 32'h0000_0011);
    write_register(10'h041, 32'h0);
    expect_register(10'h1FF, 32'd0, "AC_VALUES read while busy");
    expect_register(10'h041, 32'd0, "QUANT read while busy");
    write_register(10'h004, 32'h3);
    write_register(10'h002, 32'h2);
    check(op_starts == starts_before + 1 && busy_clear, "start while busy");
    expect_register(10'h004, 32'h2, "IRQ ERROR after a start while busy");
    write_register(10'h005, 32'h0);
    finish_clear();
    expect_register(10'h003, status_word(0, 1, 0, 0, 1, 1, 0), "STATUS after clear");
    expect_register(10'h004, 32'h3, "IRQ after clear");
    write_register(10'h004, 32'h3);
    expect_register(10'h1FF, acv_shadow[255], "AC_VALUES after busy writes");
    expect_register(10'h041, quant_shadow[1], "QUANT after busy writes");
    expect_register(10'h031, shadow[10'h031], "DC_VALUES after a busy write");
    check_parameters(shadow);

    // illegal and empty starts while idle
    starts_before = op_starts;
    write_register(10'h002, 32'h3);
    write_register(10'h002, 32'h8);
    write_register(10'h002, 32'h0);
    check(op_starts == starts_before && op_aborts == 0, "illegal start started something");
    expect_register(10'h003, status_word(0, 1, 0, 0, 1, 1, 0), "STATUS after an illegal start");
    write_register(10'h002, 32'h7);
    check(op_starts == starts_before, "three start bits");

    // scan that ends with a code error; pulses in another order
    write_register(10'h002, 32'h2);
    check(op_starts == starts_before + 1 && op_kind == OP_SCAN && busy_scan, "scan start");
    expect_register(10'h003, status_word(1, 0, 0, 0, 0, 2, 0), "STATUS while scanning");
    cache_asked++;
    bsfe_asked++;
    core_cycles(20);
    check(busy_scan, "scan ended before the entropy decoder");
    ent_error = CAUSE_BAD_CODE;
    ent_blocks = 24'h12_3456;
    ent_asked++;
    core_cycles(4);
    ent_error = CAUSE_NONE;
    check(!busy_scan, "scan did not end");
    expect_register(10'h003, status_word(0, 1, 1, 0, 0, 2, 3), "STATUS after a failed scan");
    expect_register(10'h006, 32'h0012_3456, "BLOCKS");
    expect_register(10'h004, 32'h3, "IRQ after a failed scan");
    write_register(10'h004, 32'h1);
    expect_register(10'h004, 32'h2, "IRQ W1C of DONE alone");
    write_register(10'h004, 32'h2);

    // clean scan, entropy decoder first
    write_register(10'h002, 32'h2);
    ent_blocks = 24'd77;
    ent_asked++;
    core_cycles(5);
    check(busy_scan, "scan ended on the entropy decoder alone");
    cache_asked++;
    core_cycles(5);
    check(busy_scan, "scan ended without the front end");
    bsfe_asked++;
    core_cycles(4);
    expect_register(10'h003, status_word(0, 1, 0, 0, 0, 2, 0), "STATUS after a scan");
    expect_register(10'h006, 32'd77, "BLOCKS after a scan");
    expect_register(10'h004, 32'h1, "IRQ after a scan");
    write_register(10'h004, 32'h1);

    // output pass
    write_register(10'h002, 32'h4);
    check(op_kind == OP_OUTPUT && busy_output, "output start");
    cache_asked++;
    core_cycles(5);
    check(busy_output, "output ended on the cache alone");
    out_asked++;
    core_cycles(4);
    expect_register(10'h003, status_word(0, 1, 0, 0, 0, 3, 0), "STATUS after an output pass");
    write_register(10'h004, 32'h3);
  endtask

  task automatic test_abort();
    $display("test: abort");
    aborts_before = op_aborts;
    write_register(10'h002, 32'h8);
    check(op_aborts == aborts_before, "abort while idle");
    expect_register(10'h003, status_word(0, 1, 0, 0, 0, 3, 0), "STATUS after an idle abort");

    write_register(10'h002, 32'h4);
    write_register(10'h002, 32'h8);
    check(op_aborts == aborts_before + 1, "abort pulse");
    expect_register(10'h003, status_word(1, 0, 0, 0, 0, 3, 0), "STATUS while aborting");
    write_register(10'h002, 32'h8);
    check(op_aborts == aborts_before + 1, "second abort pulse");
    finish_output();
    expect_register(10'h003, status_word(0, 1, 0, 1, 0, 3, 0), "STATUS after an abort");
    expect_register(10'h004, 32'h3, "IRQ after an abort");
    write_register(10'h004, 32'h3);

    // start clears ABORTED
    write_register(10'h002, 32'h1);
    finish_clear();
    expect_register(10'h003, status_word(0, 1, 0, 0, 0, 1, 0), "STATUS after a clear following an abort");
    write_register(10'h004, 32'h3);
  endtask

  task automatic test_interrupt();
    $display("test: interrupt");
    write_register(10'h005, 32'h1);
    check(!reg_irq, "reg_irq with nothing pending");
    write_register(10'h002, 32'h1);
    finish_clear();
    repeat (5) @(posedge reg_clk);
    check(reg_irq, "reg_irq on DONE");
    write_register(10'h004, 32'h1);
    repeat (5) @(posedge reg_clk);
    check(!reg_irq, "reg_irq after W1C");

    // ERROR pending but masked, then enabled
    write_register(10'h002, 32'h3);
    repeat (5) @(posedge reg_clk);
    check(!reg_irq, "reg_irq on a masked ERROR");
    write_register(10'h005, 32'h2);
    repeat (5) @(posedge reg_clk);
    check(reg_irq, "reg_irq on ERROR");
    write_register(10'h004, 32'h2);
    repeat (5) @(posedge reg_clk);
    check(!reg_irq, "reg_irq after ERROR W1C");
    write_register(10'h005, 32'h0);
  endtask

  // reset cases reached
  int performed_before_reset = 0;
  int performed_after_reset = 0;
  int acknowledged_in_reset = 0;
  int abandoned_starts = 0;
  int landed_starts = 0;

  // register-side reset in the middle of a CTRL start, then an access in
  // the first cycle after it, while the core goes on with the operation
  task automatic test_register_reset(input int delay, input int length);
    logic [31:0] read_data;
    logic [31:0] status_before;

    read_register(10'h003, status_before);
    starts_before = op_starts;
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 10'h002;
    reg_wdata = 32'h1;
    repeat (delay) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (length) @(posedge reg_clk);

    // the core finishes the clear while the port is in reset
    core_cycles(30);
    if (op_starts != starts_before) begin
      finish_clear();
    end

    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    read_register(10'h003, read_data);
    check(op_starts - starts_before <= 1, $sformatf("CTRL write performed %0d times", op_starts - starts_before));
    if (op_starts == starts_before) begin
      abandoned_starts++;
    end else begin
      landed_starts++;
    end
    if (op_starts == starts_before) begin
      check(read_data == status_before, $sformatf("STATUS %08x after reg_rst_n, %08x before", read_data, status_before));
    end else begin
      check(read_data == status_word(0, 1, 0, 0, 0, 1, 0), $sformatf("STATUS %08x after reg_rst_n", read_data));
    end
    expect_register(10'h000, 32'h4A44_4543, "ID after reg_rst_n");
    write_register(10'h004, 32'h3);
  endtask

  // register-side reset of one cycle with the core's acknowledge still up,
  // and a read at once: it must not take the old acknowledge
  task automatic test_register_reset_short(input int delay);
    logic [31:0] read_data;

    write_register(10'h005, 32'h1);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 10'h005;
    reg_wdata = 32'h2;
    repeat (delay) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
    read_register(10'h005, read_data);
    check(read_data == 32'h1 || read_data == 32'h2, $sformatf("IRQ_ENABLE read %08x after a short reg_rst_n", read_data));
    expect_register(10'h000, 32'h4A44_4543, "ID after a short reg_rst_n");
    write_register(10'h005, 32'h0);
  endtask

  // core reset in the middle of an access; the access completes once
  task automatic test_core_reset(input int delay, input int length, input logic start);
    int          rises_before;
    int          cycles;
    logic        performed_before;

    starts_before = op_starts;
    rises_before = acknowledge_rises;
    reg_ack_rose_in_reset = 1'b0;
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = start ? 10'h002 : 10'h005;
    reg_wdata = start ? 32'h1 : 32'h2;

    // reset on a core edge, some time into the access
    core_cycles(delay);
    #0.1;
    rst_n = 1'b0;
    #0.1;
    performed_before = acknowledge_level || acknowledge_rises != rises_before;
    core_cycles(length);
    #0.1;
    rst_n = 1'b1;

    // finish the access as the host would
    cycles = 0;
    while (!reg_ack && cycles < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      cycles++;
    end
    check(reg_ack, "no acknowledge after a core reset");
    check(reg_rdata == 32'd0, "write returned data");
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      cycles++;
    end

    check(acknowledge_rises - rises_before == 1, $sformatf("%0d acknowledges for one access", acknowledge_rises - rises_before));
    if (start) begin
      check(op_starts - starts_before == 1, $sformatf("CTRL start performed %0d times", op_starts - starts_before));
      if (busy_clear) begin
        finish_clear();
      end
    end else begin
      expect_register(10'h005, performed_before ? 32'd0 : 32'd2, "IRQ_ENABLE after a core reset");
    end
    if (reg_ack_rose_in_reset) begin
      check(performed_before, "reg_ack in reset for an access performed after it");
      acknowledged_in_reset++;
    end
    if (performed_before) begin
      performed_before_reset++;
    end else begin
      performed_after_reset++;
    end
    write_register(10'h005, 32'h0);
    write_register(10'h004, 32'h3);
  endtask

  // read across a core reset returns the value read before or after it
  task automatic test_core_reset_read(input int delay);
    logic [31:0] read_data;
    int          rises_before;
    logic        performed_before;

    write_register(10'h009, 32'hCAFE_F00D);
    rises_before = acknowledge_rises;
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 10'h009;
    core_cycles(delay);
    #0.1;
    rst_n = 1'b0;
    #0.1;
    performed_before = acknowledge_level || acknowledge_rises != rises_before;
    core_cycles(40);
    #0.1;
    rst_n = 1'b1;
    while (!reg_ack) @(posedge reg_clk);
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    while (reg_ack) @(posedge reg_clk);
    check(read_data == (performed_before ? 32'hCAFE_F00D : 32'd0), $sformatf("read across rst_n %08x", read_data));
  endtask

  // request that reaches the core around the end of a core reset
  task automatic test_after_core_reset(input int offset);
    logic [31:0] read_data;
    int          cycles;

    starts_before = op_starts;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_cycles(20);
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 10'h002;
    reg_wdata = 32'h4;
    core_cycles(offset);
    #0.1;
    rst_n = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      cycles++;
    end
    check(reg_ack, "no acknowledge after rst_n");
    #0.1;
    reg_req = 1'b0;
    while (reg_ack) @(posedge reg_clk);
    check(op_starts == starts_before + 1 && busy_output, "start around the end of rst_n");
    read_register(10'h003, read_data);
    check(read_data == status_word(1, 0, 0, 0, 0, 3, 0), "STATUS after a start following rst_n");
    finish_output();
    write_register(10'h004, 32'h3);
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    reset_both();
    monitoring = 1'b1;
    test_registers();
    test_huffman();
    test_memories();
    test_operations();
    test_abort();
    test_interrupt();

    $display("test: reg_rst_n alone");
    for (int delay = 0; delay < 8; delay++) begin
      test_register_reset(delay, 1 + delay % 3);
    end

    for (int delay = 1; delay < 12; delay++) begin
      test_register_reset_short(delay);
    end

    $display("test: rst_n alone");
    for (int delay = 0; delay < 70; delay++) begin
      test_core_reset(delay, 1 + (delay * 7) % 50, delay % 2 == 0);
    end
    for (int delay = 0; delay < 70; delay += 3) begin
      test_core_reset_read(delay);
    end
    for (int offset = 0; offset < 24; offset += 2) begin
      test_after_core_reset(offset);
    end

    $display("reset cases: %0d performed before rst_n (%0d acknowledged in it), %0d after; reg_rst_n: %0d starts landed, %0d abandoned",
             performed_before_reset, acknowledged_in_reset, performed_after_reset, landed_starts, abandoned_starts);
    check(performed_before_reset > 0 && acknowledged_in_reset > 0 && performed_after_reset > 0, "a core reset case was not reached");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
