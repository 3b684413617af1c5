// Drain of the coefficient cache. For every block handed back by the entropy
// decoder it sends one write burst: the address first, then the block's beats
// read from the bank groups, three edges behind their grant. A clear sends
// whole zero blocks instead, with no group access. A beat is read only when the
// AXI4 manager's write buffer has room for it and all beats still in flight.
module jdec_ccache_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              clearing,
  input  logic              stop,
  input  logic [5:0]        band_start,
  input  logic [5:0]        band_end,
  input  logic [1:0]        span,

  // write-back handed over by the entropy decoder
  input  logic              sb_valid,
  output logic              sb_ready,
  input  logic [6:0]        sb_slot,
  input  logic [2:0]        sb_first,
  input  logic [2:0]        sb_last,
  input  logic              sb_empty,
  input  logic [7:0]        sb_mask,

  // block address from the drain sequencer
  input  logic              block_valid,
  input  logic [32:0]       block_address,
  output logic              block_take,

  // AXI4 manager: write address and data
  output logic              write_valid,
  input  logic              write_ready,
  output logic [39:4]       write_address,
  output logic [2:0]        write_length,
  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic [15:0]       beat_strobe,
  input  logic [2:0]        beat_count,

  // bank groups
  output logic              request_valid,
  output logic              request_pending,
  output logic [1:0]        request_group,
  output logic [7:0]        request_word,
  input  logic              request_grant,
  input  logic [3:0][127:0] group_data,

  output logic [1:0]        freed,
  output logic              busy
);

  localparam int WRITE_BUFFER = 5;

  logic        active;
  logic        zero;
  logic [6:0]  slot;
  logic [2:0]  beat;
  logic [2:0]  last;
  logic [7:0]  mask;
  logic        skip;
  logic        read_skip;
  logic        data_skip;
  logic        room;
  logic        issue;
  logic        ending;
  logic        free_now;
  logic        take;
  logic        take_empty;

  logic        read_valid;
  logic        read_zero;
  logic [1:0]  read_group;
  logic [2:0]  read_beat;
  logic        data_valid;
  logic        data_zero;
  logic [1:0]  data_group;
  logic [2:0]  data_beat;
  logic [1:0]  in_flight;
  logic [15:0] band_strobe;

  // beat issue
  assign in_flight = {1'b0, read_valid} + {1'b0, data_valid} + {1'b0, beat_valid};
  assign room = ({1'b0, beat_count} + {2'd0, in_flight}) < 4'(WRITE_BUFFER);
  assign skip = !mask[beat];
  assign request_valid = active && !zero && !skip && room && !stop;
  assign request_pending = active && !zero;
  assign request_group = jdec_pkg::cache_group(slot[1:0], beat[1:0], span);
  assign request_word = {slot, beat[2]};
  assign issue = active && room && !stop && (zero || skip || request_grant);
  assign ending = issue && (beat == last);

  // block intake
  assign free_now = (!active || ending) && !stop && block_valid;
  assign write_valid = clearing ? free_now : (free_now && sb_valid && !sb_empty);
  assign take_empty = !clearing && free_now && sb_valid && sb_empty;
  assign take = (write_valid && write_ready) || take_empty;
  assign sb_ready = !clearing && free_now && (sb_empty || write_ready);
  assign block_take = take;
  assign write_address = clearing ? {block_address, 3'd0} : {block_address, sb_first};
  assign write_length = clearing ? 3'd7 : sb_last - sb_first;

  assign freed = {1'b0, ending && !zero} + {1'b0, take_empty};
  assign busy = active || read_valid || data_valid || beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start || stop) begin
      active <= 1'b0;
    end else if (take && !take_empty) begin
      active <= 1'b1;
    end else if (ending) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !take_empty) begin
      zero <= clearing;
      slot <= clearing ? 7'd0 : sb_slot;
      beat <= clearing ? 3'd0 : sb_first;
      last <= clearing ? 3'd7 : sb_last;
      mask <= clearing ? 8'hff : sb_mask;
    end else if (issue) begin
      beat <= beat + 3'd1;
    end
  end

  // read pipeline: macro address, group register, staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_zero <= zero;
    read_skip <= skip;
    read_group <= request_group;
    read_beat <= beat;
    data_zero <= read_zero;
    data_skip <= read_skip;
    data_group <= read_group;
    data_beat <= read_beat;
  end

  // strobes for the band's coefficients
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      band_strobe[2 * i] = ({data_beat, 3'(i)} >= band_start) && ({data_beat, 3'(i)} <= band_end);
      band_strobe[2 * i + 1] = band_strobe[2 * i];
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      beat_data <= (data_zero || data_skip) ? 128'd0 : group_data[data_group];
      beat_strobe <= data_zero ? 16'hffff : (data_skip ? 16'h0000 : band_strobe);
    end
  end

endmodule
