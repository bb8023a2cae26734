// Crossbar register of one bank, beside the bank's command pins

module l2c_crossbar
  import l2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  inner_rst_n,
  input  logic [CORES-1:0][1:0] grant_q,
  input  request_t [CORES-1:0][1:0] entry,

  output logic                  cmd_valid,
  output logic [1:0]            cmd_op,
  output logic [2:0]            cmd_core,
  output logic [5:0]            cmd_tag,
  output logic [LINE_BITS-1:0]  cmd_line,
  output logic [1:0]            cmd_beat,
  output logic                  cmd_half,
  output logic [127:0]          cmd_data,
  output logic [15:0]           cmd_mask
);

  logic       valid_q;
  logic [2:0] core_q;
  request_t   command_q;

  logic [2*CORES-1:0]     grant_list;
  request_t [2*CORES-1:0] entry_list;
  logic                   any_grant;
  logic [2:0]             selected_core;
  request_t               selected;

  // One-hot select over the 16 entries, entry e of core c at 2c+e
  assign grant_list = grant_q;
  assign entry_list = entry;
  assign any_grant = |grant_list;

  always_comb begin
    selected = '0;
    selected_core = '0;
    for (int position = 0; position < 2 * CORES; position++) begin
      if (grant_list[position]) begin
        selected |= entry_list[position];
        selected_core |= 3'(position / 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      core_q <= selected_core;
      command_q <= selected;
    end
  end

  assign cmd_valid = valid_q;
  assign cmd_op = command_q.op;
  assign cmd_core = core_q;
  assign cmd_tag = command_q.tag;
  assign cmd_line = command_q.line;
  assign cmd_beat = command_q.beat;
  assign cmd_half = command_q.half;
  assign cmd_data = command_q.data;
  assign cmd_mask = command_q.mask;

endmodule
