// Horizontal triangle filter and pixel packing for one output beat.
module jdec_upsample_filter
  import jdec_pkg::*;
(
  input  frame_format_t    format,
  input  logic [63:0]      luma,
  input  logic [7:0][9:0]  cb_sums,
  input  logic [7:0][9:0]  cr_sums,
  output logic [191:0]     pixels
);

  logic [7:0][7:0] luma_samples;
  logic [7:0][7:0] cb;
  logic [7:0][7:0] cr;

  assign luma_samples = luma;

  for (genvar i = 0; i < 8; i++) begin : g_pixel
    localparam int Center = i / 2 + 1;
    localparam int Neighbour = (i % 2 == 0) ? Center - 1 : Center + 1;

    logic [3:0]  rounding;
    // verilator lint_off UNUSEDSIGNAL
    logic [11:0] cb_total;
    logic [11:0] cr_total;
    // verilator lint_on UNUSEDSIGNAL

    // rounding for even and odd output columns
    always_comb begin
      if (format == FMT_420) begin
        rounding = (i % 2 == 0) ? 4'd8 : 4'd7;
      end else begin
        rounding = (i % 2 == 0) ? 4'd4 : 4'd8;
      end
    end

    assign cb_total = {1'b0, cb_sums[Center], 1'b0} + {2'b00, cb_sums[Center]}
                    + {2'b00, cb_sums[Neighbour]} + {8'd0, rounding};
    assign cr_total = {1'b0, cr_sums[Center], 1'b0} + {2'b00, cr_sums[Center]}
                    + {2'b00, cr_sums[Neighbour]} + {8'd0, rounding};

    always_comb begin
      case (format)
        FMT_GREY: begin
          cb[i] = 8'd128;
          cr[i] = 8'd128;
        end
        FMT_444: begin
          cb[i] = cb_sums[i][9:2];
          cr[i] = cr_sums[i][9:2];
        end
        default: begin
          cb[i] = cb_total[11:4];
          cr[i] = cr_total[11:4];
        end
      endcase
    end

    assign pixels[24 * i +: 24] = {cr[i], cb[i], luma_samples[i]};
  end

endmodule
