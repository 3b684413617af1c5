// Fill skid buffer of the coefficient cache. R beats arrive in order, one a
// cycle at most, for blocks in slot order; each block's beats run from the
// operation's first to its last fetched beat. The two oldest beats are offered
// to their groups together, so a beat that lost its group is caught up by
// writing two in a later cycle.
module jdec_ccache_fill (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               discard,
  input  logic [2:0]         first_beat,
  input  logic [2:0]         last_beat,
  input  logic [1:0]         span,

  // R beats from the AXI4 manager
  input  logic               fill_valid,
  input  logic [127:0]       fill_data,
  output logic [2:0]         fill_room,

  // the two oldest beats
  output logic [1:0]         beat_valid,
  output logic [1:0][1:0]    beat_group,
  output logic [1:0][7:0]    beat_word,
  output logic [1:0][127:0]  beat_data,
  input  logic [1:0]         beat_grant,

  // blocks whose last beat was written this cycle
  output logic [1:0]         completed
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][127:0] entry;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [1:0]  popped;
  logic        push;
  logic        entry_clk;
  logic        entry_clock_enable;

  logic [6:0]  slot;
  logic [2:0]  beat;
  logic [6:0]  second_slot;
  logic [2:0]  second_beat;
  logic [6:0]  third_slot;
  logic [2:0]  third_beat;
  logic        first_ends;
  logic        second_ends;

  // positions of the two oldest beats and the one after
  assign first_ends = (beat == last_beat);
  assign second_slot = first_ends ? slot + 7'd1 : slot;
  assign second_beat = first_ends ? first_beat : beat + 3'd1;
  assign second_ends = (second_beat == last_beat);
  assign third_slot = second_ends ? second_slot + 7'd1 : second_slot;
  assign third_beat = second_ends ? first_beat : second_beat + 3'd1;

  assign beat_valid[0] = (count != 3'd0);
  assign beat_valid[1] = (count > 3'd1);
  assign beat_group[0] = jdec_pkg::cache_group(slot[1:0], beat[1:0], span);
  assign beat_group[1] = jdec_pkg::cache_group(second_slot[1:0], second_beat[1:0], span);
  assign beat_word[0] = {slot, beat[2]};
  assign beat_word[1] = {second_slot, second_beat[2]};
  assign beat_data[0] = entry[head];
  assign beat_data[1] = entry[head + 2'd1];

  assign popped = {1'b0, beat_grant[0]} + {1'b0, beat_grant[1]};
  assign completed = {1'b0, beat_grant[0] && first_ends} + {1'b0, beat_grant[1] && second_ends};
  assign push = fill_valid && !discard;
  assign fill_room = discard ? 3'(DEPTH) : 3'(DEPTH) - count;

  // buffer
  always_ff @(posedge clk) begin
    if (!rst_n || start || discard) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + popped;
      if (push) begin
        tail <= tail + 2'd1;
      end
      count <= count + {2'd0, push} - {1'b0, popped};
    end
  end

  // entries, clocked only while an R beat is offered
  assign entry_clock_enable = fill_valid;

  jdec_clock_gate u_entry_clock_gate (
    .clk         (clk),
    .enable      (entry_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entry[tail] <= fill_data;
    end
  end

  // position of the oldest beat
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= '0;
      beat <= first_beat;
    end else if (beat_grant[1]) begin
      slot <= third_slot;
      beat <= third_beat;
    end else if (beat_grant[0]) begin
      slot <= second_slot;
      beat <= second_beat;
    end
  end

endmodule
