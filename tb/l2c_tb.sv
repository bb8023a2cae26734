// Top-level testbench of l2c

module l2c_tb;
  import l2c_ref_pkg::*;
  import l2c_test_pkg::*;

  logic clk;
  logic rst_n;

  // Core ports
  logic core_valid [CORES];
  logic core_ready [CORES];
  logic [39:0] core_addr [CORES];
  logic [1:0] core_op [CORES];
  logic [5:0] core_tag [CORES];
  logic [127:0] core_data [CORES];
  logic [15:0] core_mask [CORES];

  // Fill ports
  logic fill_n_valid [BANKS];
  logic [2:0] fill_n_dest [BANKS];
  logic [5:0] fill_n_tag [BANKS];
  logic [1:0] fill_n_beat [BANKS];
  logic fill_n_ack [BANKS];
  logic fill_n_err [BANKS];
  logic [255:0] fill_n_data [BANKS];
  logic fill_s_valid [BANKS];
  logic [2:0] fill_s_dest [BANKS];
  logic [5:0] fill_s_tag [BANKS];
  logic [1:0] fill_s_beat [BANKS];
  logic fill_s_ack [BANKS];
  logic fill_s_err [BANKS];
  logic [255:0] fill_s_data [BANKS];

  // Memory port
  logic mem_req_valid;
  logic mem_req_ready;
  logic mem_req_write;
  logic [32:0] mem_req_addr;
  logic [2:0] mem_req_id;
  logic mem_wb_valid;
  logic mem_wb_ready;
  logic [127:0] mem_wb_data;
  logic mem_wb_last;
  logic mem_wb_err;
  logic mem_rf_valid;
  logic mem_rf_ready;
  logic [2:0] mem_rf_id;
  logic [127:0] mem_rf_data;
  logic mem_rf_last;
  logic mem_rf_err;

  // Register port and scan
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  l2c dut (
    .clk(clk),
    .rst_n(rst_n),
    .core0_req_valid(core_valid[0]),
    .core0_req_ready(core_ready[0]),
    .core0_req_addr(core_addr[0]),
    .core0_req_op(core_op[0]),
    .core0_req_tag(core_tag[0]),
    .core0_req_data(core_data[0]),
    .core0_req_mask(core_mask[0]),
    .core1_req_valid(core_valid[1]),
    .core1_req_ready(core_ready[1]),
    .core1_req_addr(core_addr[1]),
    .core1_req_op(core_op[1]),
    .core1_req_tag(core_tag[1]),
    .core1_req_data(core_data[1]),
    .core1_req_mask(core_mask[1]),
    .core2_req_valid(core_valid[2]),
    .core2_req_ready(core_ready[2]),
    .core2_req_addr(core_addr[2]),
    .core2_req_op(core_op[2]),
    .core2_req_tag(core_tag[2]),
    .core2_req_data(core_data[2]),
    .core2_req_mask(core_mask[2]),
    .core3_req_valid(core_valid[3]),
    .core3_req_ready(core_ready[3]),
    .core3_req_addr(core_addr[3]),
    .core3_req_op(core_op[3]),
    .core3_req_tag(core_tag[3]),
    .core3_req_data(core_data[3]),
    .core3_req_mask(core_mask[3]),
    .core4_req_valid(core_valid[4]),
    .core4_req_ready(core_ready[4]),
    .core4_req_addr(core_addr[4]),
    .core4_req_op(core_op[4]),
    .core4_req_tag(core_tag[4]),
    .core4_req_data(core_data[4]),
    .core4_req_mask(core_mask[4]),
    .core5_req_valid(core_valid[5]),
    .core5_req_ready(core_ready[5]),
    .core5_req_addr(core_addr[5]),
    .core5_req_op(core_op[5]),
    .core5_req_tag(core_tag[5]),
    .core5_req_data(core_data[5]),
    .core5_req_mask(core_mask[5]),
    .core6_req_valid(core_valid[6]),
    .core6_req_ready(core_ready[6]),
    .core6_req_addr(core_addr[6]),
    .core6_req_op(core_op[6]),
    .core6_req_tag(core_tag[6]),
    .core6_req_data(core_data[6]),
    .core6_req_mask(core_mask[6]),
    .core7_req_valid(core_valid[7]),
    .core7_req_ready(core_ready[7]),
    .core7_req_addr(core_addr[7]),
    .core7_req_op(core_op[7]),
    .core7_req_tag(core_tag[7]),
    .core7_req_data(core_data[7]),
    .core7_req_mask(core_mask[7]),
    .fill_n0_valid(fill_n_valid[0]),
    .fill_n0_dest(fill_n_dest[0]),
    .fill_n0_tag(fill_n_tag[0]),
    .fill_n0_beat(fill_n_beat[0]),
    .fill_n0_ack(fill_n_ack[0]),
    .fill_n0_err(fill_n_err[0]),
    .fill_n0_data(fill_n_data[0]),
    .fill_s0_valid(fill_s_valid[0]),
    .fill_s0_dest(fill_s_dest[0]),
    .fill_s0_tag(fill_s_tag[0]),
    .fill_s0_beat(fill_s_beat[0]),
    .fill_s0_ack(fill_s_ack[0]),
    .fill_s0_err(fill_s_err[0]),
    .fill_s0_data(fill_s_data[0]),
    .fill_n1_valid(fill_n_valid[1]),
    .fill_n1_dest(fill_n_dest[1]),
    .fill_n1_tag(fill_n_tag[1]),
    .fill_n1_beat(fill_n_beat[1]),
    .fill_n1_ack(fill_n_ack[1]),
    .fill_n1_err(fill_n_err[1]),
    .fill_n1_data(fill_n_data[1]),
    .fill_s1_valid(fill_s_valid[1]),
    .fill_s1_dest(fill_s_dest[1]),
    .fill_s1_tag(fill_s_tag[1]),
    .fill_s1_beat(fill_s_beat[1]),
    .fill_s1_ack(fill_s_ack[1]),
    .fill_s1_err(fill_s_err[1]),
    .fill_s1_data(fill_s_data[1]),
    .fill_n2_valid(fill_n_valid[2]),
    .fill_n2_dest(fill_n_dest[2]),
    .fill_n2_tag(fill_n_tag[2]),
    .fill_n2_beat(fill_n_beat[2]),
    .fill_n2_ack(fill_n_ack[2]),
    .fill_n2_err(fill_n_err[2]),
    .fill_n2_data(fill_n_data[2]),
    .fill_s2_valid(fill_s_valid[2]),
    .fill_s2_dest(fill_s_dest[2]),
    .fill_s2_tag(fill_s_tag[2]),
    .fill_s2_beat(fill_s_beat[2]),
    .fill_s2_ack(fill_s_ack[2]),
    .fill_s2_err(fill_s_err[2]),
    .fill_s2_data(fill_s_data[2]),
    .fill_n3_valid(fill_n_valid[3]),
    .fill_n3_dest(fill_n_dest[3]),
    .fill_n3_tag(fill_n_tag[3]),
    .fill_n3_beat(fill_n_beat[3]),
    .fill_n3_ack(fill_n_ack[3]),
    .fill_n3_err(fill_n_err[3]),
    .fill_n3_data(fill_n_data[3]),
    .fill_s3_valid(fill_s_valid[3]),
    .fill_s3_dest(fill_s_dest[3]),
    .fill_s3_tag(fill_s_tag[3]),
    .fill_s3_beat(fill_s_beat[3]),
    .fill_s3_ack(fill_s_ack[3]),
    .fill_s3_err(fill_s_err[3]),
    .fill_s3_data(fill_s_data[3]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_wb_last(mem_wb_last),
    .mem_wb_err(mem_wb_err),
    .mem_rf_valid(mem_rf_valid),
    .mem_rf_ready(mem_rf_ready),
    .mem_rf_id(mem_rf_id),
    .mem_rf_data(mem_rf_data),
    .mem_rf_last(mem_rf_last),
    .mem_rf_err(mem_rf_err),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  l2c_fabric fabric (
    .clk(clk),
    .rst_n(rst_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_wb_valid(mem_wb_valid),
    .mem_wb_ready(mem_wb_ready),
    .mem_wb_data(mem_wb_data),
    .mem_wb_last(mem_wb_last),
    .mem_wb_err(mem_wb_err),
    .mem_rf_valid(mem_rf_valid),
    .mem_rf_ready(mem_rf_ready),
    .mem_rf_id(mem_rf_id),
    .mem_rf_data(mem_rf_data),
    .mem_rf_last(mem_rf_last),
    .mem_rf_err(mem_rf_err)
  );

  real period_ns;
  bit rst_sampled;

  // Presented requests
  longint core_id [CORES];
  bit core_taken [CORES];
  int core_next_tag [CORES];
  reg_item_t reg_current;
  bit reg_done;
  bit reg_started;
  int unsigned reg_start_edge;
  bit fill_seen [BANKS];

  // Clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Edge monitor
  always @(posedge clk) begin
    if (!rst_n && rst_sampled) begin
      l2c_bench::reset_low_edge = l2c_model::cycle;
      l2c_model::reset_model();
    end
    if (rst_n && !rst_sampled)
      l2c_bench::reset_high_edge = l2c_model::cycle;
    rst_sampled = rst_n;
    l2c_bench::running = l2c_bench::reset_high_edge > l2c_bench::reset_low_edge
                         && l2c_model::cycle >= l2c_bench::reset_high_edge + READY_AFTER_RESET;

    if (l2c_model::cycle >= l2c_bench::reset_low_edge + 3 && !l2c_bench::running)
      check_quiet();
    if (l2c_bench::running && l2c_model::cycle == l2c_bench::reset_high_edge + READY_AFTER_RESET)
      check_first_transfer();
    if (l2c_bench::running && !mem_rf_ready)
      l2c_model::fail("mem_rf_ready is low out of reset");

    // Transfers from edge L to L+2 belong to the abandoned traffic, so they are neither recorded nor checked
    for (int core = 0; core < CORES; core++) begin
      if (l2c_bench::running && l2c_model::cycle == l2c_bench::reset_high_edge + READY_AFTER_RESET)
        l2c_bench::first_accept[core] = core_valid[core] && core_ready[core];
      if (core_valid[core] && core_ready[core]) begin
        core_taken[core] = 1'b1;
        if (l2c_bench::running)
          l2c_model::accept_request(core, core_tag[core], core_id[core], core_op[core], core_addr[core],
                                    core_data[core], core_mask[core]);
      end
    end

    // The copies match in every cycle, idle ones included. Data is compared from the bus's first beat on,
    // because nothing defines it before then.
    for (int bank = 0; bank < BANKS; bank++)
      if (l2c_bench::running) begin
        if ({fill_n_valid[bank], fill_n_dest[bank], fill_n_tag[bank], fill_n_beat[bank], fill_n_ack[bank],
             fill_n_err[bank]} !== {fill_s_valid[bank], fill_s_dest[bank], fill_s_tag[bank], fill_s_beat[bank],
             fill_s_ack[bank], fill_s_err[bank]}
            || ((fill_seen[bank] || fill_n_valid[bank]) && fill_n_data[bank] !== fill_s_data[bank]))
          l2c_model::fail($sformatf("fill bus %0d: north and south copies differ (valid %0b)", bank,
                                    fill_n_valid[bank]));
        fill_seen[bank] |= fill_n_valid[bank];
        l2c_model::check_fill(bank, fill_n_valid[bank], fill_n_dest[bank], fill_n_tag[bank], fill_n_beat[bank],
                              fill_n_ack[bank], fill_n_err[bank], fill_n_data[bank]);
      end

    if (reg_req && l2c_bench::reg_busy && !reg_started) begin
      reg_started = 1'b1;
      reg_start_edge = l2c_model::cycle;
    end
    if (reg_ack) begin
      if (reg_req && l2c_bench::reg_busy) begin
        l2c_bench::reg_results[reg_current.id] = '{data: reg_rdata, start_edge: reg_start_edge,
                                                   edge_number: l2c_model::cycle};
        reg_done = 1'b1;
        reg_started = 1'b0;
      end else if (l2c_model::cycle >= l2c_bench::reset_low_edge + 3) begin
        l2c_model::fail("reg_ack with no access requested");
      end
    end

    l2c_bench::port_busy = mem_req_valid || mem_wb_valid;
    if (l2c_model::cycle >= l2c_runs::WATCHDOG_CYCLES) begin
      l2c_model::fail($sformatf("watchdog: run still going after %0d cycles", l2c_runs::WATCHDOG_CYCLES));
      l2c_runs::finish_run();
    end
  end

  // From the third edge after rst_n falls until the tag clear ends
  function automatic void check_quiet();
    string after;
    after = $sformatf("during reset (rst_n low at edge %0d)", l2c_bench::reset_low_edge);
    for (int core = 0; core < CORES; core++)
      if (core_ready[core])
        l2c_model::fail($sformatf("core%0d_req_ready high %s", core, after));
    for (int bank = 0; bank < BANKS; bank++)
      if (fill_n_valid[bank] || fill_s_valid[bank])
        l2c_model::fail($sformatf("fill bus %0d valid %s", bank, after));
    if (mem_rf_ready)
      l2c_model::fail($sformatf("mem_rf_ready high %s", after));
    if (mem_req_valid)
      l2c_model::fail($sformatf("mem_req_valid high %s", after));
    if (mem_wb_valid)
      l2c_model::fail($sformatf("mem_wb_valid high %s", after));
    if (reg_ack)
      l2c_model::fail($sformatf("reg_ack high %s", after));
  endfunction

  function automatic void check_first_transfer();
    string after;
    after = $sformatf("at edge R+%0d (rst_n high at edge %0d)", READY_AFTER_RESET, l2c_bench::reset_high_edge);
    for (int core = 0; core < CORES; core++)
      if (!core_ready[core])
        l2c_model::fail($sformatf("core%0d_req_ready low %s", core, after));
    if (!mem_rf_ready)
      l2c_model::fail($sformatf("mem_rf_ready low %s", after));
  endfunction

  // Drivers, then the runs. The edge count moves here, so every process at a rising edge sees the same number.
  always @(negedge clk) begin
    l2c_model::cycle++;
    rst_n = !l2c_bench::reset_asserted;
    drive_cores();
    drive_registers();
    -> l2c_bench::tick;
  end

  function automatic void drive_cores();
    int tag;
    for (int core = 0; core < CORES; core++) begin
      if (core_taken[core]) begin
        core_valid[core] = 1'b0;
        core_taken[core] = 1'b0;
      end
      if (!core_valid[core]) begin
        if (l2c_bench::core_queue[core].size() == 0 && l2c_bench::stream_kind != STREAM_NONE)
          l2c_bench::core_queue[core].push_back(l2c_runs::stream_request());
        if (l2c_bench::core_queue[core].size() > 0 && $urandom_range(99) >= l2c_bench::core_gap_percent[core]) begin
          tag = free_tag(core);
          if (tag >= 0) begin
            core_id[core] = l2c_bench::core_queue[core][0].id;
            core_op[core] = l2c_bench::core_queue[core][0].op;
            core_addr[core] = l2c_bench::core_queue[core][0].addr;
            core_data[core] = l2c_bench::core_queue[core][0].data;
            core_mask[core] = l2c_bench::core_queue[core][0].mask;
            core_tag[core] = tag[5:0];
            core_valid[core] = 1'b1;
            void'(l2c_bench::core_queue[core].pop_front());
            core_next_tag[core] = (tag + 1) % TAGS;
          end
        end
      end
      l2c_bench::core_presenting[core] = core_valid[core];
    end
  endfunction

  function automatic int free_tag(int core);
    int tag;
    for (int step = 0; step < TAGS; step++) begin
      tag = (core_next_tag[core] + step) % TAGS;
      if (!l2c_model::requests[core][tag].active)
        return tag;
    end
    return -1;
  endfunction

  // An access that stays requested after its acknowledgement starts the next one
  function automatic void drive_registers();
    if (reg_done) begin
      l2c_bench::reg_busy = 1'b0;
      reg_done = 1'b0;
    end
    if (!l2c_bench::reg_busy && l2c_bench::reg_queue.size() > 0) begin
      reg_current = l2c_bench::reg_queue.pop_front();
      reg_write = reg_current.write;
      reg_addr = reg_current.addr;
      reg_wdata = reg_current.wdata;
      l2c_bench::reg_busy = 1'b1;
    end
    reg_req = l2c_bench::reg_busy;
  endfunction

  initial begin
    l2c_bench::clear_bench();
    rst_n = 1'b0;
    rst_sampled = 1'b1;
    reg_done = 1'b0;
    reg_started = 1'b0;
    reg_start_edge = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int bank = 0; bank < BANKS; bank++)
      fill_seen[bank] = 1'b0;
    for (int core = 0; core < CORES; core++) begin
      core_valid[core] = 1'b0;
      core_addr[core] = '0;
      core_op[core] = '0;
      core_tag[core] = '0;
      core_data[core] = '0;
      core_mask[core] = '0;
      core_id[core] = 0;
      core_taken[core] = 1'b0;
      core_next_tag[core] = 0;
    end

    l2c_bench::seed = 1;
    void'($value$plusargs("seed=%d", l2c_bench::seed));
    void'($urandom(l2c_bench::seed));
    if (!$value$plusargs("test=%s", l2c_bench::test_name))
      l2c_bench::test_name = "random";
    l2c_runs::run();
  end

endmodule
