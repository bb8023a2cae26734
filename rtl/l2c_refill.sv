// Refill buffer and the mem_rf_ channel.
// Each read id {bank, miss} owns one line of the buffer. A beat is written
// at its id's line and beat count when the id has an outstanding read, and
// dropped otherwise. A bank asks for a complete line with rf_req, and we send
// that line to it as eight consecutive rf_valid beats, one bank at a time.

module l2c_refill
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     inner_rst_n,
  input  logic                     init_q,

  input  logic                     read_sent,
  input  logic [2:0]               read_id,

  input  logic                     mem_rf_valid,
  output logic                     mem_rf_ready,
  input  logic [2:0]               mem_rf_id,
  input  logic [127:0]             mem_rf_data,
  input  logic                     mem_rf_last,
  input  logic                     mem_rf_err,

  output logic [BANKS-1:0][1:0]    rf_avail,
  input  logic [BANKS-1:0]         rf_req,
  input  logic [BANKS-1:0]         rf_req_miss,
  output logic [BANKS-1:0]         rf_valid,
  output logic [2:0]               rf_beat,
  output logic [127:0]             rf_data,
  output logic                     rf_err,

  output logic                     drop,
  output logic [2:0]               drop_id
);

  localparam int IDS = 2 * BANKS;

  logic                 ready_q;
  logic                 in_valid_q;
  logic [2:0]           in_id_q;
  logic [127:0]         in_data_q;
  logic                 in_last_q;
  logic                 in_err_q;

  logic [IDS-1:0]       outstanding_q;
  logic [IDS-1:0]       avail_q;
  logic [IDS-1:0][2:0]  count_q;
  logic [63:0]          err_flag_q;

  logic                 busy_q;
  logic [BANKS-1:0]     send_bank_q;
  logic [2:0]           send_id_q;
  logic [2:0]           send_beat_q;
  logic [1:0]           last_bank_q;
  logic                 read_valid_q;
  logic [BANKS-1:0]     read_bank_q;
  logic [2:0]           read_beat_q;
  logic [2:0]           read_id_q;
  logic                 read_err_q;
  logic [BANKS-1:0]     out_valid_q;
  logic [2:0]           out_beat_q;
  logic [2:0]           out_id_q;
  logic                 out_err_q;

  logic                 keep_beat;
  logic [5:0]           write_addr;
  logic [BANKS-1:0]     asking;
  logic [BANKS-1:0]     pick;
  logic [1:0]           pick_bank;
  logic [5:0]           read_addr;
  logic [127:0]         read_data;

  // Input register at the east edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_q;
    end
  end

  assign mem_rf_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= mem_rf_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rf_valid && ready_q) begin
      in_id_q <= mem_rf_id;
      in_data_q <= mem_rf_data;
      in_last_q <= mem_rf_last;
      in_err_q <= mem_rf_err;
    end
  end

  // Beat write
  assign keep_beat = in_valid_q & outstanding_q[in_id_q];
  assign write_addr = {in_id_q, count_q[in_id_q]};
  assign drop = in_valid_q & ~outstanding_q[in_id_q];
  assign drop_id = in_id_q;

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      outstanding_q <= '0;
      avail_q <= '0;
      count_q <= '0;
    end else begin
      if (read_sent) begin
        outstanding_q[read_id] <= 1'b1;
      end
      if (keep_beat) begin
        count_q[in_id_q] <= count_q[in_id_q] + 3'd1;
      end
      if (keep_beat && in_last_q) begin
        outstanding_q[in_id_q] <= 1'b0;
        avail_q[in_id_q] <= 1'b1;
        count_q[in_id_q] <= '0;
      end
      if (|out_valid_q && out_beat_q == 3'd0) begin
        avail_q[out_id_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      err_flag_q[write_addr] <= in_err_q;
    end
  end

  // Line grant, one bank at a time
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_asking
    assign asking[bank] = rf_req[bank] & avail_q[{2'(bank), rf_req_miss[bank]}];
    assign rf_avail[bank] = avail_q[2*bank+1:2*bank];
  end

  assign pick = pick_after(asking, last_bank_q) & {BANKS{~busy_q}};
  assign pick_bank = bank_index(pick);

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      busy_q <= 1'b0;
      send_bank_q <= '0;
      send_beat_q <= '0;
      last_bank_q <= 2'd3;
    end else if (busy_q) begin
      send_beat_q <= send_beat_q + 3'd1;
      if (send_beat_q == 3'd7) begin
        busy_q <= 1'b0;
      end
    end else if (|pick) begin
      busy_q <= 1'b1;
      send_bank_q <= pick;
      last_bank_q <= pick_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (|pick) begin
      send_id_q <= {pick_bank, rf_req_miss[pick_bank]};
    end
  end

  // Buffer read, then the shared rf_ register
  assign read_addr = {send_id_q, send_beat_q};

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      read_valid_q <= 1'b0;
      out_valid_q <= '0;
    end else begin
      read_valid_q <= busy_q;
      out_valid_q <= read_bank_q & {BANKS{read_valid_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      read_bank_q <= send_bank_q;
      read_beat_q <= send_beat_q;
      read_id_q <= send_id_q;
      read_err_q <= err_flag_q[read_addr];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      out_beat_q <= read_beat_q;
      out_id_q <= read_id_q;
      out_err_q <= read_err_q;
      rf_data <= read_data;
    end
  end

  l2c_sram_buffer u_buffer (
    .clk          (clk),
    .write_enable (keep_beat),
    .write_addr   (write_addr),
    .write_data   (in_data_q),
    .read_enable  (busy_q),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  assign rf_valid = out_valid_q;
  assign rf_beat = out_beat_q;
  assign rf_err = out_err_q;

endmodule
