// Ingress buffer of one core port.
// The port register, in the edge strip beside the core's pins, takes each
// accepted request on its handshake edge; the request moves into a free entry
// of the buffer on the next edge, or waits there while both entries stay. The
// port register uses the spare cycle of the latency (Specification, section
// Pipeline), because the 650 ps input budget leaves too little of the cycle
// for the wire from the pins to an entry that bids to the spine.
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
  logic                  port_valid_q;
  request_t              port_request_q;
  logic [1:0]            port_addr_bank_q;
  logic [1:0]            valid_q;
  logic [1:0]            wait_older_q;
  logic [1:0][BANKS-1:0] bank_q;
  request_t [1:0]        entry_q;

  logic [1:0]            stay;
  logic                  accept;
  logic                  move;
  logic                  port_valid_next;
  logic [1:0]            write;
  logic [1:0]            load;
  logic [1:0]            valid_next;
  logic [BANKS-1:0]      in_bank;
  request_t              in_request;

  // Port register: loaded only on a handshake, so that valid drives only its
  // clock gate, its valid bit and ready, all next to the pins.
  assign accept = req_valid & ready_q;

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_request_q.op <= req_op;
      port_request_q.tag <= req_tag;
      port_request_q.line <= req_addr[39:9];
      port_request_q.beat <= req_addr[6:5];
      port_request_q.half <= req_addr[4];
      port_request_q.data <= req_data;
      port_request_q.mask <= req_mask;
      port_addr_bank_q <= req_addr[8:7];
    end
  end

  // Request from the port register
  assign in_bank = BANKS'(1) << port_addr_bank_q;
  assign in_request = port_request_q;

  // Slot choice: the port register moves into a free entry, the first one
  // when both are free.
  assign stay = valid_q & ~granted;
  assign move = port_valid_q & ~&stay;
  assign write[0] = move & ~stay[0];
  assign write[1] = move & stay[0];
  assign port_valid_next = accept | (port_valid_q & ~move);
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

    // A free slot takes the port register on every edge, valid or not, so
    // that only the valid bits depend on port_valid_q.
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

  // Ready is a register. The two entries and the port register hold at most
  // three requests. Ready is set for the next edge when they will hold at
  // most two after this edge, counting a request on this edge whenever ready
  // is high, so that the pin's valid does not reach the ready register (run
  // T11 missed valid to ready by 113 ps even with valid as a late select).
  // An entry is free on the second edge after its grant, which allows a core
  // three requests in every four cycles.
  logic [1:0] held_stay;
  assign held_stay = 2'(valid_next[0]) + 2'(valid_next[1]) + 2'(port_valid_q & ~move);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_q & (ready_q ? held_stay < 2'd2 : held_stay != 2'd3);
    end
  end

  assign req_ready = ready_q;
  assign entry = entry_q;

endmodule
