// Huffman length compare and value index of one table, all sixteen lengths at once.
module jdec_entropy_lookup (
  input  logic [15:0]       window,
  input  logic [15:0][15:0] mincode,
  input  logic [15:0]       nonempty,
  input  logic [15:0][8:0]  count,
  input  logic [15:0][8:0]  below,
  output logic              found,
  output logic [4:0]        length,
  output logic [7:0]        index,
  output logic [15:0]       mincode_win,
  output logic [16:0]       limit_win
);

  logic [15:0] candidate;
  logic [15:0] winner;
  logic [15:0][7:0] index_at;
  logic [15:0][16:0] limit_at;

  // candidates and per-length index
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      logic [7:0] code;
      logic [7:0] first;
      logic [24:0] span;
      candidate[l] = nonempty[l] && (window >= mincode[l]);
      for (int j = 0; j < 8; j++) begin
        code[j] = (j <= l) ? window[(15 - l + j) % 16] : 1'b0;
        first[j] = (j <= l) ? mincode[l][(15 - l + j) % 16] : 1'b0;
      end
      index_at[l] = code - first + below[l][7:0];
      span = {16'd0, count[l]} << (15 - l);
      limit_at[l] = (|span[24:16]) ? 17'h10000 : {1'b0, span[15:0]};
    end
  end

  // longest length wins
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      winner[l] = candidate[l];
      for (int m = l + 1; m < 16; m++) begin
        if (candidate[m]) begin
          winner[l] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    found = |candidate;
    length = 5'd0;
    index = 8'd0;
    mincode_win = 16'd0;
    limit_win = 17'd0;
    for (int l = 0; l < 16; l++) begin
      length = length | ({5{winner[l]}} & 5'(l + 1));
      index = index | ({8{winner[l]}} & index_at[l]);
      mincode_win = mincode_win | ({16{winner[l]}} & mincode[l]);
      limit_win = limit_win | ({17{winner[l]}} & limit_at[l]);
    end
  end

endmodule
