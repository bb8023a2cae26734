// Writeback or refill buffer, 64 beats of 128 bits in two register files

module l2c_sram_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [127:0] read_data
);

  // The buffers always write whole rows
  fakeregfile_64x64 u_low (
    .rdata_out (read_data[63:0]),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

  fakeregfile_64x64 u_high (
    .rdata_out (read_data[127:64]),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

endmodule
