// Four-state reset check of the whole l2c for Icarus
module tb_reset4;

  localparam int CORES = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = 24;

  logic clk;
  logic rst_n;

  // Core ports
  logic [CORES-1:0]         core_valid;
  logic [CORES-1:0]         core_ready;
  logic [CORES-1:0][39:0]   core_addr;
  logic [CORES-1:0][1:0]    core_op;
  logic [CORES-1:0][5:0]    core_tag;
  logic [CORES-1:0][127:0]  core_data;
  logic [CORES-1:0][15:0]   core_mask;

  // Fill ports, north and south copies
  logic [BANKS-1:0]         fill_n_valid;
  logic [BANKS-1:0][2:0]    fill_n_dest;
  logic [BANKS-1:0][5:0]    fill_n_tag;
  logic [BANKS-1:0][1:0]    fill_n_beat;
  logic [BANKS-1:0]         fill_n_ack;
  logic [BANKS-1:0]         fill_n_err;
  logic [BANKS-1:0][255:0]  fill_n_data;
  logic [BANKS-1:0]         fill_s_valid;
  logic [BANKS-1:0][2:0]    fill_s_dest;
  logic [BANKS-1:0][5:0]    fill_s_tag;
  logic [BANKS-1:0][1:0]    fill_s_beat;
  logic [BANKS-1:0]         fill_s_ack;
  logic [BANKS-1:0]         fill_s_err;
  logic [BANKS-1:0][255:0]  fill_s_data;

  // Memory port
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [32:0]  mem_req_addr;
  logic [2:0]   mem_req_id;
  logic         mem_wb_valid;
  logic         mem_wb_ready;
  logic [127:0] mem_wb_data;
  logic         mem_wb_last;
  logic         mem_wb_err;
  logic         mem_rf_valid;
  logic         mem_rf_ready;
  logic [2:0]   mem_rf_id;
  logic [127:0] mem_rf_data;
  logic         mem_rf_last;
  logic         mem_rf_err;

  // Register port and scan
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  l2c dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .core0_req_valid (core_valid[0]),
    .core0_req_ready (core_ready[0]),
    .core0_req_addr  (core_addr[0]),
    .core0_req_op    (core_op[0]),
    .core0_req_tag   (core_tag[0]),
    .core0_req_data  (core_data[0]),
    .core0_req_mask  (core_mask[0]),
    .core1_req_valid (core_valid[1]),
    .core1_req_ready (core_ready[1]),
    .core1_req_addr  (core_addr[1]),
    .core1_req_op    (core_op[1]),
    .core1_req_tag   (core_tag[1]),
    .core1_req_data  (core_data[1]),
    .core1_req_mask  (core_mask[1]),
    .core2_req_valid (core_valid[2]),
    .core2_req_ready (core_ready[2]),
    .core2_req_addr  (core_addr[2]),
    .core2_req_op    (core_op[2]),
    .core2_req_tag   (core_tag[2]),
    .core2_req_data  (core_data[2]),
    .core2_req_mask  (core_mask[2]),
    .core3_req_valid (core_valid[3]),
    .core3_req_ready (core_ready[3]),
    .core3_req_addr  (core_addr[3]),
    .core3_req_op    (core_op[3]),
    .core3_req_tag   (core_tag[3]),
    .core3_req_data  (core_data[3]),
    .core3_req_mask  (core_mask[3]),
    .core4_req_valid (core_valid[4]),
    .core4_req_ready (core_ready[4]),
    .core4_req_addr  (core_addr[4]),
    .core4_req_op    (core_op[4]),
    .core4_req_tag   (core_tag[4]),
    .core4_req_data  (core_data[4]),
    .core4_req_mask  (core_mask[4]),
    .core5_req_valid (core_valid[5]),
    .core5_req_ready (core_ready[5]),
    .core5_req_addr  (core_addr[5]),
    .core5_req_op    (core_op[5]),
    .core5_req_tag   (core_tag[5]),
    .core5_req_data  (core_data[5]),
    .core5_req_mask  (core_mask[5]),
    .core6_req_valid (core_valid[6]),
    .core6_req_ready (core_ready[6]),
    .core6_req_addr  (core_addr[6]),
    .core6_req_op    (core_op[6]),
    .core6_req_tag   (core_tag[6]),
    .core6_req_data  (core_data[6]),
    .core6_req_mask  (core_mask[6]),
    .core7_req_valid (core_valid[7]),
    .core7_req_ready (core_ready[7]),
    .core7_req_addr  (core_addr[7]),
    .core7_req_op    (core_op[7]),
    .core7_req_tag   (core_tag[7]),
    .core7_req_data  (core_data[7]),
    .core7_req_mask  (core_mask[7]),
    .fill_n0_valid   (fill_n_valid[0]),
    .fill_n0_dest    (fill_n_dest[0]),
    .fill_n0_tag     (fill_n_tag[0]),
    .fill_n0_beat    (fill_n_beat[0]),
    .fill_n0_ack     (fill_n_ack[0]),
    .fill_n0_err     (fill_n_err[0]),
    .fill_n0_data    (fill_n_data[0]),
    .fill_s0_valid   (fill_s_valid[0]),
    .fill_s0_dest    (fill_s_dest[0]),
    .fill_s0_tag     (fill_s_tag[0]),
    .fill_s0_beat    (fill_s_beat[0]),
    .fill_s0_ack     (fill_s_ack[0]),
    .fill_s0_err     (fill_s_err[0]),
    .fill_s0_data    (fill_s_data[0]),
    .fill_n1_valid   (fill_n_valid[1]),
    .fill_n1_dest    (fill_n_dest[1]),
    .fill_n1_tag     (fill_n_tag[1]),
    .fill_n1_beat    (fill_n_beat[1]),
    .fill_n1_ack     (fill_n_ack[1]),
    .fill_n1_err     (fill_n_err[1]),
    .fill_n1_data    (fill_n_data[1]),
    .fill_s1_valid   (fill_s_valid[1]),
    .fill_s1_dest    (fill_s_dest[1]),
    .fill_s1_tag     (fill_s_tag[1]),
    .fill_s1_beat    (fill_s_beat[1]),
    .fill_s1_ack     (fill_s_ack[1]),
    .fill_s1_err     (fill_s_err[1]),
    .fill_s1_data    (fill_s_data[1]),
    .fill_n2_valid   (fill_n_valid[2]),
    .fill_n2_dest    (fill_n_dest[2]),
    .fill_n2_tag     (fill_n_tag[2]),
    .fill_n2_beat    (fill_n_beat[2]),
    .fill_n2_ack     (fill_n_ack[2]),
    .fill_n2_err     (fill_n_err[2]),
    .fill_n2_data    (fill_n_data[2]),
    .fill_s2_valid   (fill_s_valid[2]),
    .fill_s2_dest    (fill_s_dest[2]),
    .fill_s2_tag     (fill_s_tag[2]),
    .fill_s2_beat    (fill_s_beat[2]),
    .fill_s2_ack     (fill_s_ack[2]),
    .fill_s2_err     (fill_s_err[2]),
    .fill_s2_data    (fill_s_data[2]),
    .fill_n3_valid   (fill_n_valid[3]),
    .fill_n3_dest    (fill_n_dest[3]),
    .fill_n3_tag     (fill_n_tag[3]),
    .fill_n3_beat    (fill_n_beat[3]),
    .fill_n3_ack     (fill_n_ack[3]),
    .fill_n3_err     (fill_n_err[3]),
    .fill_n3_data    (fill_n_data[3]),
    .fill_s3_valid   (fill_s_valid[3]),
    .fill_s3_dest    (fill_s_dest[3]),
    .fill_s3_tag     (fill_s_tag[3]),
    .fill_s3_beat    (fill_s_beat[3]),
    .fill_s3_ack     (fill_s_ack[3]),
    .fill_s3_err     (fill_s_err[3]),
    .fill_s3_data    (fill_s_data[3]),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_id      (mem_req_id),
    .mem_wb_valid    (mem_wb_valid),
    .mem_wb_ready    (mem_wb_ready),
    .mem_wb_data     (mem_wb_data),
    .mem_wb_last     (mem_wb_last),
    .mem_wb_err      (mem_wb_err),
    .mem_rf_valid    (mem_rf_valid),
    .mem_rf_ready    (mem_rf_ready),
    .mem_rf_id       (mem_rf_id),
    .mem_rf_data     (mem_rf_data),
    .mem_rf_last     (mem_rf_last),
    .mem_rf_err      (mem_rf_err),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Edge count and reset marks
  // L is the first edge at which rst_n is sampled low, R the first at which
  // it is sampled high again.
  integer edge_count = 1;
  integer low_edge = -1;
  integer release_edge = -1;
  logic   rst_sampled = 1'b1;
  logic   checking = 1'b0;

  // The count moves on the falling edge, so that every process sees the
  // same number at a rising edge.
  always @(negedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    if (!rst_n && rst_sampled) begin
      low_edge = edge_count;
    end
    if (rst_n && !rst_sampled) begin
      release_edge = edge_count;
    end
    rst_sampled = rst_n;
  end

  // Faults for showing that the check fails
  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "ingress5_reset") begin
      force dut.g_core[5].u_ingress.inner_rst_n = 1'b1;
    end else if (fault != "none" && fault != "core3_valid_x") begin
      $display("FAIL tb_reset4: unknown fault %s", fault);
      $finish;
    end
  end

  // Core drivers
  // Each core sends its planned requests in order and holds valid until the
  // request is accepted, through a reset too. data and mask are left unknown
  // except on a store, since only a store reads them.
  logic [1:0]   plan_op   [CORES*SLOTS];
  logic [39:0]  plan_addr [CORES*SLOTS];
  logic [127:0] plan_data [CORES*SLOTS];
  logic [15:0]  plan_mask [CORES*SLOTS];
  integer       plan_count [CORES];
  integer       plan_next  [CORES];
  integer       expected_beats = 0;
  integer       accepted = 0;

  initial begin
    for (int core = 0; core < CORES; core++) begin
      plan_count[core] = 0;
      plan_next[core] = 0;
    end
  end

  task automatic plan(input int core, input logic [1:0] op, input logic [39:0] addr,
                      input logic [127:0] data, input logic [15:0] mask);
    plan_op[core*SLOTS + plan_count[core]] = op;
    plan_addr[core*SLOTS + plan_count[core]] = addr;
    plan_data[core*SLOTS + plan_count[core]] = data;
    plan_mask[core*SLOTS + plan_count[core]] = mask;
    plan_count[core] = plan_count[core] + 1;
  endtask

  for (genvar core = 0; core < CORES; core++) begin : g_driver
    always @(posedge clk) begin
      integer slot;
      if (core_valid[core] === 1'b1 && core_ready[core] === 1'b1) begin
        accepted = accepted + 1;
        expected_beats = expected_beats + (core_op[core] == 2'd0 ? 4 : 1);
        plan_next[core] = plan_next[core] + 1;
      end
      slot = core*SLOTS + plan_next[core];
      if (plan_next[core] < plan_count[core]) begin
        core_valid[core] <= 1'b1;
        core_op[core] <= plan_op[slot];
        core_addr[core] <= plan_addr[slot];
        core_tag[core] <= 6'(8*core + plan_next[core]);
        core_data[core] <= plan_op[slot] == 2'd1 ? plan_data[slot] : 'x;
        core_mask[core] <= plan_op[slot] == 2'd1 ? plan_mask[slot] : 'x;
      end else begin
        core_valid[core] <= (fault == "core3_valid_x" && core == 3) ? 1'bx : 1'b0;
        core_op[core] <= 2'd0;
        core_addr[core] <= '0;
        core_tag[core] <= '0;
        core_data[core] <= 'x;
        core_mask[core] <= 'x;
      end
    end
  end

  function automatic logic [39:0] line_address(input int tag, input int set, input int bank);
    return (40'(tag) << 15) | (40'(set % 64) << 9) | (40'(bank) << 7);
  endfunction

  // Fabric
  // Reads return after a fixed delay, one line at a time, and the request
  // and writeback channels stall in a fixed pattern. The fabric's end is
  // reset with the block, so it drops everything while rst_n is low.
  integer read_id  [SLOTS];
  integer read_due [SLOTS];
  integer read_beats [SLOTS];
  integer read_count = 0;
  integer refill_beat = 0;
  integer writes = 0;
  integer wb_beats = 0;
  logic   orphan = 1'b0;  // one beat for id 7, which has no read

  always @(posedge clk) begin
    if (!rst_n) begin
      read_count = 0;
      refill_beat = 0;
      writes = 0;
      wb_beats = 0;
      mem_req_ready <= 1'b0;
      mem_wb_ready <= 1'b0;
      mem_rf_valid <= 1'b0;
      mem_rf_id <= '0;
      mem_rf_data <= '0;
      mem_rf_last <= 1'b0;
      mem_rf_err <= 1'b0;
    end else begin
      mem_req_ready <= edge_count % 5 != 4;
      mem_wb_ready <= edge_count % 3 != 1;

      if (mem_req_valid && mem_req_ready) begin
        if (mem_req_write) begin
          writes = writes + 1;
        end else begin
          read_id[read_count] = mem_req_id;
          read_due[read_count] = edge_count + 12;
          read_beats[read_count] = 8;
          read_count = read_count + 1;
        end
      end
      if (orphan) begin
        read_id[read_count] = 7;
        read_due[read_count] = edge_count;
        read_beats[read_count] = 1;
        read_count = read_count + 1;
        orphan = 1'b0;
      end

      if (mem_wb_valid && mem_wb_ready) begin
        wb_beats = wb_beats + 1;
      end

      // Refill beats of the oldest read that is due
      if (mem_rf_valid && mem_rf_ready) begin
        refill_beat = refill_beat + 1;
        if (refill_beat == read_beats[0]) begin
          for (int index = 1; index < read_count; index++) begin
            read_id[index-1] = read_id[index];
            read_due[index-1] = read_due[index];
            read_beats[index-1] = read_beats[index];
          end
          read_count = read_count - 1;
          refill_beat = 0;
        end
      end
      if (read_count > 0 && read_due[0] <= edge_count) begin
        mem_rf_valid <= 1'b1;
        mem_rf_id <= 3'(read_id[0]);
        mem_rf_data <= {2{32'(edge_count), 24'h5a_0000, 8'(refill_beat)}};
        mem_rf_last <= refill_beat == read_beats[0] - 1;
        mem_rf_err <= 1'b0;
      end else begin
        mem_rf_valid <= 1'b0;
        mem_rf_last <= 1'b0;
      end
    end
  end

  // Response count, cleared while in reset
  integer beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats = 0;
      expected_beats = 0;
      accepted = 0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (fill_n_valid[bank] === 1'b1) begin
          beats = beats + 1;
        end
      end
    end
  end

  // Unknown outputs
  // From edge L+3 on, every handshake and strobe output and the fields that
  // qualify a fill beat must be 0 or 1 on every edge. Addresses, ids and
  // data are checked whenever their valid is high.
  integer failures = 0;
  integer checked_edges = 0;
  string  first_failure = "";

  function automatic logic unknown(input logic [255:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic check(input string port, input logic is_unknown);
    string line;
    if (is_unknown) begin
      line = $sformatf("%s is unknown at edge %0d (R+%0d)", port, edge_count, edge_count - release_edge);
      if (failures == 0) begin
        first_failure = line;
      end
      $display("FAIL %s", line);
      failures = failures + 1;
      if (failures == 10) begin
        $display("FAIL tb_reset4: stopped after %0d unknown outputs, first: %s", failures, first_failure);
        $finish;
      end
    end
  endtask

  always @(posedge clk) begin
    if (low_edge > 0 && edge_count >= low_edge + 3) begin
      checking = 1'b1;
    end
    if (checking) begin
      checked_edges = checked_edges + 1;
      for (int core = 0; core < CORES; core++) begin
        check($sformatf("core%0d_req_ready", core), unknown(core_ready[core]));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        check($sformatf("fill_n%0d_valid", bank), unknown(fill_n_valid[bank]));
        check($sformatf("fill_n%0d_dest", bank), unknown(fill_n_dest[bank]));
        check($sformatf("fill_n%0d_tag", bank), unknown(fill_n_tag[bank]));
        check($sformatf("fill_n%0d_beat", bank), unknown(fill_n_beat[bank]));
        check($sformatf("fill_n%0d_ack", bank), unknown(fill_n_ack[bank]));
        check($sformatf("fill_n%0d_err", bank), unknown(fill_n_err[bank]));
        check($sformatf("fill_s%0d_valid", bank), unknown(fill_s_valid[bank]));
        check($sformatf("fill_s%0d_dest", bank), unknown(fill_s_dest[bank]));
        check($sformatf("fill_s%0d_tag", bank), unknown(fill_s_tag[bank]));
        check($sformatf("fill_s%0d_beat", bank), unknown(fill_s_beat[bank]));
        check($sformatf("fill_s%0d_ack", bank), unknown(fill_s_ack[bank]));
        check($sformatf("fill_s%0d_err", bank), unknown(fill_s_err[bank]));
        if (fill_n_valid[bank] === 1'b1) begin
          check($sformatf("fill_n%0d_data", bank), unknown(fill_n_data[bank]));
        end
        if (fill_s_valid[bank] === 1'b1) begin
          check($sformatf("fill_s%0d_data", bank), unknown(fill_s_data[bank]));
        end
      end
      check("mem_req_valid", unknown(mem_req_valid));
      check("mem_wb_valid", unknown(mem_wb_valid));
      check("mem_rf_ready", unknown(mem_rf_ready));
      check("reg_ack", unknown(reg_ack));
      check("scan_out", unknown(scan_out));
      if (mem_req_valid === 1'b1) begin
        check("mem_req_write", unknown(mem_req_write));
        check("mem_req_addr", unknown(mem_req_addr));
        check("mem_req_id", unknown(mem_req_id));
      end
      if (mem_wb_valid === 1'b1) begin
        check("mem_wb_last", unknown(mem_wb_last));
        check("mem_wb_err", unknown(mem_wb_err));
        check("mem_wb_data", unknown(mem_wb_data));
      end
      if (reg_ack === 1'b1) begin
        check("reg_rdata", unknown(reg_rdata));
      end
    end
  end

  // Register port
  task automatic register_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(posedge clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    @(posedge clk);
    while (reg_ack !== 1'b1) begin
      @(posedge clk);
    end
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
  endtask

  task automatic wait_ready();
    while (core_ready[0] !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // Wait for every planned request and its responses, or give up
  task automatic drain(input int limit, output logic done);
    int waited;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
      done = 1'b1;
      for (int core = 0; core < CORES; core++) begin
        if (plan_next[core] < plan_count[core]) begin
          done = 1'b0;
        end
      end
      if (beats != expected_beats || read_count != 0 || wb_beats != 8 * writes) begin
        done = 1'b0;
      end
    end
  endtask

  task automatic traffic_failure(input string what);
    $display("FAIL tb_reset4: %s at edge %0d (R+%0d): %0d of %0d fill beats, %0d reads open, %0d writeback beats for %0d writes",
             what, edge_count, edge_count - release_edge, beats, expected_beats, read_count, wb_beats, writes);
    failures = failures + 1;
    if (first_failure == "") begin
      first_failure = what;
    end
  endtask

  // Stimulus
  integer first_ready = -1;
  integer second_ready = -1;
  integer after_reset = 0;
  logic   done;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Reset from power-up, released after eight edges
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    wait_ready();
    first_ready = edge_count - release_edge;

    // A refill beat for an id with no read, then a load miss from every core
    // to its own bank and set, a store, load and flush of one line, a store
    // miss and a reserved opcode
    orphan = 1'b1;
    for (int core = 0; core < CORES; core++) begin
      plan(core, 2'd0, line_address(core + 1, core, core % BANKS), '0, '0);
    end
    plan(0, 2'd1, line_address(1, 0, 0) | 40'h20, {4{32'hc0de_0001}}, 16'h00ff);
    plan(0, 2'd0, line_address(1, 0, 0), '0, '0);
    plan(0, 2'd2, line_address(1, 0, 0), '0, '0);
    plan(5, 2'd3, line_address(9, 5, 1), '0, '0);
    plan(6, 2'd1, line_address(12, 9, 2) | 40'h50, {4{32'hc0de_0006}}, 16'hf00f);
    register_access(1'b0, 8'h40, 32'd0);
    register_access(1'b1, 8'h30, 32'd0);
    register_access(1'b0, 8'h12, 32'd0);
    register_access(1'b0, 8'h80, 32'd0);
    drain(600, done);
    if (!done) begin
      traffic_failure("traffic before the second reset did not complete");
    end else if (writes != 1 || beats != 40) begin
      traffic_failure("unexpected traffic before the second reset");
    end

    // Reset in mid-traffic: misses from every core, more than its ingress
    // buffer holds, so that valid stays high through the reset, and a
    // register read held through it too
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index < 12; index++) begin
        plan(core, 2'd0, line_address(core + 20 + index, core + 8 * index, core % BANKS), '0, '0);
      end
    end
    while (mem_rf_valid !== 1'b1 || (core_valid & ~core_ready) !== '1) begin
      @(posedge clk);
    end
    rst_n <= 1'b0;
    reg_req <= 1'b1;
    reg_addr <= 8'h02;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (core_ready[0] !== 1'b1) begin
      @(posedge clk);
    end
    second_ready = edge_count - release_edge;
    while (reg_ack !== 1'b1) begin
      @(posedge clk);
    end
    reg_req <= 1'b0;

    // Traffic after the tag clear: a store miss, a load hit from the next
    // core and a flush of each dirty line, then a quiet stretch
    for (int core = 0; core < CORES; core++) begin
      plan(core, 2'd1, line_address(core + 60, core + 48, core % BANKS), {4{32'(core)}}, 16'hffff);
      plan((core + 1) % CORES, 2'd0, line_address(core + 60, core + 48, core % BANKS), '0, '0);
      plan(core, 2'd2, line_address(core + 60, core + 48, core % BANKS), '0, '0);
    end
    drain(800, done);
    after_reset = accepted;
    if (!done) begin
      traffic_failure("traffic after the second reset did not complete");
    end else if (accepted <= 3 * CORES || writes == 0) begin
      traffic_failure("no request held through the second reset");
    end
    repeat (200) @(posedge clk);

    if (failures == 0) begin
      $display("PASS tb_reset4: no unknown output on %0d edges, first ready at R+%0d, %0d requests after the mid-traffic reset",
               checked_edges, first_ready, after_reset);
      if (second_ready != first_ready) begin
        $display("note: first ready at R+%0d after the mid-traffic reset", second_ready);
      end
    end else begin
      $display("FAIL tb_reset4: %0d failures, first: %s", failures, first_failure);
    end
    $finish;
  end

  // Limit for a hung run
  initial begin
    #20000;
    $display("FAIL tb_reset4: no end by edge %0d", edge_count);
    $finish;
  end

endmodule
