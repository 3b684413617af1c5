// One bank group of the coefficient cache: two 256 x 64 macros at one address
// and the read register placed beside them.
module jdec_ccache_group (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         reading;
  logic [127:0] macro_data;

  jdec_sram_256x64 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (macro_data[63:0])
  );

  jdec_sram_256x64 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:64]),
    .read_data  (macro_data[127:64])
  );

  // The macro output is unknown after a cycle without a read, so the register
  // loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    reading <= enable && !write;
    if (reading) begin
      read_data <= macro_data;
    end
  end

endmodule
