// Constants and types shared by the top and the bank partition

package l2c_pkg;

  localparam int REQ_QUEUE_DEPTH = 8;

  localparam int CORES = 8;
  localparam int BANKS = 4;
  localparam int LINE_BITS = 31;

  // Request as held in an ingress entry and sent on cmd_
  typedef struct packed {
    logic [1:0]           op;
    logic [5:0]           tag;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           beat;
    logic                 half;
    logic [127:0]         data;
    logic [15:0]          mask;
  } request_t;

  // Round-robin pick over the banks, starting after the last winner
  function automatic logic [BANKS-1:0] pick_after(input logic [BANKS-1:0] request,
                                                  input logic [1:0] last);
    logic [BANKS-1:0] pick;
    logic [1:0] index;
    logic found;
    pick = '0;
    found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      index = last + 2'(step);
      if (!found && request[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] bank_index(input logic [BANKS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      index |= 2'(bank) & {2{onehot[bank]}};
    end
    return index;
  endfunction

endpackage
