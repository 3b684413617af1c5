// Chroma rows of one component for the upsampler. Each row read from the MCU
// buffer is clamped at the real chroma width and extended to ten samples with
// the left neighbour's last column and the right neighbour's column 0. Two
// rows are held (A and B) for the vertical sums. The row above the MCU row is
// read from the line buffer with the first chroma row, and its right
// neighbour sample was read ahead into next_sample. The left neighbour's
// column is kept by unclamped row, because rows below the frame repeat the
// last real row and are loaded more than once.
module jdec_upsample_chroma
  import jdec_pkg::*;
(
  input  logic             clk,
  input  logic             advance,
  input  frame_format_t    format,

  // chroma row in the read stage
  input  logic             load,
  input  logic             first,
  input  logic             top,
  input  logic             left,
  input  logic             right,
  input  logic [2:0]       xlimit,
  input  logic [2:0]       row,
  input  logic [2:0]       unclamped_row,
  input  logic [63:0]      read_data,
  input  logic [63:0]      edge_column,

  // line buffer
  input  logic             next_load,
  input  logic [63:0]      line_read_data,
  output logic [63:0]      line_write_data,

  // beat in the read stage
  input  logic             half,
  input  logic             current_a,
  input  logic             neighbour_a,
  output logic [7:0][9:0]  sums
);

  logic [7:0][7:0] word;
  logic [7:0][7:0] clamped;
  logic [7:0]      limit_sample;
  logic [9:0][7:0] extended;
  logic [7:0][7:0] above_word;
  logic [7:0][7:0] above_clamped;
  logic [7:0]      above_limit_sample;
  logic [9:0][7:0] above_extended;
  logic [7:0][7:0] edge_rows;

  logic [9:0][7:0] row_a;
  logic [9:0][7:0] row_b;
  logic [7:0][7:0] last_column;
  logic [7:0]      above_last_column;
  logic [7:0]      next_sample;

  assign word = read_data;
  assign above_word = line_read_data;
  assign edge_rows = edge_column;

  // clamp at the chroma width
  assign limit_sample = word[xlimit];
  assign above_limit_sample = above_word[xlimit];

  assign clamped[0] = word[0];
  assign above_clamped[0] = above_word[0];

  for (genvar p = 1; p < 8; p++) begin : g_clamp
    assign clamped[p] = (3'(p) <= xlimit) ? word[p] : limit_sample;
    assign above_clamped[p] = (3'(p) <= xlimit) ? above_word[p] : above_limit_sample;
  end

  // ten-sample rows
  assign extended[0] = left ? last_column[unclamped_row] : clamped[0];
  assign extended[8:1] = clamped;
  assign extended[9] = right ? edge_rows[row] : clamped[7];

  assign above_extended[0] = left ? above_last_column : above_clamped[0];
  assign above_extended[8:1] = above_clamped;
  assign above_extended[9] = right ? next_sample : above_clamped[7];

  always_ff @(posedge clk) begin
    if (advance && load) begin
      last_column[unclamped_row] <= clamped[7];
      if (format == FMT_420) begin
        if (first) begin
          row_a <= top ? extended : above_extended;
          above_last_column <= above_clamped[7];
        end else begin
          row_a <= row_b;
        end
      end
      row_b <= extended;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_load) begin
      next_sample <= line_read_data[7:0];
    end
  end

  assign line_write_data = row_b[8:1];

  // vertical sums, 3 * current + neighbour
  for (genvar p = 0; p < 8; p++) begin : g_sum
    logic [7:0] current;
    logic [7:0] neighbour;
    logic [3:0] index;

    if (p < 6) begin : g_filtered
      always_comb begin
        if (format == FMT_444) begin
          index = 4'(p + 1);
        end else begin
          index = half ? 4'(p + 4) : 4'(p);
        end
      end
    end else begin : g_direct
      assign index = 4'(p + 1);
    end

    assign current = current_a ? row_a[index] : row_b[index];
    assign neighbour = neighbour_a ? row_a[index] : row_b[index];
    assign sums[p] = {1'b0, current, 1'b0} + {2'b00, current} + {2'b00, neighbour};
  end

endmodule
