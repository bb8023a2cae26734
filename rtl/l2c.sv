// Skate-L2C top level.
// Requests from the eight core ports are buffered at the edges, granted per
// bank by the arbiters at the spine center and sent to the four bank
// partitions through the crossbar registers. Fill beats return through
// egress registers at both long edges, and the memory port and the register
// port sit at the east and west ends of the spine.

module l2c
  import l2c_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Core 0, north edge
  input  logic           core0_req_valid,
  output logic           core0_req_ready,
  input  logic [39:0]    core0_req_addr,
  input  logic [1:0]     core0_req_op,
  input  logic [5:0]     core0_req_tag,
  input  logic [127:0]   core0_req_data,
  input  logic [15:0]    core0_req_mask,

  // Core 1, north edge
  input  logic           core1_req_valid,
  output logic           core1_req_ready,
  input  logic [39:0]    core1_req_addr,
  input  logic [1:0]     core1_req_op,
  input  logic [5:0]     core1_req_tag,
  input  logic [127:0]   core1_req_data,
  input  logic [15:0]    core1_req_mask,

  // Core 2, north edge
  input  logic           core2_req_valid,
  output logic           core2_req_ready,
  input  logic [39:0]    core2_req_addr,
  input  logic [1:0]     core2_req_op,
  input  logic [5:0]     core2_req_tag,
  input  logic [127:0]   core2_req_data,
  input  logic [15:0]    core2_req_mask,

  // Core 3, north edge
  input  logic           core3_req_valid,
  output logic           core3_req_ready,
  input  logic [39:0]    core3_req_addr,
  input  logic [1:0]     core3_req_op,
  input  logic [5:0]     core3_req_tag,
  input  logic [127:0]   core3_req_data,
  input  logic [15:0]    core3_req_mask,

  // Core 4, south edge
  input  logic           core4_req_valid,
  output logic           core4_req_ready,
  input  logic [39:0]    core4_req_addr,
  input  logic [1:0]     core4_req_op,
  input  logic [5:0]     core4_req_tag,
  input  logic [127:0]   core4_req_data,
  input  logic [15:0]    core4_req_mask,

  // Core 5, south edge
  input  logic           core5_req_valid,
  output logic           core5_req_ready,
  input  logic [39:0]    core5_req_addr,
  input  logic [1:0]     core5_req_op,
  input  logic [5:0]     core5_req_tag,
  input  logic [127:0]   core5_req_data,
  input  logic [15:0]    core5_req_mask,

  // Core 6, south edge
  input  logic           core6_req_valid,
  output logic           core6_req_ready,
  input  logic [39:0]    core6_req_addr,
  input  logic [1:0]     core6_req_op,
  input  logic [5:0]     core6_req_tag,
  input  logic [127:0]   core6_req_data,
  input  logic [15:0]    core6_req_mask,

  // Core 7, south edge
  input  logic           core7_req_valid,
  output logic           core7_req_ready,
  input  logic [39:0]    core7_req_addr,
  input  logic [1:0]     core7_req_op,
  input  logic [5:0]     core7_req_tag,
  input  logic [127:0]   core7_req_data,
  input  logic [15:0]    core7_req_mask,

  // Fill bus of bank 0, north copy
  output logic           fill_n0_valid,
  output logic [2:0]     fill_n0_dest,
  output logic [5:0]     fill_n0_tag,
  output logic [1:0]     fill_n0_beat,
  output logic           fill_n0_ack,
  output logic           fill_n0_err,
  output logic [255:0]   fill_n0_data,

  // Fill bus of bank 0, south copy
  output logic           fill_s0_valid,
  output logic [2:0]     fill_s0_dest,
  output logic [5:0]     fill_s0_tag,
  output logic [1:0]     fill_s0_beat,
  output logic           fill_s0_ack,
  output logic           fill_s0_err,
  output logic [255:0]   fill_s0_data,

  // Fill bus of bank 1, north copy
  output logic           fill_n1_valid,
  output logic [2:0]     fill_n1_dest,
  output logic [5:0]     fill_n1_tag,
  output logic [1:0]     fill_n1_beat,
  output logic           fill_n1_ack,
  output logic           fill_n1_err,
  output logic [255:0]   fill_n1_data,

  // Fill bus of bank 1, south copy
  output logic           fill_s1_valid,
  output logic [2:0]     fill_s1_dest,
  output logic [5:0]     fill_s1_tag,
  output logic [1:0]     fill_s1_beat,
  output logic           fill_s1_ack,
  output logic           fill_s1_err,
  output logic [255:0]   fill_s1_data,

  // Fill bus of bank 2, north copy
  output logic           fill_n2_valid,
  output logic [2:0]     fill_n2_dest,
  output logic [5:0]     fill_n2_tag,
  output logic [1:0]     fill_n2_beat,
  output logic           fill_n2_ack,
  output logic           fill_n2_err,
  output logic [255:0]   fill_n2_data,

  // Fill bus of bank 2, south copy
  output logic           fill_s2_valid,
  output logic [2:0]     fill_s2_dest,
  output logic [5:0]     fill_s2_tag,
  output logic [1:0]     fill_s2_beat,
  output logic           fill_s2_ack,
  output logic           fill_s2_err,
  output logic [255:0]   fill_s2_data,

  // Fill bus of bank 3, north copy
  output logic           fill_n3_valid,
  output logic [2:0]     fill_n3_dest,
  output logic [5:0]     fill_n3_tag,
  output logic [1:0]     fill_n3_beat,
  output logic           fill_n3_ack,
  output logic           fill_n3_err,
  output logic [255:0]   fill_n3_data,

  // Fill bus of bank 3, south copy
  output logic           fill_s3_valid,
  output logic [2:0]     fill_s3_dest,
  output logic [5:0]     fill_s3_tag,
  output logic [1:0]     fill_s3_beat,
  output logic           fill_s3_ack,
  output logic           fill_s3_err,
  output logic [255:0]   fill_s3_data,

  // Memory port
  output logic           mem_req_valid,
  input  logic           mem_req_ready,
  output logic           mem_req_write,
  output logic [39:7]    mem_req_addr,
  output logic [2:0]     mem_req_id,
  output logic           mem_wb_valid,
  input  logic           mem_wb_ready,
  output logic [127:0]   mem_wb_data,
  output logic           mem_wb_last,
  output logic           mem_wb_err,
  input  logic           mem_rf_valid,
  output logic           mem_rf_ready,
  input  logic [2:0]     mem_rf_id,
  input  logic [127:0]   mem_rf_data,
  input  logic           mem_rf_last,
  input  logic           mem_rf_err,

  // Register port
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,

  // Scan
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]    scan_out
);

  // Reset
  logic             port_rst_n;
  logic             inner_rst_n;
  logic             bank_rst_n;
  logic [BANKS-1:0] init_done;
  logic             init_q;

  l2c_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .inner_rst_n (inner_rst_n),
    .bank_rst_n  (bank_rst_n)
  );

  // Every ready rises only from init_q, after all four tag clears
  always_ff @(posedge clk) begin
    if (!inner_rst_n) begin
      init_q <= 1'b0;
    end else begin
      init_q <= &init_done;
    end
  end

  // Core ports
  logic [CORES-1:0]         core_valid;
  logic [CORES-1:0]         core_ready;
  logic [CORES-1:0][39:0]   core_addr;
  logic [CORES-1:0][1:0]    core_op;
  logic [CORES-1:0][5:0]    core_tag;
  logic [CORES-1:0][127:0]  core_data;
  logic [CORES-1:0][15:0]   core_mask;

  assign core_valid[0] = core0_req_valid;
  assign core0_req_ready = core_ready[0];
  assign core_addr[0] = core0_req_addr;
  assign core_op[0] = core0_req_op;
  assign core_tag[0] = core0_req_tag;
  assign core_data[0] = core0_req_data;
  assign core_mask[0] = core0_req_mask;

  assign core_valid[1] = core1_req_valid;
  assign core1_req_ready = core_ready[1];
  assign core_addr[1] = core1_req_addr;
  assign core_op[1] = core1_req_op;
  assign core_tag[1] = core1_req_tag;
  assign core_data[1] = core1_req_data;
  assign core_mask[1] = core1_req_mask;

  assign core_valid[2] = core2_req_valid;
  assign core2_req_ready = core_ready[2];
  assign core_addr[2] = core2_req_addr;
  assign core_op[2] = core2_req_op;
  assign core_tag[2] = core2_req_tag;
  assign core_data[2] = core2_req_data;
  assign core_mask[2] = core2_req_mask;

  assign core_valid[3] = core3_req_valid;
  assign core3_req_ready = core_ready[3];
  assign core_addr[3] = core3_req_addr;
  assign core_op[3] = core3_req_op;
  assign core_tag[3] = core3_req_tag;
  assign core_data[3] = core3_req_data;
  assign core_mask[3] = core3_req_mask;

  assign core_valid[4] = core4_req_valid;
  assign core4_req_ready = core_ready[4];
  assign core_addr[4] = core4_req_addr;
  assign core_op[4] = core4_req_op;
  assign core_tag[4] = core4_req_tag;
  assign core_data[4] = core4_req_data;
  assign core_mask[4] = core4_req_mask;

  assign core_valid[5] = core5_req_valid;
  assign core5_req_ready = core_ready[5];
  assign core_addr[5] = core5_req_addr;
  assign core_op[5] = core5_req_op;
  assign core_tag[5] = core5_req_tag;
  assign core_data[5] = core5_req_data;
  assign core_mask[5] = core5_req_mask;

  assign core_valid[6] = core6_req_valid;
  assign core6_req_ready = core_ready[6];
  assign core_addr[6] = core6_req_addr;
  assign core_op[6] = core6_req_op;
  assign core_tag[6] = core6_req_tag;
  assign core_data[6] = core6_req_data;
  assign core_mask[6] = core6_req_mask;

  assign core_valid[7] = core7_req_valid;
  assign core7_req_ready = core_ready[7];
  assign core_addr[7] = core7_req_addr;
  assign core_op[7] = core7_req_op;
  assign core_tag[7] = core7_req_tag;
  assign core_data[7] = core7_req_data;
  assign core_mask[7] = core7_req_mask;

  // Ingress
  logic [CORES-1:0][1:0][BANKS-1:0] bid;
  request_t [CORES-1:0][1:0]        entry;
  logic [BANKS-1:0][CORES-1:0][1:0] bank_bid;
  logic [BANKS-1:0][CORES-1:0][1:0] grant_q;
  logic [CORES-1:0][1:0]            granted;

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      granted |= grant_q[bank];
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_core
    l2c_ingress u_ingress (
      .clk         (clk),
      .port_rst_n  (port_rst_n),
      .inner_rst_n (inner_rst_n),
      .init_q      (init_q),
      .req_valid   (core_valid[core]),
      .req_ready   (core_ready[core]),
      .req_addr    (core_addr[core]),
      .req_op      (core_op[core]),
      .req_tag     (core_tag[core]),
      .req_data    (core_data[core]),
      .req_mask    (core_mask[core]),
      .granted     (granted[core]),
      .bid         (bid[core]),
      .entry       (entry[core])
    );
  end

  // Bank commands
  logic [BANKS-1:0]                 cmd_valid;
  logic [BANKS-1:0][1:0]            cmd_op;
  logic [BANKS-1:0][2:0]            cmd_core;
  logic [BANKS-1:0][5:0]            cmd_tag;
  logic [BANKS-1:0][LINE_BITS-1:0]  cmd_line;
  logic [BANKS-1:0][1:0]            cmd_beat;
  logic [BANKS-1:0]                 cmd_half;
  logic [BANKS-1:0][127:0]          cmd_data;
  logic [BANKS-1:0][15:0]           cmd_mask;
  logic [BANKS-1:0]                 cmd_credit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar core = 0; core < CORES; core++) begin : g_bid
      assign bank_bid[bank][core][0] = bid[core][0][bank];
      assign bank_bid[bank][core][1] = bid[core][1][bank];
    end

    l2c_arbiter u_arbiter (
      .clk           (clk),
      .inner_rst_n   (inner_rst_n),
      .bid           (bank_bid[bank]),
      .credit_return (cmd_credit[bank]),
      .grant_q       (grant_q[bank]),
      .grant_next    ()
    );

    l2c_crossbar u_crossbar (
      .clk         (clk),
      .inner_rst_n (inner_rst_n),
      .grant_q     (grant_q[bank]),
      .entry       (entry),
      .cmd_valid   (cmd_valid[bank]),
      .cmd_op      (cmd_op[bank]),
      .cmd_core    (cmd_core[bank]),
      .cmd_tag     (cmd_tag[bank]),
      .cmd_line    (cmd_line[bank]),
      .cmd_beat    (cmd_beat[bank]),
      .cmd_half    (cmd_half[bank]),
      .cmd_data    (cmd_data[bank]),
      .cmd_mask    (cmd_mask[bank])
    );
  end

  // Bank responses and memory traffic
  logic [BANKS-1:0]                 fill_valid;
  logic [BANKS-1:0][2:0]            fill_dest;
  logic [BANKS-1:0][5:0]            fill_tag;
  logic [BANKS-1:0][1:0]            fill_beat;
  logic [BANKS-1:0]                 fill_ack;
  logic [BANKS-1:0]                 fill_err;
  logic [BANKS-1:0][255:0]          fill_data;
  logic [BANKS-1:0]                 wb_valid;
  logic [BANKS-1:0]                 wb_ready;
  logic [BANKS-1:0][1:0]            wb_err;
  logic [BANKS-1:0]                 mreq_valid;
  logic [BANKS-1:0]                 mreq_ready;
  logic [BANKS-1:0]                 mreq_write;
  logic [BANKS-1:0][LINE_BITS-1:0]  mreq_line;
  logic [BANKS-1:0]                 mreq_miss;
  logic [BANKS-1:0]                 wb_pending;
  logic [BANKS-1:0][1:0]            rf_avail;
  logic [BANKS-1:0]                 rf_req;
  logic [BANKS-1:0]                 rf_req_miss;
  logic [BANKS-1:0]                 rf_valid;
  logic [BANKS-1:0]                 csr_req;
  logic [BANKS-1:0]                 csr_ack;
  logic [BANKS-1:0][31:0]           csr_rdata;
  logic [2:0]                       rf_beat;
  logic [127:0]                     rf_data;
  logic                             rf_err;
  logic                             csr_write;
  logic [2:0]                       csr_addr;
  logic [31:0]                      csr_wdata;

  // Bank partitions
  l2c_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .init_done   (init_done[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_op      (cmd_op[0]),
    .cmd_core    (cmd_core[0]),
    .cmd_tag     (cmd_tag[0]),
    .cmd_line    (cmd_line[0]),
    .cmd_beat    (cmd_beat[0]),
    .cmd_half    (cmd_half[0]),
    .cmd_data    (cmd_data[0]),
    .cmd_mask    (cmd_mask[0]),
    .cmd_credit  (cmd_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_dest   (fill_dest[0]),
    .fill_tag    (fill_tag[0]),
    .fill_beat   (fill_beat[0]),
    .fill_ack    (fill_ack[0]),
    .fill_err    (fill_err[0]),
    .fill_data   (fill_data[0]),
    .wb_valid    (wb_valid[0]),
    .wb_ready    (wb_ready[0]),
    .wb_err      (wb_err[0]),
    .mreq_valid  (mreq_valid[0]),
    .mreq_ready  (mreq_ready[0]),
    .mreq_write  (mreq_write[0]),
    .mreq_line   (mreq_line[0]),
    .mreq_miss   (mreq_miss[0]),
    .wb_pending  (wb_pending[0]),
    .rf_avail    (rf_avail[0]),
    .rf_req      (rf_req[0]),
    .rf_req_miss (rf_req_miss[0]),
    .rf_valid    (rf_valid[0]),
    .rf_beat     (rf_beat),
    .rf_data     (rf_data),
    .rf_err      (rf_err),
    .csr_req     (csr_req[0]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[0]),
    .csr_rdata   (csr_rdata[0])
  );

  l2c_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .init_done   (init_done[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_op      (cmd_op[1]),
    .cmd_core    (cmd_core[1]),
    .cmd_tag     (cmd_tag[1]),
    .cmd_line    (cmd_line[1]),
    .cmd_beat    (cmd_beat[1]),
    .cmd_half    (cmd_half[1]),
    .cmd_data    (cmd_data[1]),
    .cmd_mask    (cmd_mask[1]),
    .cmd_credit  (cmd_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_dest   (fill_dest[1]),
    .fill_tag    (fill_tag[1]),
    .fill_beat   (fill_beat[1]),
    .fill_ack    (fill_ack[1]),
    .fill_err    (fill_err[1]),
    .fill_data   (fill_data[1]),
    .wb_valid    (wb_valid[1]),
    .wb_ready    (wb_ready[1]),
    .wb_err      (wb_err[1]),
    .mreq_valid  (mreq_valid[1]),
    .mreq_ready  (mreq_ready[1]),
    .mreq_write  (mreq_write[1]),
    .mreq_line   (mreq_line[1]),
    .mreq_miss   (mreq_miss[1]),
    .wb_pending  (wb_pending[1]),
    .rf_avail    (rf_avail[1]),
    .rf_req      (rf_req[1]),
    .rf_req_miss (rf_req_miss[1]),
    .rf_valid    (rf_valid[1]),
    .rf_beat     (rf_beat),
    .rf_data     (rf_data),
    .rf_err      (rf_err),
    .csr_req     (csr_req[1]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[1]),
    .csr_rdata   (csr_rdata[1])
  );

  l2c_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .init_done   (init_done[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_op      (cmd_op[2]),
    .cmd_core    (cmd_core[2]),
    .cmd_tag     (cmd_tag[2]),
    .cmd_line    (cmd_line[2]),
    .cmd_beat    (cmd_beat[2]),
    .cmd_half    (cmd_half[2]),
    .cmd_data    (cmd_data[2]),
    .cmd_mask    (cmd_mask[2]),
    .cmd_credit  (cmd_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_dest   (fill_dest[2]),
    .fill_tag    (fill_tag[2]),
    .fill_beat   (fill_beat[2]),
    .fill_ack    (fill_ack[2]),
    .fill_err    (fill_err[2]),
    .fill_data   (fill_data[2]),
    .wb_valid    (wb_valid[2]),
    .wb_ready    (wb_ready[2]),
    .wb_err      (wb_err[2]),
    .mreq_valid  (mreq_valid[2]),
    .mreq_ready  (mreq_ready[2]),
    .mreq_write  (mreq_write[2]),
    .mreq_line   (mreq_line[2]),
    .mreq_miss   (mreq_miss[2]),
    .wb_pending  (wb_pending[2]),
    .rf_avail    (rf_avail[2]),
    .rf_req      (rf_req[2]),
    .rf_req_miss (rf_req_miss[2]),
    .rf_valid    (rf_valid[2]),
    .rf_beat     (rf_beat),
    .rf_data     (rf_data),
    .rf_err      (rf_err),
    .csr_req     (csr_req[2]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[2]),
    .csr_rdata   (csr_rdata[2])
  );

  l2c_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .init_done   (init_done[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_op      (cmd_op[3]),
    .cmd_core    (cmd_core[3]),
    .cmd_tag     (cmd_tag[3]),
    .cmd_line    (cmd_line[3]),
    .cmd_beat    (cmd_beat[3]),
    .cmd_half    (cmd_half[3]),
    .cmd_data    (cmd_data[3]),
    .cmd_mask    (cmd_mask[3]),
    .cmd_credit  (cmd_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_dest   (fill_dest[3]),
    .fill_tag    (fill_tag[3]),
    .fill_beat   (fill_beat[3]),
    .fill_ack    (fill_ack[3]),
    .fill_err    (fill_err[3]),
    .fill_data   (fill_data[3]),
    .wb_valid    (wb_valid[3]),
    .wb_ready    (wb_ready[3]),
    .wb_err      (wb_err[3]),
    .mreq_valid  (mreq_valid[3]),
    .mreq_ready  (mreq_ready[3]),
    .mreq_write  (mreq_write[3]),
    .mreq_line   (mreq_line[3]),
    .mreq_miss   (mreq_miss[3]),
    .wb_pending  (wb_pending[3]),
    .rf_avail    (rf_avail[3]),
    .rf_req      (rf_req[3]),
    .rf_req_miss (rf_req_miss[3]),
    .rf_valid    (rf_valid[3]),
    .rf_beat     (rf_beat),
    .rf_data     (rf_data),
    .rf_err      (rf_err),
    .csr_req     (csr_req[3]),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack[3]),
    .csr_rdata   (csr_rdata[3])
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[23:16] = '0;

  // Fill egress
  l2c_fill_egress u_fill_egress0 (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .fill_valid  (fill_valid[0]),
    .fill_dest   (fill_dest[0]),
    .fill_tag    (fill_tag[0]),
    .fill_beat   (fill_beat[0]),
    .fill_ack    (fill_ack[0]),
    .fill_err    (fill_err[0]),
    .fill_data   (fill_data[0]),
    .north_valid (fill_n0_valid),
    .north_dest  (fill_n0_dest),
    .north_tag   (fill_n0_tag),
    .north_beat  (fill_n0_beat),
    .north_ack   (fill_n0_ack),
    .north_err   (fill_n0_err),
    .north_data  (fill_n0_data),
    .south_valid (fill_s0_valid),
    .south_dest  (fill_s0_dest),
    .south_tag   (fill_s0_tag),
    .south_beat  (fill_s0_beat),
    .south_ack   (fill_s0_ack),
    .south_err   (fill_s0_err),
    .south_data  (fill_s0_data)
  );

  l2c_fill_egress u_fill_egress1 (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .fill_valid  (fill_valid[1]),
    .fill_dest   (fill_dest[1]),
    .fill_tag    (fill_tag[1]),
    .fill_beat   (fill_beat[1]),
    .fill_ack    (fill_ack[1]),
    .fill_err    (fill_err[1]),
    .fill_data   (fill_data[1]),
    .north_valid (fill_n1_valid),
    .north_dest  (fill_n1_dest),
    .north_tag   (fill_n1_tag),
    .north_beat  (fill_n1_beat),
    .north_ack   (fill_n1_ack),
    .north_err   (fill_n1_err),
    .north_data  (fill_n1_data),
    .south_valid (fill_s1_valid),
    .south_dest  (fill_s1_dest),
    .south_tag   (fill_s1_tag),
    .south_beat  (fill_s1_beat),
    .south_ack   (fill_s1_ack),
    .south_err   (fill_s1_err),
    .south_data  (fill_s1_data)
  );

  l2c_fill_egress u_fill_egress2 (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .fill_valid  (fill_valid[2]),
    .fill_dest   (fill_dest[2]),
    .fill_tag    (fill_tag[2]),
    .fill_beat   (fill_beat[2]),
    .fill_ack    (fill_ack[2]),
    .fill_err    (fill_err[2]),
    .fill_data   (fill_data[2]),
    .north_valid (fill_n2_valid),
    .north_dest  (fill_n2_dest),
    .north_tag   (fill_n2_tag),
    .north_beat  (fill_n2_beat),
    .north_ack   (fill_n2_ack),
    .north_err   (fill_n2_err),
    .north_data  (fill_n2_data),
    .south_valid (fill_s2_valid),
    .south_dest  (fill_s2_dest),
    .south_tag   (fill_s2_tag),
    .south_beat  (fill_s2_beat),
    .south_ack   (fill_s2_ack),
    .south_err   (fill_s2_err),
    .south_data  (fill_s2_data)
  );

  l2c_fill_egress u_fill_egress3 (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .fill_valid  (fill_valid[3]),
    .fill_dest   (fill_dest[3]),
    .fill_tag    (fill_tag[3]),
    .fill_beat   (fill_beat[3]),
    .fill_ack    (fill_ack[3]),
    .fill_err    (fill_err[3]),
    .fill_data   (fill_data[3]),
    .north_valid (fill_n3_valid),
    .north_dest  (fill_n3_dest),
    .north_tag   (fill_n3_tag),
    .north_beat  (fill_n3_beat),
    .north_ack   (fill_n3_ack),
    .north_err   (fill_n3_err),
    .north_data  (fill_n3_data),
    .south_valid (fill_s3_valid),
    .south_dest  (fill_s3_dest),
    .south_tag   (fill_s3_tag),
    .south_beat  (fill_s3_beat),
    .south_ack   (fill_s3_ack),
    .south_err   (fill_s3_err),
    .south_data  (fill_s3_data)
  );

  // Memory port
  logic       line_free;
  logic [2:0] free_line;
  logic [7:0] line_full;
  logic       allocate;
  logic [1:0] allocate_bank;
  logic       read_sent;
  logic [2:0] read_id;
  logic       write_sent;
  logic [2:0] write_line;
  logic       drop;
  logic [2:0] drop_id;

  l2c_mem_request u_mem_request (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .inner_rst_n   (inner_rst_n),
    .mreq_valid    (mreq_valid),
    .mreq_ready    (mreq_ready),
    .mreq_write    (mreq_write),
    .mreq_line     (mreq_line),
    .mreq_miss     (mreq_miss),
    .line_free     (line_free),
    .free_line     (free_line),
    .line_full     (line_full),
    .allocate      (allocate),
    .allocate_bank (allocate_bank),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_id    (mem_req_id),
    .read_sent     (read_sent),
    .read_id       (read_id),
    .write_sent    (write_sent),
    .write_line    (write_line)
  );

  l2c_writeback u_writeback (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .inner_rst_n   (inner_rst_n),
    .allocate      (allocate),
    .allocate_bank (allocate_bank),
    .line_free     (line_free),
    .free_line     (free_line),
    .line_full     (line_full),
    .wb_pending    (wb_pending),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_err        (wb_err),
    .fill_data     (fill_data),
    .write_sent    (write_sent),
    .write_line    (write_line),
    .mem_wb_valid  (mem_wb_valid),
    .mem_wb_ready  (mem_wb_ready),
    .mem_wb_data   (mem_wb_data),
    .mem_wb_last   (mem_wb_last),
    .mem_wb_err    (mem_wb_err)
  );

  l2c_refill u_refill (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .inner_rst_n  (inner_rst_n),
    .init_q       (init_q),
    .read_sent    (read_sent),
    .read_id      (read_id),
    .mem_rf_valid (mem_rf_valid),
    .mem_rf_ready (mem_rf_ready),
    .mem_rf_id    (mem_rf_id),
    .mem_rf_data  (mem_rf_data),
    .mem_rf_last  (mem_rf_last),
    .mem_rf_err   (mem_rf_err),
    .rf_avail     (rf_avail),
    .rf_req       (rf_req),
    .rf_req_miss  (rf_req_miss),
    .rf_valid     (rf_valid),
    .rf_beat      (rf_beat),
    .rf_data      (rf_data),
    .rf_err       (rf_err),
    .drop         (drop),
    .drop_id      (drop_id)
  );

  // Register port
  l2c_regs u_regs (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .inner_rst_n (inner_rst_n),
    .init_q      (init_q),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .drop        (drop),
    .drop_id     (drop_id)
  );
endmodule
