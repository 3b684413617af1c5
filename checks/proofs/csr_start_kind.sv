// The register file never pulses op_start with op_kind = OP_NONE after its
// first clk edge, from any start state and under any inputs.
module csr_start_kind
  import jdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_level,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic [31:0]  acv_read_data,
  input  logic [31:0]  qt_read_data,
  input  logic         bsfe_done,
  input  logic         ent_done,
  input  error_cause_t ent_error,
  input  logic [23:0]  ent_blocks,
  input  logic         cache_done,
  input  logic         out_done
);

  logic     op_start;
  op_kind_t op_kind;
  logic     clocked = 1'b0;

  jdec_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (),
    .acknowledge_data  (),
    .irq_level         (),
    .op_start          (op_start),
    .op_kind           (op_kind),
    .op_abort          (),
    .busy_clear        (),
    .busy_scan         (),
    .busy_output       (),
    .frame_cfg         (),
    .scan_cfg          (),
    .huff_codes        (),
    .dc_values         (),
    .acv_request       (),
    .acv_write         (),
    .acv_index         (),
    .acv_write_data    (),
    .acv_read_data     (acv_read_data),
    .qt_write          (),
    .qt_read           (),
    .qt_address        (),
    .qt_half           (),
    .qt_write_data     (),
    .qt_read_data      (qt_read_data),
    .bsfe_done         (bsfe_done),
    .ent_done          (ent_done),
    .ent_error         (ent_error),
    .ent_blocks        (ent_blocks),
    .cache_done        (cache_done),
    .out_done          (out_done)
  );

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (clocked) begin
      assert (!(op_start && (op_kind == OP_NONE)));
    end
  end

endmodule
