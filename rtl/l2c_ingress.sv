// Ingress buffer of one core port.
// Each of the two entries bids to the arbiter of its own bank. When both
// entries are for one bank, the younger one waits until the older one has
// been granted, so requests of a core to one bank keep their order. An entry
// leaves on the edge after its grant, when the crossbar takes it.

module l2c_ingress
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  inner_rst_n,
  input  logic                  init_q,

  input  logic                  req_valid,
  output logic                  req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]           req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            req_op,
  input  logic [5:0]            req_tag,
  input  logic [127:0]          req_data,
  input  logic [15:0]           req_mask,

  input  logic [1:0]            granted,
  output logic [1:0][BANKS-1:0] bid,
  output request_t [1:0]        entry
);

  logic                  ready_q;
  logic [1:0]            valid_q;
  logic [1:0]            wait_older_q;
  logic [1:0][BANKS-1:0] bank_q;
  request_t [1:0]        entry_q;

  logic [1:0]            stay;
  logic                  accept;
  logic [1:0]            write;
  logic [1:0]            load;
  logic [1:0]            valid_next;
  logic [BANKS-1:0]      in_bank;
  request_t              in_request;

  // Incoming request
  assign in_bank = BANKS'(1) << req_addr[8:7];
  assign in_request.op = req_op;
  assign in_request.tag = req_tag;
  assign in_request.line = req_addr[39:9];
  assign in_request.beat = req_addr[6:5];
  assign in_request.half = req_addr[4];
  assign in_request.data = req_data;
  assign in_request.mask = req_mask;

  // Slot choice
  assign stay = valid_q & ~granted;
  assign accept = req_valid & ready_q;
  assign write[0] = accept & ~stay[0];
  assign write[1] = accept & stay[0];
  assign valid_next = stay | write;
  assign load[0] = ~stay[0];
  assign load[1] = stay[0] & ~stay[1];

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    localparam int OTHER = 1 - index;

    // Age order within one bank
    always_ff @(posedge clk) begin
      if (!inner_rst_n) begin
        wait_older_q[index] <= 1'b0;
      end else if (write[index]) begin
        wait_older_q[index] <= stay[OTHER] & |(bank_q[OTHER] & in_bank);
      end else if (granted[OTHER]) begin
        wait_older_q[index] <= 1'b0;
      end
    end

    // A free slot takes the port's fields on every edge, valid or not, so the
    // late valid from the pin drives only the valid bits and not the enables
    // of the whole entry.
    always_ff @(posedge clk) begin
      if (load[index]) begin
        entry_q[index] <= in_request;
        bank_q[index] <= in_bank;
      end
    end

    // Bids
    logic bidding;
    assign bidding = stay[index] & ~(wait_older_q[index] & ~granted[OTHER]);
    assign bid[index] = bank_q[index] & {BANKS{bidding}};
  end

  // Ready comes from registered state only, so the arbiters' grant path does
  // not run back to the edge strip. An entry is free on the second edge after
  // its grant, which limits a core to two requests in three cycles.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_q & ~&valid_next;
    end
  end

  assign req_ready = ready_q;
  assign entry = entry_q;

endmodule
