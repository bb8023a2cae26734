// Failure case for scripts/scan_paths.py, written for it: one module whose
// scan_in[1] also reaches a logic gate, whose second flop takes SE from a
// gate rather than from scan_en, and whose scan_out[1] is driven by logic.
// scan_in[0], the first flop and scan_out[0] follow the rules.
module bad_scan (clk, d, scan_en, scan_in, scan_out, y);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output y;
 wire si0;
 wire q0;
 wire q1;
 wire se1;
 BUFx2_ASAP7_75t_L u_buf (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_L u_flop0 (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(scan_en),
    .SI(si0));
 NAND2xp5_ASAP7_75t_L u_gate (.A(scan_in[1]),
    .B(d),
    .Y(se1));
 SDFHx1_ASAP7_75t_L u_flop1 (.CLK(clk),
    .QN(q1),
    .D(d),
    .SE(se1),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L u_out0 (.A(q0),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_L u_out1 (.A(q1),
    .B(d),
    .Y(scan_out[1]));
 assign y = q1;
endmodule
