// Directed top-level bench with behavioral banks: reset timing, load
// latency, ingress rate, writeback and refill paths, register port

module top_tb;
  import l2c_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [CORES-1:0]         core_valid = '0;
  logic [CORES-1:0]         core_ready;
  logic [CORES-1:0][39:0]   core_addr = '0;
  logic [CORES-1:0][1:0]    core_op = '0;
  logic [CORES-1:0][5:0]    core_tag = '0;
  logic [CORES-1:0][127:0]  core_data = '0;
  logic [CORES-1:0][15:0]   core_mask = '0;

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

  logic         mem_req_valid;
  logic         mem_req_ready = 1'b0;
  logic         mem_req_write;
  logic [32:0]  mem_req_addr;
  logic [2:0]   mem_req_id;
  logic         mem_wb_valid;
  logic         mem_wb_ready = 1'b0;
  logic [127:0] mem_wb_data;
  logic         mem_wb_last;
  logic         mem_wb_err;
  logic         mem_rf_valid = 1'b0;
  logic         mem_rf_ready;
  logic [2:0]   mem_rf_id = '0;
  logic [127:0] mem_rf_data = '0;
  logic         mem_rf_last = 1'b0;
  logic         mem_rf_err = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  l2c u_dut (
    .clk (clk),
    .rst_n (rst_n),
    .core0_req_valid (core_valid[0]),
    .core0_req_ready (core_ready[0]),
    .core0_req_addr (core_addr[0]),
    .core0_req_op (core_op[0]),
    .core0_req_tag (core_tag[0]),
    .core0_req_data (core_data[0]),
    .core0_req_mask (core_mask[0]),
    .core1_req_valid (core_valid[1]),
    .core1_req_ready (core_ready[1]),
    .core1_req_addr (core_addr[1]),
    .core1_req_op (core_op[1]),
    .core1_req_tag (core_tag[1]),
    .core1_req_data (core_data[1]),
    .core1_req_mask (core_mask[1]),
    .core2_req_valid (core_valid[2]),
    .core2_req_ready (core_ready[2]),
    .core2_req_addr (core_addr[2]),
    .core2_req_op (core_op[2]),
    .core2_req_tag (core_tag[2]),
    .core2_req_data (core_data[2]),
    .core2_req_mask (core_mask[2]),
    .core3_req_valid (core_valid[3]),
    .core3_req_ready (core_ready[3]),
    .core3_req_addr (core_addr[3]),
    .core3_req_op (core_op[3]),
    .core3_req_tag (core_tag[3]),
    .core3_req_data (core_data[3]),
    .core3_req_mask (core_mask[3]),
    .core4_req_valid (core_valid[4]),
    .core4_req_ready (core_ready[4]),
    .core4_req_addr (core_addr[4]),
    .core4_req_op (core_op[4]),
    .core4_req_tag (core_tag[4]),
    .core4_req_data (core_data[4]),
    .core4_req_mask (core_mask[4]),
    .core5_req_valid (core_valid[5]),
    .core5_req_ready (core_ready[5]),
    .core5_req_addr (core_addr[5]),
    .core5_req_op (core_op[5]),
    .core5_req_tag (core_tag[5]),
    .core5_req_data (core_data[5]),
    .core5_req_mask (core_mask[5]),
    .core6_req_valid (core_valid[6]),
    .core6_req_ready (core_ready[6]),
    .core6_req_addr (core_addr[6]),
    .core6_req_op (core_op[6]),
    .core6_req_tag (core_tag[6]),
    .core6_req_data (core_data[6]),
    .core6_req_mask (core_mask[6]),
    .core7_req_valid (core_valid[7]),
    .core7_req_ready (core_ready[7]),
    .core7_req_addr (core_addr[7]),
    .core7_req_op (core_op[7]),
    .core7_req_tag (core_tag[7]),
    .core7_req_data (core_data[7]),
    .core7_req_mask (core_mask[7]),
    .fill_n0_valid (fill_n_valid[0]),
    .fill_n0_dest (fill_n_dest[0]),
    .fill_n0_tag (fill_n_tag[0]),
    .fill_n0_beat (fill_n_beat[0]),
    .fill_n0_ack (fill_n_ack[0]),
    .fill_n0_err (fill_n_err[0]),
    .fill_n0_data (fill_n_data[0]),
    .fill_s0_valid (fill_s_valid[0]),
    .fill_s0_dest (fill_s_dest[0]),
    .fill_s0_tag (fill_s_tag[0]),
    .fill_s0_beat (fill_s_beat[0]),
    .fill_s0_ack (fill_s_ack[0]),
    .fill_s0_err (fill_s_err[0]),
    .fill_s0_data (fill_s_data[0]),
    .fill_n1_valid (fill_n_valid[1]),
    .fill_n1_dest (fill_n_dest[1]),
    .fill_n1_tag (fill_n_tag[1]),
    .fill_n1_beat (fill_n_beat[1]),
    .fill_n1_ack (fill_n_ack[1]),
    .fill_n1_err (fill_n_err[1]),
    .fill_n1_data (fill_n_data[1]),
    .fill_s1_valid (fill_s_valid[1]),
    .fill_s1_dest (fill_s_dest[1]),
    .fill_s1_tag (fill_s_tag[1]),
    .fill_s1_beat (fill_s_beat[1]),
    .fill_s1_ack (fill_s_ack[1]),
    .fill_s1_err (fill_s_err[1]),
    .fill_s1_data (fill_s_data[1]),
    .fill_n2_valid (fill_n_valid[2]),
    .fill_n2_dest (fill_n_dest[2]),
    .fill_n2_tag (fill_n_tag[2]),
    .fill_n2_beat (fill_n_beat[2]),
    .fill_n2_ack (fill_n_ack[2]),
    .fill_n2_err (fill_n_err[2]),
    .fill_n2_data (fill_n_data[2]),
    .fill_s2_valid (fill_s_valid[2]),
    .fill_s2_dest (fill_s_dest[2]),
    .fill_s2_tag (fill_s_tag[2]),
    .fill_s2_beat (fill_s_beat[2]),
    .fill_s2_ack (fill_s_ack[2]),
    .fill_s2_err (fill_s_err[2]),
    .fill_s2_data (fill_s_data[2]),
    .fill_n3_valid (fill_n_valid[3]),
    .fill_n3_dest (fill_n_dest[3]),
    .fill_n3_tag (fill_n_tag[3]),
    .fill_n3_beat (fill_n_beat[3]),
    .fill_n3_ack (fill_n_ack[3]),
    .fill_n3_err (fill_n_err[3]),
    .fill_n3_data (fill_n_data[3]),
    .fill_s3_valid (fill_s_valid[3]),
    .fill_s3_dest (fill_s_dest[3]),
    .fill_s3_tag (fill_s_tag[3]),
    .fill_s3_beat (fill_s_beat[3]),
    .fill_s3_ack (fill_s_ack[3]),
    .fill_s3_err (fill_s_err[3]),
    .fill_s3_data (fill_s_data[3]),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr (mem_req_addr),
    .mem_req_id (mem_req_id),
    .mem_wb_valid (mem_wb_valid),
    .mem_wb_ready (mem_wb_ready),
    .mem_wb_data (mem_wb_data),
    .mem_wb_last (mem_wb_last),
    .mem_wb_err (mem_wb_err),
    .mem_rf_valid (mem_rf_valid),
    .mem_rf_ready (mem_rf_ready),
    .mem_rf_id (mem_rf_id),
    .mem_rf_data (mem_rf_data),
    .mem_rf_last (mem_rf_last),
    .mem_rf_err (mem_rf_err),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  // Edges are counted at the rising edge; a value seen at a falling edge is
  // the one sampled at edge_count + 1.
  int edge_count = 0;
  int errors = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endtask

  initial begin
    u_dut.u_bank0.bank_id = 0;
    u_dut.u_bank1.bank_id = 1;
    u_dut.u_bank2.bank_id = 2;
    u_dut.u_bank3.bank_id = 3;
  end

  function automatic logic [255:0] line_data(input int bank, input logic [30:0] line, input logic [1:0] beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word+:32] = {3'(word), 2'(bank), beat, line[24:0]};
    end
    return data;
  endfunction

  function automatic logic [39:0] address(input logic [30:0] line, input int bank, input logic [1:0] beat);
    return {line, 2'(bank), beat, 5'd0};
  endfunction

  // Fill monitor
  typedef struct {
    int           edge_number;
    int           bank;
    logic [2:0]   dest;
    logic [5:0]   tag;
    logic [1:0]   beat;
    logic         ack;
    logic [255:0] data;
  } fill_t;

  fill_t fills [$];

  always @(negedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      check(fill_n_valid[bank] === fill_s_valid[bank], "north and south fill valid differ");
      if (fill_n_valid[bank]) begin
        check({fill_n_dest[bank], fill_n_tag[bank], fill_n_beat[bank], fill_n_ack[bank], fill_n_err[bank], fill_n_data[bank]}
              === {fill_s_dest[bank], fill_s_tag[bank], fill_s_beat[bank], fill_s_ack[bank], fill_s_err[bank], fill_s_data[bank]},
              "north and south fill copies differ");
        fills.push_back('{edge_count + 1, bank, fill_n_dest[bank], fill_n_tag[bank], fill_n_beat[bank],
                          fill_n_ack[bank], fill_n_data[bank]});
      end
    end
  end

  // Wait for the four beats of one load and return the edge of the first
  task automatic await_load(input int core, input logic [5:0] tag, input int bank, input logic [30:0] line,
                            output int first_edge);
    int found;
    int timeout;
    first_edge = -1;
    found = 0;
    timeout = 0;
    while (found < 4 && timeout < 200) begin
      @(negedge clk);
      timeout++;
      for (int index = 0; index < fills.size(); index++) begin
        if (fills[index].dest == 3'(core) && fills[index].tag == tag) begin
          check(fills[index].bank == bank, "load answered on the wrong bank");
          check(fills[index].beat == 2'(found), "load beats out of order");
          check(fills[index].data === line_data(bank, line, 2'(found)), "load data wrong");
          if (found == 0) begin
            first_edge = fills[index].edge_number;
          end else begin
            check(fills[index].edge_number == first_edge + found, "load beats not consecutive");
          end
          found++;
          fills.delete(index);
          break;
        end
      end
    end
    check(found == 4, $sformatf("core %0d tag %0d: %0d of 4 beats", core, tag, found));
  endtask

  // Core request, started at a falling edge; returns the edge of the transfer
  task automatic send(input int core, input logic [39:0] addr, input logic [1:0] op, input logic [5:0] tag,
                      output int accept_edge);
    core_valid[core] = 1'b1;
    core_addr[core] = addr;
    core_op[core] = op;
    core_tag[core] = tag;
    core_data[core] = {4{32'(tag)}};
    core_mask[core] = 16'hffff;
    while (!core_ready[core]) @(negedge clk);
    accept_edge = edge_count + 1;
    @(negedge clk);
    core_valid[core] = 1'b0;
  endtask

  // Fabric end of the memory port
  typedef struct {
    int          edge_number;
    logic        write;
    logic [32:0] addr;
    logic [2:0]  id;
  } memory_request_t;

  memory_request_t memory_requests [$];
  logic [127:0]    wb_beats [$];
  logic            wb_lasts [$];
  logic            wb_errs [$];
  int              wb_last_edge;
  int              wb_row_edge;
  logic            fabric_stalls = 1'b0;

  always @(negedge clk) begin
    mem_req_ready = rst_n & (!fabric_stalls || ($urandom % 3 != 0));
    mem_wb_ready = rst_n & (!fabric_stalls || ($urandom % 3 != 0));
    if (mem_req_valid && mem_req_ready) begin
      memory_requests.push_back('{edge_count + 1, mem_req_write, mem_req_addr, mem_req_id});
    end
    if (u_dut.wb_valid[1] && u_dut.wb_ready[1]) begin
      wb_row_edge = edge_count + 1;
    end
    if (mem_wb_valid && mem_wb_ready) begin
      wb_beats.push_back(mem_wb_data);
      wb_lasts.push_back(mem_wb_last);
      wb_errs.push_back(mem_wb_err);
      if (mem_wb_last) begin
        wb_last_edge = edge_count + 1;
      end
    end
  end

  task automatic refill_beat(input logic [2:0] id, input logic [127:0] data, input logic last, input logic err);
    mem_rf_valid = 1'b1;
    mem_rf_id = id;
    mem_rf_data = data;
    mem_rf_last = last;
    mem_rf_err = err;
    while (!mem_rf_ready) @(negedge clk);
    @(negedge clk);
    mem_rf_valid = 1'b0;
  endtask

  // Register access, started at a falling edge
  task automatic register_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    while (!reg_ack) @(negedge clk);
    rdata = reg_rdata;
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  // Reset release: readies and a held register access from edge R+71
  task automatic release_reset(input int hold_core, input logic [30:0] hold_line, input int hold_bank);
    int release_edge;
    int accept_edge;
    int first_edge;
    int ready_edge;
    int rf_ready_edge;
    int ack_edge;
    logic [31:0] rdata;

    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h40;
    core_valid[hold_core] = 1'b1;
    core_addr[hold_core] = address(hold_line, hold_bank, 2'd0);
    core_op[hold_core] = 2'd0;
    core_tag[hold_core] = 6'd33;
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    ready_edge = -1;
    rf_ready_edge = -1;
    ack_edge = -1;
    while (ready_edge < 0 || rf_ready_edge < 0 || ack_edge < 0) begin
      if (ready_edge < 0 && core_ready[hold_core]) begin
        ready_edge = edge_count + 1;
        accept_edge = ready_edge;
      end
      if (rf_ready_edge < 0 && mem_rf_ready) begin
        rf_ready_edge = edge_count + 1;
      end
      if (ack_edge < 0 && reg_ack) begin
        ack_edge = edge_count + 1;
        rdata = reg_rdata;
      end
      @(negedge clk);
      if (ready_edge >= 0) begin
        core_valid[hold_core] = 1'b0;
      end
      if (ack_edge >= 0) begin
        reg_req = 1'b0;
      end
      if (edge_count > release_edge + 100) begin
        break;
      end
    end
    check(ready_edge == release_edge + 71, $sformatf("core ready first sampled at R+%0d", ready_edge - release_edge));
    check(rf_ready_edge == release_edge + 71, $sformatf("mem_rf_ready first sampled at R+%0d", rf_ready_edge - release_edge));
    check(ack_edge == release_edge + 71, $sformatf("reg_ack first sampled at R+%0d", ack_edge - release_edge));
    check(rdata == 32'd0, "MEM_STATUS not zero after reset");
    await_load(hold_core, 6'd33, hold_bank, hold_line, first_edge);
    check(first_edge - accept_edge == 9, $sformatf("held load latency %0d", first_edge - accept_edge));
    $display("reset release: ready, mem_rf_ready and reg_ack from R+%0d, held load latency %0d",
             ready_edge - release_edge, first_edge - accept_edge);
  endtask

  // Main sequence
  initial begin
    int accept_edge;
    int first_edge;
    int latency [BANKS];
    logic [31:0] rdata;

    repeat (8) @(negedge clk);

    // Reset release
    release_reset(0, 31'h1234, 0);

    // Load latency in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      repeat (4) @(negedge clk);
      send(bank + 1, address(31'h100 + 31'(bank), bank, 2'd0), 2'd0, 6'(bank), accept_edge);
      await_load(bank + 1, 6'(bank), bank, 31'h100 + 31'(bank), first_edge);
      latency[bank] = first_edge - accept_edge;
      check(latency[bank] == 9, $sformatf("bank %0d load latency %0d", bank, latency[bank]));
    end
    $display("load latency by bank: %0d %0d %0d %0d", latency[0], latency[1], latency[2], latency[3]);

    // One core over the four banks, twice: three requests in every four cycles
    begin
      int accepts [8];
      for (int index = 0; index < 8; index++) begin
        send(5, address(31'h200 + 31'(index), index % 4, 2'd0), 2'd0, 6'(16 + index), accepts[index]);
      end
      for (int index = 1; index < 8; index++) begin
        check(accepts[index] == accepts[index-1] + ((index % 3 == 0) ? 2 : 1),
              "core 5 could not send three requests in four cycles");
      end
      for (int index = 0; index < 8; index++) begin
        await_load(5, 6'(16 + index), index % 4, 31'h200 + 31'(index), first_edge);
      end
      $display("core 5: 8 requests on edges %0d to %0d", accepts[0], accepts[7]);
    end

    // Two loads of one core to one bank are answered in order
    begin
      int first_a;
      int first_b;
      send(6, address(31'h300, 2, 2'd0), 2'd0, 6'd40, accept_edge);
      send(6, address(31'h301, 2, 2'd0), 2'd0, 6'd41, accept_edge);
      await_load(6, 6'd40, 2, 31'h300, first_a);
      await_load(6, 6'd41, 2, 31'h301, first_b);
      check(first_a < first_b, "loads of one core to one bank answered out of order");
    end

    // Writeback with a stalling fabric; a later read waits behind it
    fabric_stalls = 1'b1;
    fork
      u_dut.u_bank1.write_back(31'h5a5a, 8'b0010_0000);
      begin
        repeat (3) @(negedge clk);
        u_dut.u_bank3.request(1'b0, 31'h0777, 1'b0);
      end
      begin
        while (!u_dut.wb_pending[1]) @(negedge clk);
        while (wb_lasts.size() == 0 || !wb_lasts[wb_lasts.size()-1]) begin
          check(u_dut.wb_pending[1], "wb_pending fell before the last beat");
          @(negedge clk);
        end
        @(negedge clk);
        check(!u_dut.wb_pending[1], "wb_pending still high after the last beat");
      end
    join
    repeat (20) @(negedge clk);
    check(memory_requests.size() == 2, $sformatf("%0d memory requests, expected 2", memory_requests.size()));
    if (memory_requests.size() == 2) begin
      check(memory_requests[0].write && memory_requests[0].addr == {31'h5a5a, 2'd1} && memory_requests[0].id == 3'd0,
            "writeback request wrong");
      check(memory_requests[0].edge_number >= wb_row_edge + 3, "writeback request sent before its line was complete");
      check(!memory_requests[1].write && memory_requests[1].addr == {31'h0777, 2'd3} && memory_requests[1].id == 3'd6,
            "read request wrong or not after the writeback");
    end
    check(wb_beats.size() == 8, $sformatf("%0d writeback beats", wb_beats.size()));
    for (int beat = 0; beat < 8 && beat < wb_beats.size(); beat++) begin
      logic [255:0] row;
      row = line_data(1, 31'h5a5a, 2'(beat / 2));
      check(wb_beats[beat] === row[128*(beat%2)+:128], $sformatf("writeback beat %0d data", beat));
      check(wb_lasts[beat] == (beat == 7), $sformatf("writeback beat %0d last", beat));
      check(wb_errs[beat] == (beat == 5), $sformatf("writeback beat %0d err", beat));
    end
    $display("writeback: %0d requests, %0d beats", memory_requests.size(), wb_beats.size());
    fabric_stalls = 1'b0;

    // Refill of bank 3 miss 0, with stray beats of an id that has no read
    begin
      logic [7:0][127:0] data;
      for (int beat = 0; beat < 8; beat++) begin
        data[beat] = {4{8'(beat), 24'h00cafe}} ^ 128'(beat * 32'h01010101);
      end
      fork
        begin
          for (int beat = 0; beat < 8; beat++) begin
            refill_beat(3'd6, data[beat], beat == 7, beat == 3);
            if (beat == 2 || beat == 5) begin
              refill_beat(3'd1, 128'hdead, 1'b0, 1'b0);
            end
          end
        end
        u_dut.u_bank3.take_refill(1'b0);
      join
      check(u_dut.u_bank3.refill_beats == 8, "refill: not eight beats");
      for (int beat = 0; beat < 8; beat++) begin
        check(u_dut.u_bank3.refill_data[beat] === data[beat], $sformatf("refill beat %0d data", beat));
        check(u_dut.u_bank3.refill_err[beat] == (beat == 3), $sformatf("refill beat %0d err", beat));
      end
      @(negedge clk);
      check(u_dut.rf_avail[3] == 2'b00, "rf_avail still high after the refill");
      register_access(1'b0, 8'h40, '0, rdata);
      check(rdata == {21'd0, 3'd1, 8'd2}, $sformatf("MEM_STATUS %h", rdata));
      register_access(1'b1, 8'h40, '0, rdata);
      register_access(1'b0, 8'h40, '0, rdata);
      check(rdata == 32'd0, "MEM_STATUS not cleared by a write");
      $display("refill: %0d beats, MEM_STATUS cleared", u_dut.u_bank3.refill_beats);
    end

    // Bank registers
    register_access(1'b1, 8'h21, 32'h0000abcd, rdata);
    register_access(1'b0, 8'h21, '0, rdata);
    check(rdata == 32'h2000abcd, $sformatf("bank 2 register 1 read %h", rdata));
    register_access(1'b0, 8'h35, '0, rdata);
    check(rdata == 32'h30000000, $sformatf("bank 3 register 5 read %h", rdata));
    register_access(1'b1, 8'h16, 32'hffffffff, rdata);
    register_access(1'b0, 8'h16, '0, rdata);
    check(rdata == 32'd0, "address 0x16 does not read zero");
    check(u_dut.u_bank1.registers[6] == 32'd0, "address 0x16 reached the bank");
    register_access(1'b0, 8'h80, '0, rdata);
    check(rdata == 32'd0, "address 0x80 does not read zero");

    // Reset in mid-traffic
    begin
      int reset_edge;
      int last_ready;
      core_valid[7] = 1'b1;
      core_addr[7] = address(31'h400, 1, 2'd0);
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
      reset_edge = edge_count + 1;
      last_ready = -1;
      repeat (6) begin
        if (core_ready[7]) begin
          last_ready = edge_count + 1;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          if (edge_count + 1 >= reset_edge + 3) begin
            check(!fill_n_valid[bank], "fill valid after L+2");
          end
        end
        @(negedge clk);
      end
      check(last_ready <= reset_edge + 2, $sformatf("last ready at L+%0d", last_ready - reset_edge));
      core_valid[7] = 1'b0;
      repeat (4) @(negedge clk);
      fills.delete();
      release_reset(2, 31'h0abc, 3);
    end

    // One-cycle reset pulse during a load stream
    begin
      int pulse_edge;
      int first_ready;
      fork
        for (int index = 0; index < 6; index++) begin
          send(4, address(31'h500 + 31'(index), index % 4, 2'd0), 2'd0, 6'(index), accept_edge);
        end
      join_none
      repeat (3) @(negedge clk);
      rst_n = 1'b0;
      pulse_edge = edge_count + 1;
      @(negedge clk);
      rst_n = 1'b1;
      first_ready = -1;
      repeat (90) begin
        if (edge_count + 1 >= pulse_edge + 3) begin
          if (first_ready < 0 && (|core_ready || mem_rf_ready || reg_ack)) begin
            first_ready = edge_count + 1;
          end
          if (first_ready < 0) begin
            check(!(|fill_n_valid), "fill valid during the tag clear");
          end
        end
        @(negedge clk);
      end
      check(first_ready == pulse_edge + 72, $sformatf("one-cycle pulse: first ready at R+%0d", first_ready - pulse_edge - 1));
      disable fork;
      core_valid = '0;
      @(negedge clk);
      fills.delete();
      send(4, address(31'h600, 2, 2'd0), 2'd0, 6'd50, accept_edge);
      await_load(4, 6'd50, 2, 31'h600, first_edge);
      check(first_edge - accept_edge == 9, "load after a one-cycle reset pulse");
      $display("one-cycle reset pulse: first ready at R+%0d", first_ready - pulse_edge - 1);
    end

    repeat (20) @(negedge clk);
    check(fills.size() == 0, $sformatf("%0d unexpected fill beats", fills.size()));
    $display("top: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "top bench failed");
    end
    $display("PASS top");
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "top bench timed out");
  end

endmodule
