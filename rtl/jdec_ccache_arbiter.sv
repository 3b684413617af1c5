// Per-group arbiter of the coefficient cache. Every group takes one access a
// cycle, in the order read, fill, write-back, drain. The read always wins, so
// it needs no grant and its latency is fixed. The fill comes next because it
// is paced by the R channel: a fill beat that waits delays every later stream
// of its block, so a collision would repeat, while a write-back or drain beat
// that waits moves to another group for good. The fill offers its two oldest
// beats; the second one goes only together with the first and only to another
// group, because the last beat of a block and the first of the next share a
// group when a block fetches 2 or 6 beats.
module jdec_ccache_arbiter (
  // read for a working register or the dequantizer
  input  logic                read_valid,
  input  logic [1:0]          read_group,
  input  logic [7:0]          read_word,

  // fill beats, oldest first
  input  logic [1:0]          fill_valid,
  input  logic [1:0][1:0]     fill_group,
  input  logic [1:0][7:0]     fill_word,
  input  logic [1:0][127:0]   fill_data,
  output logic [1:0]          fill_grant,

  // write-back from a working register
  input  logic                write_valid,
  input  logic [1:0]          write_group,
  input  logic [7:0]          write_word,
  input  logic [127:0]        write_data,
  output logic                write_grant,

  // drain read for the AXI4 write channel
  input  logic                drain_valid,
  input  logic [1:0]          drain_group,
  input  logic [7:0]          drain_word,
  output logic                drain_grant,

  // bank group pins
  output logic [3:0]          group_enable,
  output logic [3:0]          group_write,
  output logic [3:0][7:0]     group_address,
  output logic [3:0][127:0]   group_data
);

  logic [3:0] read_hit;
  logic [3:0] fill_first_hit;
  logic [3:0] fill_second_hit;
  logic [3:0] write_hit;
  logic [3:0] drain_hit;
  logic [3:0] taken;

  // grants
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      read_hit[g] = read_valid && (read_group == 2'(g));
    end

    fill_grant[0] = fill_valid[0] && !read_hit[fill_group[0]];
    fill_grant[1] = fill_grant[0] && fill_valid[1] && !read_hit[fill_group[1]]
                    && (fill_group[1] != fill_group[0]);
    for (int g = 0; g < 4; g++) begin
      fill_first_hit[g] = fill_grant[0] && (fill_group[0] == 2'(g));
      fill_second_hit[g] = fill_grant[1] && (fill_group[1] == 2'(g));
      taken[g] = read_hit[g] || fill_first_hit[g] || fill_second_hit[g];
    end

    write_grant = write_valid && !taken[write_group];
    for (int g = 0; g < 4; g++) begin
      write_hit[g] = write_grant && (write_group == 2'(g));
    end

    drain_grant = drain_valid && !taken[drain_group] && !write_hit[drain_group];
    for (int g = 0; g < 4; g++) begin
      drain_hit[g] = drain_grant && (drain_group == 2'(g));
    end
  end

  // group pins
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_enable[g] = taken[g] || write_hit[g] || drain_hit[g];
      group_write[g] = fill_first_hit[g] || fill_second_hit[g] || write_hit[g];

      group_address[g] = ({8{read_hit[g]}} & read_word)
                         | ({8{fill_first_hit[g]}} & fill_word[0])
                         | ({8{fill_second_hit[g]}} & fill_word[1])
                         | ({8{write_hit[g]}} & write_word)
                         | ({8{drain_hit[g]}} & drain_word);

      group_data[g] = ({128{fill_first_hit[g]}} & fill_data[0])
                      | ({128{fill_second_hit[g]}} & fill_data[1])
                      | ({128{write_hit[g]}} & write_data);
    end
  end

endmodule
