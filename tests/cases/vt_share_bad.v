// Registered full adder, 4 of its 10 cells SLVT (40%), with LVT fillers and
// taps that would bring the share to 25% if they counted
module vt_share_bad (clk, a, b, carry_in, sum, carry_out);
  input clk;
  input a;
  input b;
  input carry_in;
  output sum;
  output carry_out;
  wire clk_buffered;
  wire half_sum;
  wire full_sum;
  wire generate_n;
  wire propagate_n;
  wire carry;
  wire sum_n;
  wire carry_n;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  XOR2xp5_ASAP7_75t_SL half_sum_xor (.A(a), .B(b), .Y(half_sum));
  XOR2xp5_ASAP7_75t_SL full_sum_xor (.A(half_sum), .B(carry_in), .Y(full_sum));
  NAND2xp5_ASAP7_75t_SL generate_nand (.A(a), .B(b), .Y(generate_n));
  NAND2xp5_ASAP7_75t_SL propagate_nand (.A(half_sum), .B(carry_in), .Y(propagate_n));
  NAND2xp5_ASAP7_75t_L carry_nand (.A(generate_n), .B(propagate_n), .Y(carry));
  DFFHQNx1_ASAP7_75t_L sum_register (.CLK(clk_buffered), .D(full_sum), .QN(sum_n));
  DFFHQNx1_ASAP7_75t_L carry_register (.CLK(clk_buffered), .D(carry), .QN(carry_n));
  INVx1_ASAP7_75t_L sum_inverter (.A(sum_n), .Y(sum));
  INVx1_ASAP7_75t_L carry_inverter (.A(carry_n), .Y(carry_out));

  FILLER_ASAP7_75t_L filler_0 ();
  FILLER_ASAP7_75t_L filler_1 ();
  FILLER_ASAP7_75t_L filler_2 ();
  FILLER_ASAP7_75t_L filler_3 ();
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
