// Memory request channel.
// The four banks' requests are taken round robin into one ordered queue,
// one bank at a time through a registered mreq_ready. A writeback is given a
// free line of the writeback buffer when it is taken, and leaves the queue
// only once all eight beats of that line are in the buffer.

module l2c_mem_request
  import l2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            port_rst_n,
  input  logic                            inner_rst_n,

  input  logic [BANKS-1:0]                mreq_valid,
  output logic [BANKS-1:0]                mreq_ready,
  input  logic [BANKS-1:0]                mreq_write,
  input  logic [BANKS-1:0][LINE_BITS-1:0] mreq_line,
  input  logic [BANKS-1:0]                mreq_miss,

  input  logic                            line_free,
  input  logic [2:0]                      free_line,
  input  logic [7:0]                      line_full,
  output logic                            allocate,
  output logic [1:0]                      allocate_bank,

  output logic                            mem_req_valid,
  input  logic                            mem_req_ready,
  output logic                            mem_req_write,
  output logic [32:0]                     mem_req_addr,
  output logic [2:0]                      mem_req_id,

  output logic                            read_sent,
  output logic [2:0]                      read_id,
  output logic                            write_sent,
  output logic [2:0]                      write_line
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        write;
    logic [32:0] addr;
    logic [2:0]  id;
  } queue_entry_t;

  logic [BANKS-1:0] offer_q;
  logic [1:0]       last_bank_q;
  queue_entry_t [DEPTH-1:0] queue_q;
  logic [2:0]       head_q;
  logic [2:0]       tail_q;
  logic [3:0]       count_q;
  logic             out_valid_q;
  logic             out_write_q;
  logic [32:0]      out_addr_q;
  logic [2:0]       out_id_q;
  logic [2:0]       out_line_q;

  logic [BANKS-1:0] taken;
  logic             push;
  logic [1:0]       push_bank;
  queue_entry_t     push_entry;
  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] pick;
  queue_entry_t     head;
  logic             head_ready;
  logic             pop;

  // Offer to one bank
  assign taken = offer_q & mreq_valid;
  assign push = |taken;
  assign push_bank = bank_index(taken);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_eligible
    assign eligible[bank] = mreq_valid[bank] & (~mreq_write[bank] | line_free);
  end

  // Offers alternate with idle cycles, so the queue space and the free
  // line that an offer was made on cannot be taken by another bank.
  assign pick = pick_after(eligible, last_bank_q) & {BANKS{count_q < 4'(DEPTH)}};

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      offer_q <= '0;
      last_bank_q <= 2'd3;
    end else if (|offer_q) begin
      offer_q <= '0;
    end else begin
      offer_q <= pick;
      if (|pick) begin
        last_bank_q <= bank_index(pick);
      end
    end
  end

  assign mreq_ready = offer_q;
  assign allocate = push & mreq_write[push_bank];
  assign allocate_bank = push_bank;

  // Request queue
  assign push_entry.write = mreq_write[push_bank];
  assign push_entry.addr = {mreq_line[push_bank], push_bank};
  assign push_entry.id = mreq_write[push_bank] ? free_line : {push_bank, mreq_miss[push_bank]};

  assign head = queue_q[head_q];
  assign head_ready = (count_q != '0) & (~head.write | line_full[head.id]);
  assign pop = head_ready & (~out_valid_q | mem_req_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[tail_q] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(pop);
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_id_q <= '0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      out_write_q <= head.write;
      out_id_q <= head.write ? 3'd0 : head.id;
    end else if (mem_req_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_addr_q <= head.addr;
      out_line_q <= head.id;
    end
  end

  assign mem_req_valid = out_valid_q;
  assign mem_req_write = out_write_q;
  assign mem_req_addr = out_addr_q;
  assign mem_req_id = out_id_q;

  // Accepted requests
  assign read_sent = out_valid_q & mem_req_ready & ~out_write_q;
  assign read_id = out_id_q;
  assign write_sent = out_valid_q & mem_req_ready & out_write_q;
  assign write_line = out_line_q;

endmodule
