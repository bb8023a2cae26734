// Bank arbiter against a behavioral round-robin reference

module arbiter_tb;
  import l2c_pkg::*;

  logic                  clk = 1'b0;
  logic                  inner_rst_n = 1'b0;
  logic [CORES-1:0][1:0] bid = '0;
  logic                  credit_return = 1'b0;
  logic                  return_credits = 1'b1;
  logic [CORES-1:0][1:0] grant_q;
  logic [CORES-1:0]      grant_next;

  int errors = 0;
  int checks = 0;
  int token = CORES - 1;

  l2c_arbiter u_dut (
    .clk           (clk),
    .inner_rst_n   (inner_rst_n),
    .bid           (bid),
    .credit_return (credit_return),
    .grant_q       (grant_q),
    .grant_next    (grant_next)
  );

  always #5 clk = ~clk;

  // The bank model returns each credit on the cycle after the grant
  always_ff @(posedge clk) begin
    credit_return <= return_credits & |grant_q;
  end

  function automatic int winner(input logic [CORES-1:0] request, input int last);
    for (int step = 1; step <= CORES; step++) begin
      if (request[(last + step) % CORES]) begin
        return (last + step) % CORES;
      end
    end
    return -1;
  endfunction

  // Drive one cycle of bids and check the registered grant
  task automatic cycle(input logic [CORES-1:0] request, input logic [CORES-1:0] entry_select,
                       input logic expect_credit);
    logic [CORES-1:0][1:0] expected;
    int core;
    for (int index = 0; index < CORES; index++) begin
      bid[index] = {request[index] & entry_select[index], request[index] & ~entry_select[index]};
    end
    core = expect_credit ? winner(request, token) : -1;
    expected = '0;
    if (core >= 0) begin
      expected[core] = bid[core];
      token = core;
    end
    @(posedge clk);
    #1;
    checks++;
    if (grant_q !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL token %0d request %b: grant %b, expected %b", token, request, grant_q, expected);
      end
    end
    bid = '0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    inner_rst_n = 1'b1;

    // Core 0 wins first after reset
    cycle(8'hff, 8'h00, 1'b1);
    if (token != 0) begin
      errors++;
      $display("FAIL first grant after reset went to core %0d", token);
    end

    // Every token position against every request vector
    for (int last = 0; last < CORES; last++) begin
      for (int vector = 1; vector < 256; vector++) begin
        cycle(CORES'(1) << last, 8'h00, 1'b1);
        cycle(CORES'(vector), CORES'($urandom), 1'b1);
        cycle('0, '0, 1'b1);
      end
    end

    // Random back-to-back traffic
    repeat (20000) begin
      cycle(CORES'($urandom), CORES'($urandom), 1'b1);
    end

    // Credits run out after the queue depth and come back one at a time
    repeat (4) cycle('0, '0, 1'b1);
    return_credits = 1'b0;
    repeat (REQ_QUEUE_DEPTH) cycle(8'hff, '0, 1'b1);
    repeat (3) cycle(8'hff, '0, 1'b0);
    return_credits = 1'b1;
    @(negedge clk);
    credit_return = 1'b1;
    @(posedge clk);
    #1;
    credit_return = 1'b0;
    cycle(8'hff, '0, 1'b1);
    cycle(8'hff, '0, 1'b0);

    $display("arbiter: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "arbiter bench failed");
    end
    $display("PASS arbiter");
    $finish;
  end

endmodule
