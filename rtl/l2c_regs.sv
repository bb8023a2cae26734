// Register port: bank register accesses over csr_, and MEM_STATUS

module l2c_regs
  import l2c_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   inner_rst_n,
  input  logic                   init_q,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  output logic [BANKS-1:0]       csr_req,
  output logic                   csr_write,
  output logic [2:0]             csr_addr,
  output logic [31:0]            csr_wdata,
  input  logic [BANKS-1:0]       csr_ack,
  input  logic [BANKS-1:0][31:0] csr_rdata,

  input  logic                   drop,
  input  logic [2:0]             drop_id
);

  localparam logic [7:0] MEM_STATUS_ADDR = 8'h40;

  logic                 ack_q;
  logic [31:0]          rdata_q;
  logic [BANKS-1:0]     csr_req_q;
  logic                 csr_write_q;
  logic [2:0]           csr_addr_q;
  logic [31:0]          csr_wdata_q;
  logic [7:0]           drop_count_q;
  logic [2:0]           drop_id_q;

  logic                 start;
  logic                 bank_access;
  logic                 status_access;
  logic [BANKS-1:0]     bank_done;
  logic [31:0]          bank_rdata;
  logic [31:0]          local_rdata;
  logic                 status_clear;

  // A request still high in the cycle of reg_ack is the finished access,
  // so a new one is started only after that cycle.
  assign start = reg_req & init_q & ~ack_q & ~|csr_req_q;
  assign bank_access = (reg_addr[7:6] == 2'b00) & (reg_addr[3:0] <= 4'd5);
  assign status_access = reg_addr == MEM_STATUS_ADDR;
  assign local_rdata = status_access ? {21'd0, drop_id_q, drop_count_q} : '0;

  // Bank accesses
  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      csr_req_q <= '0;
    end else if (start && bank_access) begin
      csr_req_q <= BANKS'(1) << reg_addr[5:4];
    end else if (|bank_done) begin
      csr_req_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && bank_access) begin
      csr_write_q <= reg_write;
      csr_addr_q <= reg_addr[2:0];
      csr_wdata_q <= reg_wdata;
    end
  end

  assign bank_done = csr_req_q & csr_ack;

  always_comb begin
    bank_rdata = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rdata |= csr_rdata[bank] & {32{bank_done[bank]}};
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= (start & ~bank_access) | (|bank_done);
    end
  end

  always_ff @(posedge clk) begin
    if (start && !bank_access) begin
      rdata_q <= local_rdata;
    end else if (|bank_done) begin
      rdata_q <= bank_rdata;
    end
  end

  // MEM_STATUS
  assign status_clear = start & status_access & reg_write;

  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      drop_count_q <= '0;
      drop_id_q <= '0;
    end else if (drop) begin
      drop_count_q <= status_clear ? 8'd1 : drop_count_q + 8'(drop_count_q != 8'hff);
      drop_id_q <= drop_id;
    end else if (status_clear) begin
      drop_count_q <= '0;
      drop_id_q <= '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign csr_req = csr_req_q;
  assign csr_write = csr_write_q;
  assign csr_addr = csr_addr_q;
  assign csr_wdata = csr_wdata_q;

endmodule
