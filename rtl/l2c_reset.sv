// Reset pipeline at the west edge

module l2c_reset (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic inner_rst_n,
  output logic bank_rst_n
);

  logic rst_q1;
  logic rst_q2;
  logic rst_q3;
  logic rst_q4;
  logic rst_q5;

  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    rst_q3 <= rst_q2;
    rst_q4 <= rst_q3;
    rst_q5 <= rst_q4;
  end

  // The banks take q3. A bank's output flops clear one edge after its pin,
  // so the top's logic, which reads them, holds a reset of one cycle for a
  // second edge (q4 low while q5 is still high). A longer reset is q3 alone,
  // which keeps the lag to the first transfer at R+71 for every length.
  assign bank_rst_n = rst_q3;
  assign inner_rst_n = rst_q3 & (rst_q4 | ~rst_q5);

  // Port flops take q2, and stay in reset while the logic behind them is, so
  // that a short reset pulse cannot reopen a port before that logic has been
  // cleared.
  assign port_rst_n = rst_q2 & inner_rst_n;

endmodule
