// Reset pipeline at the west edge

module l2c_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic inner_rst_n
);

  logic rst_q1;
  logic rst_q2;
  logic rst_q3;

  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    rst_q3 <= rst_q2;
  end

  // Port flops take q2, everything behind them and the banks take q3. The
  // port flops also stay in reset while q3 is low, so that a one-cycle reset
  // pulse cannot reopen a port before the logic behind it has been cleared.
  assign port_rst_n = rst_q2 & rst_q3;
  assign inner_rst_n = rst_q3;

endmodule
