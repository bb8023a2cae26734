// Behavioral bank for the top-level benches: fixed hit pipeline, tag clear
// timing, and memory traffic driven by tasks from the bench

module l2c_bank
  import l2c_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = l2c_pkg::REQ_QUEUE_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  output logic                 init_done,
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [2:0]           cmd_core,
  input  logic [5:0]           cmd_tag,
  input  logic [LINE_BITS-1:0] cmd_line,
  input  logic [1:0]           cmd_beat,
  input  logic                 cmd_half,
  input  logic [127:0]         cmd_data,
  input  logic [15:0]          cmd_mask,
  output logic                 cmd_credit,
  output logic                 fill_valid,
  output logic [2:0]           fill_dest,
  output logic [5:0]           fill_tag,
  output logic [1:0]           fill_beat,
  output logic                 fill_ack,
  output logic                 fill_err,
  output logic [255:0]         fill_data,
  output logic                 wb_valid,
  input  logic                 wb_ready,
  output logic [1:0]           wb_err,
  output logic                 mreq_valid,
  input  logic                 mreq_ready,
  output logic                 mreq_write,
  output logic [LINE_BITS-1:0] mreq_line,
  output logic                 mreq_miss,
  input  logic                 wb_pending,
  input  logic [1:0]           rf_avail,
  output logic                 rf_req,
  output logic                 rf_req_miss,
  input  logic                 rf_valid,
  input  logic [2:0]           rf_beat,
  input  logic [127:0]         rf_data,
  input  logic                 rf_err,
  input  logic                 csr_req,
  input  logic                 csr_write,
  input  logic [2:0]           csr_addr,
  input  logic [31:0]          csr_wdata,
  output logic                 csr_ack,
  output logic [31:0]          csr_rdata
);

  typedef struct packed {
    logic [2:0]   dest;
    logic [5:0]   tag;
    logic [1:0]   beat;
    logic         ack;
    logic [255:0] data;
  } beat_t;

  int bank_id = 0;
  int commands = 0;

  function automatic logic [255:0] line_data(input logic [LINE_BITS-1:0] line, input logic [1:0] beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word+:32] = {3'(word), 2'(bank_id), beat, line[24:0]};
    end
    return data;
  endfunction

  assign scan_out = '0;

  // Tag clear, 2 + 64 cycles after reset
  logic [6:0] clear_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count_q <= '0;
    end else if (clear_count_q != 7'd66) begin
      clear_count_q <= clear_count_q + 7'd1;
    end
  end

  assign init_done = clear_count_q == 7'd66;

  // Command, lookup and select stages; the fill register loads at edge 7
  logic     command_valid_q;
  request_t command_q;
  logic [2:0] command_core_q;
  logic     lookup_valid_q;
  request_t lookup_q;
  logic [2:0] lookup_core_q;
  beat_t    fill_queue [$];
  beat_t    fill_q;
  logic     fill_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      cmd_credit <= 1'b0;
    end else begin
      command_valid_q <= cmd_valid;
      lookup_valid_q <= command_valid_q;
      cmd_credit <= command_valid_q;
    end
    command_q <= {cmd_op, cmd_tag, cmd_line, cmd_beat, cmd_half, cmd_data, cmd_mask};
    command_core_q <= cmd_core;
    lookup_q <= command_q;
    lookup_core_q <= command_core_q;
    if (cmd_valid && rst_n) begin
      commands <= commands + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_queue.delete();
      fill_valid_q <= 1'b0;
    end else begin
      if (fill_queue.size() != 0) begin
        fill_q <= fill_queue.pop_front();
        fill_valid_q <= 1'b1;
      end else begin
        fill_valid_q <= 1'b0;
      end
      if (lookup_valid_q) begin
        if (lookup_q.op == 2'd0) begin
          for (int beat = 0; beat < 4; beat++) begin
            fill_queue.push_back({lookup_core_q, lookup_q.tag, 2'(beat), 1'b0, line_data(lookup_q.line, 2'(beat))});
          end
        end else begin
          fill_queue.push_back({lookup_core_q, lookup_q.tag, 2'd0, 1'b1, 256'd0});
        end
      end
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_dest = fill_q.dest;
  assign fill_tag = fill_q.tag;
  assign fill_beat = fill_q.beat;
  assign fill_ack = fill_q.ack;
  assign fill_err = 1'b0;

  // Writeback rows share the fill data bus
  logic [255:0] wb_row;
  assign fill_data = wb_valid ? wb_row : fill_q.data;

  // Memory requests, driven by the bench
  initial begin
    mreq_valid = 1'b0;
    mreq_write = 1'b0;
    mreq_line = '0;
    mreq_miss = 1'b0;
    wb_valid = 1'b0;
    wb_err = '0;
    wb_row = '0;
    rf_req = 1'b0;
    rf_req_miss = 1'b0;
  end

  task automatic request(input logic write, input logic [LINE_BITS-1:0] line, input logic miss);
    @(negedge clk);
    mreq_valid = 1'b1;
    mreq_write = write;
    mreq_line = line;
    mreq_miss = miss;
    do @(posedge clk); while (!mreq_ready);
    @(negedge clk);
    mreq_valid = 1'b0;
  endtask

  task automatic write_back(input logic [LINE_BITS-1:0] line, input logic [7:0] err_beats);
    request(1'b1, line, 1'b0);
    for (int row = 0; row < 4; row++) begin
      wb_valid = 1'b1;
      wb_row = line_data(line, 2'(row));
      wb_err = err_beats[2*row+:2];
      do @(posedge clk); while (!wb_ready);
      @(negedge clk);
      wb_valid = 1'b0;
    end
  endtask

  logic [7:0][127:0] refill_data;
  logic [7:0]        refill_err;
  int                refill_beats;

  task automatic take_refill(input logic miss);
    while (!rf_avail[miss]) @(negedge clk);
    rf_req = 1'b1;
    rf_req_miss = miss;
    do @(posedge clk); while (!rf_valid);
    refill_beats = 0;
    while (rf_valid) begin
      refill_data[rf_beat] = rf_data;
      refill_err[rf_beat] = rf_err;
      if (rf_beat != 3'(refill_beats)) begin
        $display("FAIL bank %0d refill beat %0d arrived as %0d", bank_id, refill_beats, rf_beat);
      end
      refill_beats++;
      @(negedge clk);
      rf_req = 1'b0;
      @(posedge clk);
    end
  endtask

  // Registers answer one cycle after the request
  logic [7:0][31:0] registers;
  logic             csr_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack_q <= 1'b0;
      registers <= '0;
    end else begin
      csr_ack_q <= csr_req & ~csr_ack_q;
      if (csr_req && !csr_ack_q) begin
        csr_rdata <= registers[csr_addr] | (32'(bank_id) << 28);
        if (csr_write) begin
          registers[csr_addr] <= csr_wdata;
        end
      end
    end
  end

  assign csr_ack = csr_ack_q;

endmodule
