// One pass of the separable IDCT. Each transform forms the eight exact sums
// of M[out][in] * x[in], taking COLUMNS inputs a cycle, then rounds, shifts
// and limits them. Even and odd inputs are summed apart, because outputs y
// and 7 - y share both sums and differ only in the sign of the odd one. With
// four columns a cycle the second half's sums are added to the first half's
// in the sum register.
module jdec_idct_pass #(
  parameter int COLUMNS = 8,
  parameter int TAG_BITS = 1,
  parameter int SHIFT = 11,
  parameter bit PIXEL = 1'b0,
  parameter int OUT_BITS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          enable,
  input  logic                          in_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          in_part,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TAG_BITS-1:0]           in_tag,
  input  logic [COLUMNS-1:0][15:0]      in_data,
  output logic                          out_valid,
  output logic [TAG_BITS-1:0]           out_tag,
  output logic [7:0][OUT_BITS-1:0]      out_data
);

  localparam int PARTS = 8 / COLUMNS;
  localparam int PRODUCT_BITS = 28;
  localparam int PARTIAL_BITS = 30;
  localparam int SUM_BITS = 32;
  localparam int ROUND = 1 << (SHIFT - 1);

  // M[x][u] for x = 0 to 3; rows 4 to 7 mirror them, odd columns negated
  localparam int MATRIX [4][8] = '{
    '{2896,  4017,  3784,  3406,  2896,  2276,  1567,   799},
    '{2896,  3406,  1567,  -799, -2896, -4017, -3784, -2276},
    '{2896,  2276, -1567, -4017, -2896,   799,  3784,  3406},
    '{2896,   799, -3784, -2276,  2896,  3406, -1567, -4017}
  };

  localparam int MAGNITUDE [7] = '{2896, 4017, 3784, 3406, 2276, 1567, 799};

  function automatic int magnitude_index(int value);
    int index;
    index = 0;
    for (int k = 0; k < 7; k++) begin
      if (MAGNITUDE[k] == value || MAGNITUDE[k] == -value) begin
        index = k;
      end
    end
    return index;
  endfunction

  function automatic bit lane_uses(int lane, int index);
    bit used;
    used = 1'b0;
    for (int part = 0; part < PARTS; part++) begin
      for (int y = 0; y < 4; y++) begin
        if (magnitude_index(MATRIX[y][COLUMNS * part + lane]) == index) begin
          used = 1'b1;
        end
      end
    end
    return used;
  endfunction

  // input register
  logic                         input_valid;
  logic                         input_part;
  logic [TAG_BITS-1:0]          input_tag;
  logic [COLUMNS-1:0][15:0]     input_data;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      input_valid <= 1'b0;
    end else if (enable) begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      input_tag <= in_tag;
      input_data <= in_data;
    end
  end

  if (PARTS == 1) begin : g_whole_input
    assign input_part = 1'b0;
  end else begin : g_half_input
    always_ff @(posedge clk) begin
      if (enable) begin
        input_part <= in_part;
      end
    end
  end

  // constant products, one per lane and magnitude in use
  logic signed [PRODUCT_BITS-1:0] product [COLUMNS][7];

  for (genvar lane = 0; lane < COLUMNS; lane++) begin : g_lane
    for (genvar index = 0; index < 7; index++) begin : g_magnitude
      if (lane_uses(lane, index)) begin : g_product
        assign product[lane][index] = PRODUCT_BITS'($signed(input_data[lane]) * MAGNITUDE[index]);
      end else begin : g_none
        assign product[lane][index] = '0;
      end
    end
  end

  // Even and odd sums of the inputs in hand. Input v = COLUMNS * part + lane
  // has the parity of its lane, so a half changes only the product and sign.
  logic signed [PARTIAL_BITS-1:0] part_even [4];
  logic signed [PARTIAL_BITS-1:0] part_odd [4];

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      part_even[y] = '0;
      part_odd[y] = '0;
      for (int lane = 0; lane < COLUMNS; lane++) begin
        logic signed [PARTIAL_BITS-1:0] term;
        logic negative;
        term = PARTIAL_BITS'(product[lane][magnitude_index(MATRIX[y][lane])]);
        negative = MATRIX[y][lane] < 0;
        if (PARTS > 1 && input_part) begin
          term = PARTIAL_BITS'(product[lane][magnitude_index(MATRIX[y][(COLUMNS + lane) % 8])]);
          negative = MATRIX[y][(COLUMNS + lane) % 8] < 0;
        end
        if (negative) begin
          term = -term;
        end
        if (lane % 2 == 0) begin
          part_even[y] = part_even[y] + term;
        end else begin
          part_odd[y] = part_odd[y] + term;
        end
      end
    end
  end

  // sum register; the second half of a transform adds to the first
  logic                           sum_valid;
  logic [TAG_BITS-1:0]            sum_tag;
  logic signed [PARTIAL_BITS-1:0] sum_even [4];
  logic signed [PARTIAL_BITS-1:0] sum_odd [4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_valid <= 1'b0;
    end else if (enable) begin
      sum_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && input_valid) begin
      sum_tag <= input_tag;
      for (int y = 0; y < 4; y++) begin
        if (PARTS == 1 || !input_part) begin
          sum_even[y] <= part_even[y];
          sum_odd[y] <= part_odd[y];
        end else begin
          sum_even[y] <= sum_even[y] + part_even[y];
          sum_odd[y] <= sum_odd[y] + part_odd[y];
        end
      end
    end
  end

  if (PARTS == 1) begin : g_whole_sum
    assign out_valid = sum_valid;
  end else begin : g_half_sum
    logic sum_part;

    always_ff @(posedge clk) begin
      if (enable && input_valid) begin
        sum_part <= input_part;
      end
    end

    assign out_valid = sum_valid && sum_part;
  end

  assign out_tag = sum_tag;

  // round, shift and limit
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      logic signed [SUM_BITS-1:0] sum;
      logic signed [SUM_BITS-SHIFT-1:0] scaled;
      if (y < 4) begin
        sum = SUM_BITS'(sum_even[y]) + SUM_BITS'(sum_odd[y]) + ROUND;
      end else begin
        sum = SUM_BITS'(sum_even[7 - y]) - SUM_BITS'(sum_odd[7 - y]) + ROUND;
      end
      scaled = (SUM_BITS - SHIFT)'(sum >>> SHIFT);
      if (PIXEL) begin
        if (scaled < -128) begin
          out_data[y] = '0;
        end else if (scaled > 127) begin
          out_data[y] = '1;
        end else begin
          out_data[y] = OUT_BITS'(scaled + 128);
        end
      end else begin
        if (scaled < -(1 << (OUT_BITS - 1))) begin
          out_data[y] = {1'b1, {(OUT_BITS - 1){1'b0}}};
        end else if (scaled > (1 << (OUT_BITS - 1)) - 1) begin
          out_data[y] = {1'b0, {(OUT_BITS - 1){1'b1}}};
        end else begin
          out_data[y] = OUT_BITS'(scaled);
        end
      end
    end
  end

endmodule
