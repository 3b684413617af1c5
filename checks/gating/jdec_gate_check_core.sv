// Clock gate checks of the register file, entropy decoder, dequantizer and
// IDCT, bound into the RTL beside the top-level testbench.

// One gate: on each rising edge of the clock that feeds it, nothing behind
// it may load while its enable is low.
module jdec_gate_check_core_gate #(
  parameter string GATE = "gate"
) (
  input logic clk,
  input logic enable,
  input logic load
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1) begin
      enabled++;
    end
    if (load === 1'b1 && enable !== 1'b1) begin
      $error("gate_check: FAIL %s loads with its enable low at %0t", GATE, $time);
    end
  end

  final begin
    $display("gate_check: %s %0d edges, %0d enabled", GATE, edges, enabled);
  end

endmodule

// The shorter-code chain loads on every edge that its gate passes, so it is
// checked against the running sums of the counts once it has settled. The
// settling count is unknown until the first reset edge.
module jdec_gate_check_core_chain (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   enable,
  input logic [3:0]             settle_count,
  input logic [7:0][15:0][8:0]  count,
  input logic [7:0][14:0][8:0]  below
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    edges++;
    if (enable === 1'b1) begin
      enabled++;
    end
    if (reset_seen && settle_count === 4'd0) begin
      for (int t = 0; t < 8; t++) begin
        logic [8:0] sum;
        sum = '0;
        for (int l = 0; l < 15; l++) begin
          sum = sum + count[t][l];
          if (below[t][l] !== sum) begin
            $error("gate_check: FAIL shorter_codes table %0d length %0d holds %0d, the counts give %0d at %0t",
                   t, l + 1, below[t][l], sum, $time);
          end
        end
      end
    end
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  final begin
    $display("gate_check: shorter_codes %0d edges, %0d enabled", edges, enabled);
  end

endmodule

// register file
bind jdec_csr jdec_gate_check_core_gate #(
  .GATE ("tables")
) u_gate_check_tables (
  .clk    (u_tables_clock_gate.clk),
  .enable (u_tables_clock_gate.enable),
  .load   (!rst_n || config_write || u_huff.write)
);

bind jdec_csr_huff jdec_gate_check_core_chain u_gate_check_shorter_codes (
  .clk          (u_shorter_codes_clock_gate.clk),
  .rst_n        (rst_n),
  .enable       (u_shorter_codes_clock_gate.enable),
  .settle_count (settle_count),
  .count        (count),
  .below        (below)
);

// entropy decoder
bind jdec_entropy jdec_gate_check_core_gate #(
  .GATE ("ac_values")
) u_gate_check_ac_values (
  .clk    (u_ac_values_clock_gate.clk),
  .enable (u_ac_values_clock_gate.enable),
  .load   (u_values.u_macro.ce_in)
);

bind jdec_entropy jdec_gate_check_core_gate #(
  .GATE ("working_register_0")
) u_gate_check_working_register_0 (
  .clk    (g_wreg[0].u_working_register_clock_gate.clk),
  .enable (g_wreg[0].u_working_register_clock_gate.enable),
  .load   (g_wreg[0].u_wreg.clear || g_wreg[0].u_wreg.load || g_wreg[0].u_wreg.write)
);

bind jdec_entropy jdec_gate_check_core_gate #(
  .GATE ("working_register_1")
) u_gate_check_working_register_1 (
  .clk    (g_wreg[1].u_working_register_clock_gate.clk),
  .enable (g_wreg[1].u_working_register_clock_gate.enable),
  .load   (g_wreg[1].u_wreg.clear || g_wreg[1].u_wreg.load || g_wreg[1].u_wreg.write)
);

bind jdec_entropy jdec_gate_check_core_gate #(
  .GATE ("load_queue")
) u_gate_check_load_queue (
  .clk    (u_load_queue_clock_gate.clk),
  .enable (u_load_queue_clock_gate.enable),
  .load   (queue_push)
);

bind jdec_entropy jdec_gate_check_core_gate #(
  .GATE ("scan_parameters")
) u_gate_check_scan_parameters (
  .clk    (u_scan_parameters_clock_gate.clk),
  .enable (u_scan_parameters_clock_gate.enable),
  .load   (scan_begin)
);

// dequantizer
bind jdec_dequant jdec_gate_check_core_gate #(
  .GATE ("quantization")
) u_gate_check_quantization (
  .clk    (u_quantization_clock_gate.clk),
  .enable (u_quantization_clock_gate.enable),
  .load   (u_quant_low.u_macro.ce_in || u_quant_high.u_macro.ce_in)
);

bind jdec_dequant jdec_gate_check_core_gate #(
  .GATE ("block_buffer_0")
) u_gate_check_block_buffer_0 (
  .clk    (g_block_buffer[0].u_block_buffer_clock_gate.clk),
  .enable (g_block_buffer[0].u_block_buffer_clock_gate.enable),
  .load   (ob_valid && int'(write_buffer) == 0)
);

bind jdec_dequant jdec_gate_check_core_gate #(
  .GATE ("block_buffer_1")
) u_gate_check_block_buffer_1 (
  .clk    (g_block_buffer[1].u_block_buffer_clock_gate.clk),
  .enable (g_block_buffer[1].u_block_buffer_clock_gate.enable),
  .load   (ob_valid && int'(write_buffer) == 1)
);

// IDCT
bind jdec_idct jdec_gate_check_core_gate #(
  .GATE ("transpose_0")
) u_gate_check_transpose_0 (
  .clk    (g_transpose[0].u_transpose_clock_gate.clk),
  .enable (g_transpose[0].u_transpose_clock_gate.enable),
  .load   (column_write && !write_buffer)
);

bind jdec_idct jdec_gate_check_core_gate #(
  .GATE ("transpose_1")
) u_gate_check_transpose_1 (
  .clk    (g_transpose[1].u_transpose_clock_gate.clk),
  .enable (g_transpose[1].u_transpose_clock_gate.enable),
  .load   (column_write && write_buffer)
);
