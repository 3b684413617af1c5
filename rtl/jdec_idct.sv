// 8x8 IDCT of the output pass, column pass first. The column pass turns each
// dequantized column into a column of T and writes it into one of two
// transpose buffers; the row pass reads a full buffer back by rows and emits
// one pixel row per row transform. Each pass stalls as a whole: the column
// pass when its next buffer is still full, the row pass when the pixel
// output is not taken.
module jdec_idct
  import jdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          op_start,
  input  op_kind_t                      op_kind,
  input  logic                          op_abort,

  // from the dequantizer
  input  logic                          dq_valid,
  output logic                          dq_ready,
  input  logic [IDCT_COLUMNS-1:0][15:0] dq_coef,
  input  logic [2:0]                    dq_column,
  input  logic                          dq_part,
  input  logic [1:0]                    dq_comp,
  input  logic [2:0]                    dq_block,
  input  logic                          dq_mcu_last,
  input  logic                          dq_frame_last,

  // to the MCU buffer
  output logic                          px_valid,
  input  logic                          px_ready,
  output logic [2:0]                    px_row,
  output logic [63:0]                   px_data,
  output logic [1:0]                    px_comp,
  output logic [2:0]                    px_block,
  output logic                          px_mcu_last,
  output logic                          px_frame_last
);

  localparam int PARTS = 8 / IDCT_COLUMNS;

  // A start clears the passes too, so that nothing left in them can reach
  // the next output pass.
  logic flush;

  assign flush = op_abort || (op_start && (op_kind == OP_OUTPUT));

  typedef struct packed {
    logic [1:0] comp;
    logic [2:0] block;
    logic       mcu_last;
    logic       frame_last;
  } block_info_t;

  typedef struct packed {
    logic [2:0]  index;
    block_info_t info;
  } pass_tag_t;

  // column pass
  logic                  column_enable;
  logic                  column_valid;
  pass_tag_t             column_in_tag;
  pass_tag_t             column_tag;
  logic [7:0][15:0]      column_result;

  logic                  write_buffer;
  logic [1:0]            buffer_full;

  assign column_in_tag.index = dq_column;
  assign column_in_tag.info.comp = dq_comp;
  assign column_in_tag.info.block = dq_block;
  assign column_in_tag.info.mcu_last = dq_mcu_last;
  assign column_in_tag.info.frame_last = dq_frame_last;

  assign column_enable = !(column_valid && buffer_full[write_buffer]);
  assign dq_ready = column_enable;

  jdec_idct_pass #(
    .COLUMNS  (IDCT_COLUMNS),
    .TAG_BITS ($bits(pass_tag_t)),
    .SHIFT    (11),
    .PIXEL    (1'b0),
    .OUT_BITS (16)
  ) u_column_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .enable    (column_enable),
    .in_valid  (dq_valid),
    .in_part   (dq_part),
    .in_tag    (column_in_tag),
    .in_data   (dq_coef),
    .out_valid (column_valid),
    .out_tag   (column_tag),
    .out_data  (column_result)
  );

  // transpose buffers, [buffer][row y][column u]
  logic [1:0][7:0][7:0][15:0] transpose;
  block_info_t [1:0]          buffer_info;
  logic                       column_write;
  logic                       column_last;

  assign column_write = column_enable && column_valid;
  assign column_last = column_tag.index == 3'd7;

  for (genvar b = 0; b < 2; b++) begin : g_transpose
    logic transpose_clock_enable;
    logic transpose_clk;

    assign transpose_clock_enable = column_write && write_buffer == 1'(b);

    jdec_clock_gate u_transpose_clock_gate (
      .clk         (clk),
      .enable      (transpose_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (transpose_clk)
    );

    always_ff @(posedge transpose_clk) begin
      if (column_write && write_buffer == 1'(b)) begin
        for (int y = 0; y < 8; y++) begin
          transpose[b][y][column_tag.index] <= column_result[y];
        end
        buffer_info[b] <= column_tag.info;
      end
    end
  end

  // row sequencing
  logic                           row_enable;
  logic                           row_issue;
  logic                           row_last;
  logic                           read_buffer;
  logic [2:0]                     read_row;
  logic                           read_part;
  pass_tag_t                      row_in_tag;
  logic [IDCT_COLUMNS-1:0][15:0]  row_in_data;

  assign row_enable = !px_valid || px_ready;
  assign row_issue = row_enable && buffer_full[read_buffer];

  if (PARTS == 1) begin : g_whole_rows
    assign read_part = 1'b0;
    assign row_last = read_row == 3'd7;
  end else begin : g_half_rows
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        read_part <= 1'b0;
      end else if (row_issue) begin
        read_part <= !read_part;
      end
    end

    assign row_last = read_row == 3'd7 && read_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_row <= '0;
      read_buffer <= 1'b0;
    end else if (row_issue && (PARTS == 1 || read_part)) begin
      read_row <= read_row + 3'd1;
      if (row_last) begin
        read_buffer <= !read_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_buffer <= 1'b0;
      buffer_full <= '0;
    end else begin
      if (column_write && column_last) begin
        write_buffer <= !write_buffer;
        buffer_full[write_buffer] <= 1'b1;
      end
      if (row_issue && row_last) begin
        buffer_full[read_buffer] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < IDCT_COLUMNS; i++) begin
      row_in_data[i] = transpose[read_buffer][read_row][IDCT_COLUMNS * read_part + i];
    end
  end

  assign row_in_tag.index = read_row;
  assign row_in_tag.info = buffer_info[read_buffer];

  // row pass
  logic             row_valid;
  pass_tag_t        row_tag;
  logic [7:0][7:0]  row_result;

  jdec_idct_pass #(
    .COLUMNS  (IDCT_COLUMNS),
    .TAG_BITS ($bits(pass_tag_t)),
    .SHIFT    (15),
    .PIXEL    (1'b1),
    .OUT_BITS (8)
  ) u_row_pass (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .enable    (row_enable),
    .in_valid  (row_issue),
    .in_part   (read_part),
    .in_tag    (row_in_tag),
    .in_data   (row_in_data),
    .out_valid (row_valid),
    .out_tag   (row_tag),
    .out_data  (row_result)
  );

  // pixel row register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      px_valid <= 1'b0;
    end else if (row_enable) begin
      px_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_enable && row_valid) begin
      px_row <= row_tag.index;
      px_data <= row_result;
      px_comp <= row_tag.info.comp;
      px_block <= row_tag.info.block;
      px_mcu_last <= row_tag.info.mcu_last;
      px_frame_last <= row_tag.info.frame_last;
    end
  end

endmodule
