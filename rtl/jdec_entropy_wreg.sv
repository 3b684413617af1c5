// One block working register: 64 coefficients in zigzag order with a nonzero
// mask. A decoder write marks its coefficient nonzero without looking at the
// value, which is exact for every AC write, to keep the adders off the mask.
// A beat clear zeroes eight coefficients, except one written at the same edge.
module jdec_entropy_wreg (
  input  logic         clk,
  input  logic [7:0]   clear,
  input  logic         load,
  input  logic [2:0]   load_beat,
  input  logic [127:0] load_data,
  input  logic         write,
  input  logic [5:0]   write_index,
  input  logic [15:0]  write_data,
  input  logic [2:0]   read_beat,
  output logic [127:0] read_data,
  output logic [63:0]  nonzero
);

  logic [63:0][15:0] coef_q;
  logic [63:0]       nonzero_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (load && load_beat == 3'(k / 8)) begin
        coef_q[k] <= load_data[16*(k%8) +: 16];
        nonzero_q[k] <= |load_data[16*(k%8) +: 16];
      end else if (write && write_index == 6'(k)) begin
        coef_q[k] <= write_data;
        nonzero_q[k] <= 1'b1;
      end else if (clear[k / 8]) begin
        coef_q[k] <= 16'd0;
        nonzero_q[k] <= 1'b0;
      end
    end
  end

  always_comb begin
    read_data = coef_q[8*read_beat +: 8];
  end

  assign nonzero = nonzero_q;

endmodule
