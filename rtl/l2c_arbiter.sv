// Round-robin arbiter of one bank over the eight cores.
// The token sits on the last-granted core and the grant is the first
// requesting core after it, found as the carry of the chain
// P = ~(Req | Token), G = Token. The wraparound is a second pass over the
// eight cores, and the 16 carries come from a four-level prefix network.

module l2c_arbiter
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  inner_rst_n,
  input  logic [CORES-1:0][1:0] bid,
  input  logic                  credit_return,
  output logic [CORES-1:0][1:0] grant_q,
  output logic [CORES-1:0]      grant_next
);

  localparam int POSITIONS = 2 * CORES;
  localparam int LEVELS = $clog2(POSITIONS);
  localparam int CREDIT_BITS = $clog2(REQ_QUEUE_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credit_q;
  logic [CORES-1:0]       token_q;

  logic                   have_credit;
  logic [CORES-1:0]       request;
  logic                   any_request;
  logic [POSITIONS-1:0]   generate_term [LEVELS+1];
  logic [POSITIONS-1:0]   propagate_term [LEVELS];
  logic [POSITIONS-1:0]   carry;

  // Requests
  assign have_credit = |credit_q;

  for (genvar core = 0; core < CORES; core++) begin : g_request
    assign request[core] = (bid[core][0] | bid[core][1]) & have_credit;
  end

  assign any_request = |request;

  // Carry chain, two passes
  assign generate_term[0] = {token_q, token_q};
  assign propagate_term[0] = ~({request, request} | {token_q, token_q});

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      if (position < SPAN) begin : g_pass
        assign generate_term[level+1][position] = generate_term[level][position];
      end else begin : g_merge
        assign generate_term[level+1][position] = generate_term[level][position]
            | (propagate_term[level][position] & generate_term[level][position-SPAN]);
      end
      if (level + 1 < LEVELS) begin : g_propagate
        if (position < SPAN) begin : g_pass
          assign propagate_term[level+1][position] = propagate_term[level][position];
        end else begin : g_merge
          assign propagate_term[level+1][position] = propagate_term[level][position]
              & propagate_term[level][position-SPAN];
        end
      end
    end
  end

  assign carry = {generate_term[LEVELS][POSITIONS-2:0], 1'b0};

  // The second pass alone gives the grant. It starts from the token again and
  // its carry in is the first pass's carry out, so it reaches every core.
  for (genvar core = 0; core < CORES; core++) begin : g_grant
    assign grant_next[core] = request[core] & carry[core+CORES];
  end

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      grant_q <= '0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        grant_q[core] <= bid[core] & {2{grant_next[core]}};
      end
    end
  end

  // Core 7 holds the token after reset, so core 0 wins first
  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      token_q <= CORES'(1) << (CORES - 1);
    end else if (any_request) begin
      token_q <= grant_next;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      credit_q <= CREDIT_BITS'(REQ_QUEUE_DEPTH);
    end else begin
      credit_q <= credit_q - CREDIT_BITS'(any_request) + CREDIT_BITS'(credit_return);
    end
  end

endmodule
