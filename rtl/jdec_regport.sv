// Register port, reg_clk side. A host request seen while the port is idle
// raises request_level toward the core, with the host's fields in the request
// registers. The synchronized acknowledge drops the request and raises reg_ack
// with the core's read data. reg_ack falls when the host lowers reg_req, and
// the next request is held until the core has lowered its acknowledge.
module jdec_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // core side
  output logic        request_level,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] acknowledge_data,
  input  logic        irq_level
);

  logic acknowledge_sync;
  logic irq_sync;
  logic idle;

  // The acknowledge synchronizer resets to high, so that after reg_rst_n no
  // request starts before the core's own acknowledge level has been seen.
  jdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  jdec_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  assign idle = !request_level && !reg_ack;

  // Request registers. The host holds its fields while reg_req is high, so
  // they stay still while request_level is up.
  always_ff @(posedge reg_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // handshake: a new request also waits for the core's acknowledge of the
  // previous one to fall
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (idle && reg_req && !acknowledge_sync) begin
        request_level <= 1'b1;
      end

      if (request_level && acknowledge_sync) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= acknowledge_data;
      end

      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // interrupt
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
