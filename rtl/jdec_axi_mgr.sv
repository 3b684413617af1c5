// AXI4 manager of the coefficient store: INCR bursts of 16-byte beats with ID
// 0, at most eight beats each, from request queues into registers next to the
// pins. A write burst opens when its address is presented, and the open
// bursts take their beats from the write buffer in order. The tracking (valids
// at the pins, the open bursts and the outstanding counts) is reset only by
// m_axi_aresetn. While rst_n is low, or while the cache asks for a quiesce,
// the manager drains: it presents no new address, finishes the open write
// bursts with zero strobes, and accepts and drops the outstanding R beats and
// B responses before it takes a new request. SLVERR and DECERR responses are
// flagged to the register file, except those to requests issued before rst_n.
module jdec_axi_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         m_axi_aresetn,

  // write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // write response; ID and bresp[0] are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // read data
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0] m_axi_rdata,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // cache: read bursts and their beats
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [39:4]  read_address,
  input  logic [2:0]   read_length,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic [2:0]   fill_room,

  // cache: write bursts and their beats
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [39:4]  write_address,
  input  logic [2:0]   write_length,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_strobe,
  output logic [2:0]   beat_count,

  // cache: abort and end of operation
  input  logic         quiesce,
  output logic         idle,

  // register file: error responses
  output logic         bus_error
);

  localparam int WRITE_BUFFER = 5;
  localparam int OPEN_BURSTS = 8;

  logic        tracking_reset;
  logic        queue_reset;
  logic        flushing;
  logic        draining;
  logic        clean;
  logic        reset_drain;

  logic [1:0][35:0] read_queue_address;
  logic [1:0][2:0]  read_queue_length;
  logic [1:0]  read_queue_count;
  logic        read_queue_head;
  logic        read_queue_tail;
  logic        read_load;
  logic [7:0]  reads_outstanding;
  logic [7:0]  reads_more;
  logic [7:0]  reads_fewer;
  logic        read_beat_valid;
  logic        read_beat_last;
  logic        read_beat_drop;
  logic        read_beat_error;

  logic [1:0][35:0] write_queue_address;
  logic [1:0][2:0]  write_queue_length;
  logic [1:0]  write_queue_count;
  logic        write_queue_head;
  logic        write_queue_tail;
  logic        write_load;
  logic [7:0]  writes_outstanding;
  logic [7:0]  writes_more;
  logic [7:0]  writes_fewer;
  logic        response_valid;
  logic        response_error;

  logic [WRITE_BUFFER-1:0][143:0] buffer;
  logic [2:0]  buffer_head;
  logic [2:0]  buffer_tail;
  logic [143:0] buffer_word;
  logic        buffer_push;
  logic        buffer_clk;
  logic        buffer_clock_enable;
  logic        beat_load;
  logic [OPEN_BURSTS-1:0][2:0] open_length;
  logic [2:0]  open_head;
  logic [2:0]  open_tail;
  logic [3:0]  open_count;
  logic [2:0]  open_beat;
  logic        open_last;

  assign tracking_reset = !m_axi_aresetn;
  assign queue_reset = !rst_n || !m_axi_aresetn || draining;
  assign draining = flushing || quiesce || !rst_n;

  // fixed burst attributes
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;

  // read queue
  assign read_ready = (read_queue_count != 2'd2) && !flushing;
  assign read_load = (read_queue_count != 2'd0) && (!m_axi_arvalid || m_axi_arready)
                     && !draining && (reads_outstanding != 8'hff);

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      read_queue_count <= '0;
      read_queue_head <= 1'b0;
      read_queue_tail <= 1'b0;
    end else begin
      if (read_valid && read_ready) begin
        read_queue_tail <= !read_queue_tail;
      end
      if (read_load) begin
        read_queue_head <= !read_queue_head;
      end
      read_queue_count <= read_queue_count + {1'b0, read_valid && read_ready} - {1'b0, read_load};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_queue_address[read_queue_tail] <= read_address;
      read_queue_length[read_queue_tail] <= read_length;
    end
  end

  // read address at the pins
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_arvalid <= 1'b0;
    end else if (read_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      m_axi_araddr <= {read_queue_address[read_queue_head], 4'd0};
    end
  end

  // burst lengths and wlast are control outputs: known from reset on
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_arlen <= '0;
    end else if (read_load) begin
      m_axi_arlen <= {5'd0, read_queue_length[read_queue_head]};
    end
  end

  // read data at the pins
  // rready promises the cache's buffer room for the beat in the register, the
  // one that rready may take this cycle, and the next one.
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_rready <= 1'b0;
      read_beat_valid <= 1'b0;
      read_beat_last <= 1'b0;
      read_beat_drop <= 1'b0;
      read_beat_error <= 1'b0;
    end else begin
      m_axi_rready <= draining
                      || ({1'b0, read_beat_valid} + {1'b0, m_axi_rready} + 2'd1 <= fill_room);
      read_beat_valid <= m_axi_rvalid && m_axi_rready;
      read_beat_last <= m_axi_rlast;
      read_beat_drop <= draining;
      read_beat_error <= m_axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      fill_data <= m_axi_rdata;
    end
  end

  assign fill_valid = read_beat_valid && !read_beat_drop;

  // The count's sums come from the register alone, so that the AR handshake,
  // which arrives late from its port, only selects one.
  assign reads_more = reads_outstanding + 8'd1;
  assign reads_fewer = reads_outstanding - 8'd1;

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      reads_outstanding <= '0;
    end else if (read_load && !(read_beat_valid && read_beat_last)) begin
      reads_outstanding <= reads_more;
    end else if (!read_load && read_beat_valid && read_beat_last) begin
      reads_outstanding <= reads_fewer;
    end
  end

  // write queue
  assign write_ready = (write_queue_count != 2'd2) && !flushing;
  assign write_load = (write_queue_count != 2'd0) && (!m_axi_awvalid || m_axi_awready)
                      && !draining && (writes_outstanding != 8'hff)
                      && (open_count != 4'(OPEN_BURSTS));

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      write_queue_count <= '0;
      write_queue_head <= 1'b0;
      write_queue_tail <= 1'b0;
    end else begin
      if (write_valid && write_ready) begin
        write_queue_tail <= !write_queue_tail;
      end
      if (write_load) begin
        write_queue_head <= !write_queue_head;
      end
      write_queue_count <= write_queue_count + {1'b0, write_valid && write_ready}
                           - {1'b0, write_load};
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_ready) begin
      write_queue_address[write_queue_tail] <= write_address;
      write_queue_length[write_queue_tail] <= write_length;
    end
  end

  // write address at the pins
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_awvalid <= 1'b0;
    end else if (write_load) begin
      m_axi_awvalid <= 1'b1;
    end else if (m_axi_awready) begin
      m_axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      m_axi_awaddr <= {write_queue_address[write_queue_head], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_awlen <= '0;
    end else if (write_load) begin
      m_axi_awlen <= {5'd0, write_queue_length[write_queue_head]};
    end
  end

  // write buffer
  assign buffer_push = beat_valid && !draining;

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      beat_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == 3'(WRITE_BUFFER - 1)) ? 3'd0 : buffer_tail + 3'd1;
      end
      if (beat_load) begin
        buffer_head <= (buffer_head == 3'(WRITE_BUFFER - 1)) ? 3'd0 : buffer_head + 3'd1;
      end
      beat_count <= beat_count + {2'd0, buffer_push} - {2'd0, beat_load};
    end
  end

  // buffer entries, clocked only while the drain offers a beat
  assign buffer_clock_enable = beat_valid;

  jdec_clock_gate u_buffer_clock_gate (
    .clk         (clk),
    .enable      (buffer_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= {beat_strobe, beat_data};
    end
  end

  // open bursts, in the order of their addresses
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      open_head <= '0;
      open_tail <= '0;
      open_count <= '0;
      open_beat <= '0;
    end else begin
      if (write_load) begin
        open_tail <= open_tail + 3'd1;
      end
      if (beat_load) begin
        open_beat <= open_last ? 3'd0 : open_beat + 3'd1;
        if (open_last) begin
          open_head <= open_head + 3'd1;
        end
      end
      open_count <= open_count + {3'd0, write_load} - {3'd0, beat_load && open_last};
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      open_length[open_tail] <= write_queue_length[write_queue_head];
    end
  end

  assign open_last = (open_beat == open_length[open_head]);

  always_comb begin
    buffer_word = buffer[0];
    for (int i = 1; i < WRITE_BUFFER; i++) begin
      if (buffer_head == 3'(i)) begin
        buffer_word = buffer[i];
      end
    end
  end

  // write data at the pins; while draining the open bursts end with zero strobes
  assign beat_load = (open_count != 4'd0) && (!m_axi_wvalid || m_axi_wready)
                     && (draining || (beat_count != 3'd0));

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_wvalid <= 1'b0;
    end else if (beat_load) begin
      m_axi_wvalid <= 1'b1;
    end else if (m_axi_wready) begin
      m_axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_wlast <= 1'b0;
    end else if (beat_load) begin
      m_axi_wlast <= open_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      if (draining) begin
        m_axi_wdata <= '0;
        m_axi_wstrb <= '0;
      end else begin
        {m_axi_wstrb, m_axi_wdata} <= buffer_word;
      end
    end
  end

  // write responses
  // The count's sums come from the register alone, so that the AW handshake,
  // which arrives late from its port, only selects one.
  assign writes_more = writes_outstanding + 8'd1;
  assign writes_fewer = writes_outstanding - 8'd1;

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      m_axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      writes_outstanding <= '0;
    end else begin
      m_axi_bready <= 1'b1;
      response_valid <= m_axi_bvalid && m_axi_bready;
      response_error <= m_axi_bresp[1];
      if (write_load && !response_valid) begin
        writes_outstanding <= writes_more;
      end else if (!write_load && response_valid) begin
        writes_outstanding <= writes_fewer;
      end
    end
  end

  // drain until nothing is open or outstanding
  assign clean = !m_axi_arvalid && !m_axi_awvalid && !m_axi_wvalid && (open_count == 4'd0)
                 && (reads_outstanding == 8'd0) && (writes_outstanding == 8'd0)
                 && !read_beat_valid && !response_valid;

  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      flushing <= 1'b0;
    end else begin
      flushing <= draining && !(clean && rst_n && !quiesce);
    end
  end

  assign idle = clean && !flushing && (read_queue_count == 2'd0) && (write_queue_count == 2'd0)
                && (beat_count == 3'd0);

  // Responses to requests issued before rst_n are dropped until the manager is
  // clean again. The flag is read one cycle after the handshake, which is safe
  // because no response is accepted in a cycle where the manager is clean.
  always_ff @(posedge clk) begin
    if (tracking_reset) begin
      reset_drain <= 1'b0;
    end else begin
      reset_drain <= !rst_n || (reset_drain && !clean);
    end
  end

  // An error on the last B response reaches STATUS two cycles ahead of DONE,
  // which waits for writes_outstanding, clean, idle and the cache's done.
  assign bus_error = ((read_beat_valid && read_beat_error) || (response_valid && response_error))
                     && !reset_drain;

endmodule
