// Stimulus, fabric controls and runs of the l2c testbench

package l2c_test_pkg;
  import l2c_ref_pkg::*;

  localparam int STREAM_NONE = 0;
  localparam int STREAM_HITS = 1;
  localparam int STREAM_POOL = 2;

  typedef struct {
    longint id;
    bit [1:0] op;
    bit [39:0] addr;
    bit [127:0] data;
    bit [15:0] mask;
  } core_item_t;

  typedef struct {
    longint id;
    bit write;
    bit [7:0] addr;
    bit [31:0] wdata;
  } reg_item_t;

  typedef struct {
    bit [31:0] data;
    int unsigned start_edge;
    int unsigned edge_number;
  } reg_result_t;

  // State shared by the runs, the bench module and the fabric
  class l2c_bench extends l2c_model;

    static event tick;
    static longint next_id;
    static string test_name;
    static int seed;

    // Reset
    static bit reset_asserted;
    static int reset_low_edge;
    static int reset_high_edge;
    static bit running;
    static bit first_accept [CORES];

    // Core ports
    static core_item_t core_queue [CORES][$];
    static bit core_presenting [CORES];
    static int core_gap_percent [CORES];
    static int stream_kind;
    static int load_percent;
    static int store_percent;
    static int flush_percent;
    static bit [39:0] pool [$];

    // Register port
    static reg_item_t reg_queue [$];
    static bit reg_busy;
    static reg_result_t reg_results [longint];

    // Memory port and fabric
    static bit port_busy;
    static int req_ready_percent;
    static int wb_ready_percent;
    static int rf_valid_percent;
    static int refill_delay_min;
    static int refill_delay_max;
    static int rf_err_permille;
    static bit req_hold;
    static bit wb_hold;
    static bit held [line_t];
    static bit [7:0] error_beats [line_t];
    static bit reset_beat;
    static bit [2:0] reset_beat_id;
    static int spurious_beats;
    static bit [2:0] spurious_id;
    static int unsigned spurious_edge;
    static int reads_seen;
    static int read_count [line_t];
    static int writebacks_seen;
    static bit [7:0] writeback_err [line_t];
    static line_t written_back [$];
    static int reads_open;
    static int wb_beats;
    static int fabric_busy;
    static int reset_cut_reads;
    static int reset_cut_bursts;
    static int request_banks [$];

    static function void clear_bench();
      clear_all();
      next_id = 0;
      reset_asserted = 1'b1;
      reset_low_edge = -100;
      reset_high_edge = -100;
      running = 1'b0;
      stream_kind = STREAM_NONE;
      load_percent = 50;
      store_percent = 40;
      flush_percent = 10;
      pool.delete();
      reg_queue.delete();
      reg_busy = 1'b0;
      reg_results.delete();
      port_busy = 1'b0;
      for (int core = 0; core < CORES; core++) begin
        core_queue[core].delete();
        core_presenting[core] = 1'b0;
        core_gap_percent[core] = 0;
        first_accept[core] = 1'b0;
      end
      req_ready_percent = 100;
      wb_ready_percent = 100;
      rf_valid_percent = 100;
      refill_delay_min = 2;
      refill_delay_max = 8;
      rf_err_permille = 0;
      req_hold = 1'b0;
      wb_hold = 1'b0;
      held.delete();
      error_beats.delete();
      reset_beat = 1'b0;
      reset_beat_id = '0;
      spurious_beats = 0;
      spurious_id = '0;
      spurious_edge = 0;
      reads_seen = 0;
      read_count.delete();
      writebacks_seen = 0;
      writeback_err.delete();
      written_back.delete();
      reads_open = 0;
      wb_beats = 0;
      fabric_busy = 0;
      reset_cut_reads = 0;
      reset_cut_bursts = 0;
      request_banks.delete();
    endfunction

  endclass

  // The runs and the tasks they share
  class l2c_runs extends l2c_bench;

    localparam int WATCHDOG_CYCLES = 120000;
    localparam int WORKLOAD_WINDOW = 4000;
    localparam int WORK_TAG = 'h1a5;
    localparam int ERROR_BANK = 2;

    // A command that goes past a held one is chosen a cycle ahead, so it takes one cycle more than alone. We allow
    // a hit three cycles over the 9 of a lone one, under one line slot of four, and a flush or reserved opcode seven
    // over the 13 of a lone flush. One that waits for the refill takes about 300.
    localparam int SLOW_REFILL = 300;
    localparam int PASSING_HIT_BOUND = 12;
    localparam int PASSING_ACK_BOUND = 20;

    // Field masks of the registers
    localparam bit [31:0] MASK_WAY_DISABLE = 32'h0000_000f;
    localparam bit [31:0] MASK_STATUS = 32'h0000_00f3;
    localparam bit [31:0] MASK_ERR_LOG_INFO = 32'h0001_3fff;
    localparam bit [31:0] MASK_INJECT = 32'h8000_03ff;
    localparam bit [31:0] MASK_MEM_STATUS = 32'h0000_07ff;

    static bit [3:0] way_disable [BANKS];

    // Requests
    static function bit [127:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    static function bit [15:0] random_mask();
      int choice;
      choice = $urandom_range(99);
      if (choice < 25)
        return 16'hffff;
      if (choice < 35)
        return 16'h0000;
      if (choice < 45)
        return 16'h00ff;
      if (choice < 55)
        return 16'hff00;
      return 16'($urandom);
    endfunction

    static function longint send(int core, bit [1:0] op, bit [39:0] addr, bit [127:0] data = '0,
                                 bit [15:0] mask = '0);
      core_item_t item;
      item.id = next_id;
      item.op = op;
      item.addr = addr;
      item.data = data;
      item.mask = mask;
      core_queue[core].push_back(item);
      next_id++;
      return item.id;
    endfunction

    static function core_item_t stream_request();
      core_item_t item;
      int choice;
      item.id = next_id;
      next_id++;
      item.data = random_data();
      item.mask = random_mask();
      if (stream_kind == STREAM_HITS) begin
        item.op = OP_LOAD;
        item.addr = line_address($urandom_range(BANKS - 1), $urandom_range(63), WORK_TAG) | 40'($urandom_range(127));
        return item;
      end
      item.addr = pool[$urandom_range(pool.size() - 1)] | 40'($urandom_range(127));
      choice = $urandom_range(99);
      if (choice < load_percent)
        item.op = OP_LOAD;
      else if (choice < load_percent + store_percent)
        item.op = OP_STORE;
      else if (choice < load_percent + store_percent + flush_percent)
        item.op = OP_FLUSH;
      else
        item.op = OP_RESERVED;
      return item;
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    static task wait_result(longint id, int limit = 20000);
      int waited;
      waited = 0;
      while (!results.exists(id)) begin
        @(tick);
        waited++;
        if (waited > limit) begin
          fail($sformatf("request %0d not answered after %0d cycles", id, limit));
          report_outstanding();
          finish_run();
        end
      end
    endtask

    static function bit idle_now();
      for (int core = 0; core < CORES; core++)
        if (core_queue[core].size() > 0 || core_presenting[core])
          return 0;
      return outstanding == 0 && !port_busy && fabric_busy == 0 && !reg_busy && reg_queue.size() == 0;
    endfunction

    static task wait_idle(int limit = 20000);
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < 16) begin
        @(tick);
        waited++;
        quiet = idle_now() ? quiet + 1 : 0;
        if (waited > limit) begin
          fail($sformatf("not idle after %0d cycles, %0d requests outstanding, fabric busy %0d", limit, outstanding,
                         fabric_busy));
          report_outstanding();
          finish_run();
        end
      end
    endtask

    static task run_request(int core, bit [1:0] op, bit [39:0] addr, output result_t result,
                            input bit [127:0] data = '0, input bit [15:0] mask = '0);
      longint id;
      id = send(core, op, addr, data, mask);
      wait_result(id);
      result = results[id];
    endtask

    static task load_line(int core, bit [39:0] addr, bit [3:0] expected_err = 4'b0000);
      result_t result;
      run_request(core, OP_LOAD, addr, result);
      if (result.ack || result.beat_err != expected_err)
        fail($sformatf("load of %h: ack %0b, beat err %b, expected err %b", addr, result.ack, result.beat_err,
                       expected_err));
    endtask

    static task store_half(int core, bit [39:0] addr, bit [127:0] data, bit [15:0] mask, bit expected_err = 1'b0);
      result_t result;
      run_request(core, OP_STORE, addr, result, data, mask);
      if (result.err != expected_err)
        fail($sformatf("store to %h mask %h: err %0b, expected %0b", addr, mask, result.err, expected_err));
    endtask

    // Flush every line the run touched, so memory must end up with the latest data
    static task flush_touched();
      line_t lines [$];
      foreach (golden[line])
        lines.push_back(line);
      foreach (lines[index])
        void'(send(index % CORES, OP_FLUSH, {lines[index], 7'b0}));
      wait_idle();
    endtask

    // Register access
    static function longint reg_post(bit write, bit [7:0] addr, bit [31:0] wdata = '0);
      reg_item_t item;
      item.id = next_id;
      item.write = write;
      item.addr = addr;
      item.wdata = wdata;
      reg_queue.push_back(item);
      next_id++;
      return item.id;
    endfunction

    static task reg_wait(longint id, output bit [31:0] data);
      int waited;
      waited = 0;
      while (!reg_results.exists(id)) begin
        @(tick);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("register access %0d not acknowledged", id));
          finish_run();
        end
      end
      data = reg_results[id].data;
    endtask

    static task reg_read(bit [7:0] addr, output bit [31:0] data);
      reg_wait(reg_post(1'b0, addr), data);
    endtask

    static task reg_set(bit [7:0] addr, bit [31:0] wdata);
      bit [31:0] ignored;
      reg_wait(reg_post(1'b1, addr, wdata), ignored);
    endtask

    static task reg_expect(bit [7:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
      bit [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (bits %h)", addr, data, expected & mask, mask));
    endtask

    static function bit [7:0] bank_reg(int bank, bit [7:0] index);
      return 8'(16 * bank) + index;
    endfunction

    static function bit [31:0] log_line(bit [39:0] addr);
      return {1'b1, addr[39:9]};
    endfunction

    // Way-disable writes, with the refusal of all four ways
    static task set_way_disable(int bank, bit [3:0] ways);
      reg_set(bank_reg(bank, REG_WAY_DISABLE), 32'(ways));
      if (ways != 4'hf)
        way_disable[bank] = ways;
      reg_expect(bank_reg(bank, REG_WAY_DISABLE), 32'(way_disable[bank]), MASK_WAY_DISABLE);
      if (ways == 4'hf) begin
        reg_expect(bank_reg(bank, REG_STATUS), 32'h1, 32'h1);
        reg_set(bank_reg(bank, REG_STATUS), 32'h0);
        reg_expect(bank_reg(bank, REG_STATUS), 32'h1, 32'h1);
        reg_set(bank_reg(bank, REG_STATUS), 32'h1);
        reg_expect(bank_reg(bank, REG_STATUS), 32'h0, 32'h1);
      end
    endtask

    static task wait_sweep(int bank);
      bit [31:0] status;
      for (int poll = 0; poll < 400; poll++) begin
        reg_read(bank_reg(bank, REG_STATUS), status);
        if (!status[1] && status[7:4] == way_disable[bank])
          return;
        wait_cycles(8);
      end
      fail($sformatf("bank %0d: sweep of ways %b did not finish, STATUS %h", bank, way_disable[bank], status));
    endtask

    static task disable_ways(int bank, bit [3:0] ways);
      set_way_disable(bank, ways);
      wait_sweep(bank);
    endtask

    // Fabric settings
    static task fabric_fast();
      req_ready_percent = 100;
      wb_ready_percent = 100;
      rf_valid_percent = 100;
      refill_delay_min = 2;
      refill_delay_max = 8;
      rf_err_permille = 0;
      req_hold = 1'b0;
      wb_hold = 1'b0;
    endtask

    static task fabric_slow(int percent, int delay_max);
      req_ready_percent = percent;
      wb_ready_percent = percent;
      rf_valid_percent = percent + (100 - percent) / 2;
      refill_delay_min = 0;
      refill_delay_max = delay_max;
    endtask

    static function void set_gaps(int low, int high);
      for (int core = 0; core < CORES; core++)
        core_gap_percent[core] = $urandom_range(high, low);
    endfunction

    // Lines in few sets, so that evictions and collisions are common
    static function void make_pool(int sets_per_bank, int lines_per_set);
      pool.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < sets_per_bank; set++)
          for (int index = 0; index < lines_per_set; index++)
            // Random upper tag bits so that every address bit toggles
            pool.push_back(line_address(bank, 2 * set + 1, ('h40 + index) | (int'($urandom) & 'h1ff_ff00)));
      pool.push_back(40'h1000);
    endfunction

    static function int open_writebacks();
      int count;
      count = 0;
      for (int bank = 0; bank < BANKS; bank++)
        count += writebacks_open[bank];
      return count;
    endfunction

    static function int reads_of(bit [39:0] addr);
      return read_count.exists(addr[39:7]) ? read_count[addr[39:7]] : 0;
    endfunction

    // The one line that a bank wrote back since written_back was emptied must be one of the candidates
    static function void expect_victim(int bank, bit [39:0] candidates [$], string when);
      line_t lines [$];
      bit found;
      foreach (written_back[index])
        if (written_back[index][1:0] == bank[1:0])
          lines.push_back(written_back[index]);
      if (lines.size() != 1) begin
        fail($sformatf("bank %0d: %0d lines written back %s, expected one", bank, lines.size(), when));
        return;
      end
      found = 1'b0;
      foreach (candidates[index])
        found |= candidates[index][39:7] == lines[0];
      if (!found)
        fail($sformatf("bank %0d: line %h evicted %s, which is not a line the replacement order allows", bank,
                       lines[0], when));
    endfunction

    static function void expect_no_writeback(string when);
      if (written_back.size() != 0)
        fail($sformatf("line %h written back %s, while an enabled way was free", written_back[0], when));
    endfunction

    static function void finish_run();
      $display("requests %0d, load beats %0d, responses with err %0d, memory reads %0d, writebacks %0d", accept_order,
               load_beats, err_responses, reads_seen, writebacks_seen);
      $display("FIGURE cycles %0d", cycle);
      if (outstanding != 0 && error_count == 0)
        fail($sformatf("%0d requests still outstanding at the end", outstanding));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", error_count);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // Sustained load hits from all eight cores, each to a random bank
    static task test_workload();
      longint beats_before;
      int reads_before;
      real lines_per_cycle;

      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < 64; set++)
          void'(send((bank * 64 + set) % CORES, OP_LOAD, line_address(bank, set, WORK_TAG)));
      wait_idle();

      set_gaps(0, 0);
      stream_kind = STREAM_HITS;
      wait_cycles(200);
      beats_before = load_beats;
      reads_before = reads_seen;
      wait_cycles(WORKLOAD_WINDOW);
      lines_per_cycle = real'(load_beats - beats_before) / 4.0 / WORKLOAD_WINDOW;
      if (reads_seen != reads_before)
        fail($sformatf("%0d loads of the warm working set missed", reads_seen - reads_before));
      stream_kind = STREAM_NONE;
      wait_idle();
      $display("FIGURE hit_lines_per_cycle %.3f", lines_per_cycle);
    endtask

    // Uncontended load hits from every core to every bank
    static task test_latency();
      result_t result;
      int latency [BANKS];
      int measured;
      longint pair [2];

      for (int bank = 0; bank < BANKS; bank++) begin
        void'(send(bank, OP_LOAD, line_address(bank, 11 + bank, 'h2a0)));
        void'(send(bank, OP_LOAD, line_address(bank, 11 + bank, 'h2a1)));
      end
      wait_idle();

      for (int bank = 0; bank < BANKS; bank++)
        for (int core = 0; core < CORES; core++) begin
          run_request(core, OP_LOAD, line_address(bank, 11 + bank, 'h2a0) + 40'h24, result);
          wait_idle();
          measured = result.first_beat_cycle - result.accept_cycle;
          if (core == 0)
            latency[bank] = measured;
          else if (measured != latency[bank])
            fail($sformatf("bank %0d: hit latency %0d from core %0d, %0d from core 0", bank, measured, core,
                           latency[bank]));
        end

      // Two hits to one set, four to six edges apart. A bank takes a new line every four cycles, so the second hit
      // waits for nothing and must take the same latency as a lone one.
      for (int bank = 0; bank < BANKS; bank++)
        for (int gap = 4; gap <= 6; gap++) begin
          pair[0] = send(bank, OP_LOAD, line_address(bank, 11 + bank, 'h2a0));
          wait_cycles(gap);
          pair[1] = send(bank + 4, OP_LOAD, line_address(bank, 11 + bank, 'h2a1));
          wait_idle();
          if (results[pair[1]].accept_cycle != results[pair[0]].accept_cycle + gap)
            fail($sformatf("bank %0d: second hit accepted at edge %0d, the first at edge %0d, not %0d apart", bank,
                           results[pair[1]].accept_cycle, results[pair[0]].accept_cycle, gap));
          foreach (pair[index]) begin
            measured = results[pair[index]].first_beat_cycle - results[pair[index]].accept_cycle;
            if (measured != latency[bank])
              fail($sformatf("bank %0d: %s of two hits %0d edges apart in one set has latency %0d, not %0d", bank,
                             index == 0 ? "first" : "second", gap, measured, latency[bank]));
          end
        end

      for (int bank = 0; bank < BANKS; bank++) begin
        $display("FIGURE hit_latency_bank%0d %0d", bank, latency[bank]);
        if (latency[bank] != latency[0])
          fail($sformatf("hit latency of bank %0d is %0d, bank 0 has %0d", bank, latency[bank], latency[0]));
        if (latency[bank] > 9)
          fail($sformatf("hit latency of bank %0d is %0d cycles, above 9", bank, latency[bank]));
      end
    endtask

    // Commands of other cores go past a held one, in every bank, while each refill takes 300 cycles
    static task test_issue_order();
      bit [39:0] hit_line;
      bit [39:0] spare_line;
      bit [39:0] same_set_line;
      bit [39:0] miss_line;
      bit [39:0] first_line;
      bit [39:0] second_line;
      bit [39:0] third_line;
      bit [39:0] blocked_line;
      bit [39:0] store_line;
      bit [39:0] other_line;
      bit [39:0] resident [7];
      bit [1:0] passing_op;
      string passing_name;
      string figure_name;
      string held_name;
      longint miss_id;
      longint held_id;
      longint hit_id;
      longint lone_id;
      longint first_id;
      longint second_id;
      longint third_id;
      longint passing_id;
      longint store_id;
      longint behind_id;
      longint lead_id;
      int reads_before;
      int lone;
      int measured;
      int waited;

      for (int bank = 0; bank < BANKS; bank++) begin
        hit_line = line_address(bank, 1, 'h700 + bank);
        spare_line = line_address(bank, 2, 'h700 + bank);
        same_set_line = line_address(bank, 10, 'h710 + bank);
        miss_line = line_address(bank, 10, 'h720 + bank);
        first_line = line_address(bank, 20, 'h730 + bank);
        second_line = line_address(bank, 21, 'h730 + bank);
        third_line = line_address(bank, 22, 'h740 + bank);
        blocked_line = line_address(bank, 30, 'h750 + bank);
        store_line = line_address(bank, 31, 'h750 + bank);
        other_line = line_address(bank, 32, 'h750 + bank);
        passing_op = bank % 2 == 0 ? OP_FLUSH : OP_RESERVED;
        passing_name = bank % 2 == 0 ? "flush" : "reserved opcode";
        figure_name = bank % 2 == 0 ? "flush" : "reserved";
        held_name = bank % 2 == 0 ? "load" : "store";

        // Resident lines
        fabric_fast();
        resident = '{hit_line, spare_line, same_set_line, third_line, blocked_line, store_line, other_line};
        foreach (resident[index])
          void'(send(7, OP_LOAD, resident[index]));
        wait_idle();
        refill_delay_min = SLOW_REFILL;
        refill_delay_max = SLOW_REFILL;

        // A hit past a load held by the miss in its set
        reads_before = reads_seen;
        miss_id = send(0, OP_LOAD, miss_line + 40'h44);
        wait_cycles(20);
        held_id = send(1, OP_LOAD, same_set_line);
        wait_cycles(5);
        hit_id = send(2, OP_LOAD, hit_line + 40'h24);
        wait_idle();
        if (results[held_id].accept_cycle != results[miss_id].accept_cycle + 20
            || results[hit_id].accept_cycle != results[miss_id].accept_cycle + 25)
          fail($sformatf("bank %0d: loads accepted at edges %0d, %0d and %0d, not 20 and 5 edges apart", bank,
                         results[miss_id].accept_cycle, results[held_id].accept_cycle, results[hit_id].accept_cycle));
        if (reads_seen != reads_before + 1 || reads_of(miss_line) != 1)
          fail($sformatf("bank %0d: %0d memory reads for one miss beside two resident lines", bank,
                         reads_seen - reads_before));
        measured = results[hit_id].first_beat_cycle - results[hit_id].accept_cycle;
        $display("FIGURE issue_order_hit_bank%0d %0d", bank, measured);
        if (measured > PASSING_HIT_BOUND)
          fail({$sformatf("bank %0d: load hit of core 2 in set 1, behind a load held by the miss in set 10, ", bank),
                $sformatf("has its first beat %0d cycles after acceptance, expected at most %0d ", measured,
                          PASSING_HIT_BOUND),
                $sformatf("(the miss was answered %0d cycles after that acceptance)",
                          results[miss_id].first_beat_cycle - results[hit_id].accept_cycle)});
        if (results[held_id].first_beat_cycle <= results[miss_id].first_beat_cycle)
          fail($sformatf("bank %0d: load of core 1 in set 10 answered at edge %0d, before the miss in its set (%0d)",
                         bank, results[held_id].first_beat_cycle, results[miss_id].first_beat_cycle));

        // The same command with nothing ahead of it
        lone_id = send(6, passing_op, hit_line);
        wait_idle();
        lone = results[lone_id].first_beat_cycle - results[lone_id].accept_cycle;

        // A flush or reserved opcode past a command held for a miss register
        reads_before = reads_seen;
        first_id = send(3, OP_LOAD, first_line);
        second_id = send(4, OP_LOAD, second_line + 40'h7f);
        waited = 0;
        while (reads_of(first_line) == 0 || reads_of(second_line) == 0) begin
          wait_cycles(1);
          waited++;
          if (waited > 200) begin
            fail($sformatf("bank %0d: loads of sets 20 and 21 made no two memory reads", bank));
            finish_run();
          end
        end
        if (bank % 2 == 0)
          third_id = send(5, OP_LOAD, third_line);
        else
          third_id = send(5, OP_STORE, third_line + 40'h30, random_data(), random_mask());
        wait_cycles(5);
        passing_id = send(6, passing_op, spare_line);
        wait_idle();
        if (reads_seen != reads_before + 2)
          fail($sformatf("bank %0d: %0d memory reads for two misses beside a resident line", bank,
                         reads_seen - reads_before));
        measured = results[passing_id].first_beat_cycle - results[passing_id].accept_cycle;
        $display("FIGURE issue_order_%s_bank%0d %0d", figure_name, bank, measured);
        $display("FIGURE lone_%s_bank%0d %0d", figure_name, bank, lone);
        if (measured > PASSING_ACK_BOUND)
          fail({$sformatf("bank %0d: %s of core 6 in set 2, behind a %s held while both miss registers are in use, ",
                          bank, passing_name, held_name),
                $sformatf("answered %0d cycles after acceptance, expected at most %0d ", measured, PASSING_ACK_BOUND),
                $sformatf("(%0d alone; the first miss was answered %0d cycles after that acceptance)", lone,
                          results[first_id].first_beat_cycle - results[passing_id].accept_cycle)});
        if (results[third_id].first_beat_cycle <= results[first_id].first_beat_cycle
            && results[third_id].first_beat_cycle <= results[second_id].first_beat_cycle)
          fail($sformatf("bank %0d: %s of core 5 in set 22 answered at edge %0d, before the misses ahead (%0d, %0d)",
                         bank, held_name, results[third_id].first_beat_cycle, results[first_id].first_beat_cycle,
                         results[second_id].first_beat_cycle));

        // A flush or reserved opcode past one held by a store to its set, which has just issued. In odd banks a
        // reserved opcode of set 33 goes first, so that the held command takes another place in the queue.
        reads_before = reads_seen;
        miss_id = send(0, OP_LOAD, line_address(bank, 30, 'h760 + bank));
        wait_cycles(20);
        held_id = send(1, OP_LOAD, blocked_line);
        wait_cycles(5);
        if (bank % 2 == 1) begin
          lead_id = send(5, OP_RESERVED, line_address(bank, 33, 'h750 + bank));
          wait_cycles(2);
        end
        store_id = send(2, OP_STORE, store_line + 40'h20, random_data(), 16'hffff);
        wait_cycles(1);
        behind_id = send(3, passing_op, store_line);
        wait_cycles(1);
        passing_id = send(4, passing_op, other_line);
        wait_idle();
        if (results[behind_id].accept_cycle != results[store_id].accept_cycle + 1
            || results[passing_id].accept_cycle != results[store_id].accept_cycle + 2
            || (bank % 2 == 1 && results[store_id].accept_cycle != results[lead_id].accept_cycle + 2))
          fail($sformatf("bank %0d: store and %ss accepted at edges %0d, %0d and %0d, not one edge apart", bank,
                         passing_name, results[store_id].accept_cycle, results[behind_id].accept_cycle,
                         results[passing_id].accept_cycle));
        if (reads_seen != reads_before + 1)
          fail($sformatf("bank %0d: %0d memory reads for one miss beside resident lines", bank,
                         reads_seen - reads_before));
        measured = results[passing_id].first_beat_cycle - results[passing_id].accept_cycle;
        $display("FIGURE issue_order_behind_store_%s_bank%0d %0d", figure_name, bank, measured);
        if (measured > lone + 1)
          fail({$sformatf("bank %0d: %s of core 4 in set 32, behind a %s in set 31 held by the store ahead of it, ",
                          bank, passing_name, passing_name),
                $sformatf("answered %0d cycles after acceptance, expected at most %0d ", measured, lone + 1),
                $sformatf("(%0d alone; the %s in set 31 was answered %0d cycles after that acceptance)", lone,
                          passing_name, results[behind_id].first_beat_cycle - results[passing_id].accept_cycle)});
      end

      fabric_fast();
      flush_touched();
    endtask

    // Stores, loads and flushes that meet on one line, half or beat
    static task test_stores();
      bit [39:0] line_a;
      bit [39:0] line_b;
      bit [39:0] line_c;
      bit [39:0] line_d;
      bit [39:0] line_e;
      bit [39:0] line_f;
      bit [39:0] line_g;
      longint waiting [$];
      int choice;

      for (int bank = 0; bank < BANKS; bank++)
        reg_set(bank_reg(bank, REG_ERR_COUNT), 0);

      // Every core on one line in the same cycle
      line_a = line_address(1, 3, 'h155);
      for (int core = 0; core < CORES; core++)
        void'(send(core, OP_STORE, line_a + 40'(16 * core), random_data(), random_mask()));
      for (int core = 0; core < CORES; core++)
        void'(send(core, OP_STORE, line_a + 40'h30, random_data(), random_mask()));
      for (int core = 0; core < CORES; core++)
        void'(send(core, OP_LOAD, line_a));
      wait_idle();
      for (int round = 0; round < 8; round++)
        for (int core = 0; core < CORES; core++) begin
          choice = $urandom_range(9);
          if (choice < 4)
            void'(send(core, OP_LOAD, line_a));
          else if (choice < 9)
            void'(send(core, OP_STORE, line_a + 40'(16 * $urandom_range(7)), random_data(), random_mask()));
          else
            void'(send(core, OP_FLUSH, line_a));
        end
      wait_idle();

      // One half written back to back
      line_b = line_address(2, 17, 'h156);
      void'(send(2, OP_STORE, line_b + 40'h40, random_data(), 16'h00ff));
      void'(send(2, OP_STORE, line_b + 40'h40, random_data(), 16'hff00));
      void'(send(2, OP_STORE, line_b + 40'h40, random_data(), 16'h0f0f));
      void'(send(2, OP_LOAD, line_b));
      wait_idle();

      // The two halves of one beat
      void'(send(3, OP_STORE, 40'h1000, random_data(), 16'hffff));
      void'(send(3, OP_STORE, 40'h1010, random_data(), 16'hffff));
      void'(send(3, OP_LOAD, 40'h1000));
      wait_idle();
      void'(send(3, OP_STORE, 40'h1000, random_data(), 16'h3c3c));
      void'(send(3, OP_STORE, 40'h1010, random_data(), 16'hc3c3));
      void'(send(4, OP_STORE, 40'h1010, random_data(), 16'h00f0));
      void'(send(5, OP_STORE, 40'h1000, random_data(), 16'h0f00));
      void'(send(6, OP_LOAD, 40'h1000));
      void'(send(3, OP_LOAD, 40'h1000));
      wait_idle();

      // Store then load, load then store
      line_c = line_address(3, 40, 'h157);
      void'(send(6, OP_STORE, line_c + 40'h10, random_data(), random_mask()));
      void'(send(6, OP_LOAD, line_c));
      void'(send(6, OP_LOAD, line_c + 40'h7f));
      void'(send(6, OP_STORE, line_c + 40'h10, random_data(), random_mask()));
      void'(send(6, OP_STORE, line_c + 40'h60, random_data(), random_mask()));
      void'(send(6, OP_LOAD, line_c));
      wait_idle();

      // Partial and empty masks
      line_d = line_address(0, 50, 'h158);
      for (int index = 0; index < 16; index++)
        void'(send(index % CORES, OP_STORE, line_d + 40'(16 * (index % 8)) + 40'(index), random_data(),
                   index % 3 == 0 ? 16'h0000 : 16'($urandom)));
      void'(send(0, OP_LOAD, line_d));
      void'(send(7, OP_STORE, line_d, random_data(), 16'h0000));
      void'(send(7, OP_LOAD, line_d));
      wait_idle();

      // Flush of a dirty line, then a load
      line_e = line_address(1, 51, 'h159);
      void'(send(1, OP_STORE, line_e + 40'h70, random_data(), 16'hffff));
      void'(send(1, OP_FLUSH, line_e));
      void'(send(1, OP_LOAD, line_e));
      wait_idle();

      // Flush of a line whose miss is outstanding
      line_f = line_address(2, 52, 'h15a);
      held[line_f[39:7]] = 1'b1;
      void'(send(2, OP_LOAD, line_f));
      while (reads_of(line_f) == 0)
        wait_cycles(1);
      waiting.push_back(send(3, OP_FLUSH, line_f));
      waiting.push_back(send(4, OP_STORE, line_f + 40'h50, random_data(), 16'hf0f0));
      waiting.push_back(send(5, OP_LOAD, line_f));
      waiting.push_back(send(3, OP_FLUSH, line_f));
      wait_cycles(120);
      foreach (waiting[index])
        if (results.exists(waiting[index]))
          fail($sformatf("request %0d to line %h answered while the line's refill is held", waiting[index], line_f));
      held.delete(line_f[39:7]);
      wait_idle();

      // Reserved opcode, also behind a held miss of the same core
      void'(send(7, OP_RESERVED, line_a));
      void'(send(0, OP_RESERVED, line_e + 40'h33));
      void'(send(0, OP_LOAD, line_e));
      wait_idle();
      line_g = line_address(3, 53, 'h15b);
      held[line_g[39:7]] = 1'b1;
      void'(send(6, OP_STORE, line_g + 40'h10, random_data(), 16'hffff));
      void'(send(6, OP_RESERVED, line_g + 40'h10));
      wait_cycles(100);
      held.delete(line_g[39:7]);
      wait_idle();
      flush_touched();

      // Clean data gives no error counts in any bank
      for (int bank = 0; bank < BANKS; bank++) begin
        reg_expect(bank_reg(bank, REG_ERR_COUNT), 0);
        reg_expect(bank_reg(bank, REG_ERR_LOG_LINE), 0);
      end
    endtask

    // Victim choice of the tree pseudo-LRU, in every bank at once. With four ways a victim is never one of the
    // two lines used last, and with two ways enabled the choice is LRU.
    static task test_victims();
      bit [39:0] first [BANKS][5];
      bit [39:0] second [BANKS][5];
      bit [39:0] lines [BANKS][64][4];
      bit [39:0] extra [BANKS][2];
      int reads_before;
      int count [BANKS];

      // Four ways, in two empty sets used in opposite orders
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 5; index++) begin
          first[bank][index] = line_address(bank, 58, 'h610 + index);
          second[bank][index] = line_address(bank, 60, 'h620 + index);
        end
      written_back.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 4; index++) begin
          void'(send(bank, OP_STORE, first[bank][index] + 40'(16 * index), random_data(), 16'hffff));
          void'(send(bank, OP_STORE, second[bank][index] + 40'(16 * index), random_data(), 16'hffff));
        end
      wait_idle();
      expect_no_writeback("while eight lines filled two empty sets");

      reads_before = reads_seen;
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 4; index++) begin
          void'(send(bank, OP_LOAD, first[bank][3 - index]));
          void'(send(bank, OP_LOAD, second[bank][index]));
        end
      wait_idle();
      if (reads_seen != reads_before)
        fail($sformatf("%0d loads of lines just stored missed", reads_seen - reads_before));

      written_back.delete();
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank, OP_STORE, first[bank][4] + 40'h70, random_data(), 16'hffff));
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        expect_victim(bank, '{first[bank][3], first[bank][2]}, "from a set loaded in the order 3, 2, 1, 0");
      written_back.delete();
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank, OP_STORE, second[bank][4] + 40'h70, random_data(), 16'hffff));
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        expect_victim(bank, '{second[bank][0], second[bank][1]}, "from a set loaded in the order 0, 1, 2, 3");

      // The lines used last are still there
      reads_before = reads_seen;
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(send(bank + 4, OP_LOAD, first[bank][0]));
        void'(send(bank + 4, OP_LOAD, first[bank][1]));
        void'(send(bank + 4, OP_LOAD, second[bank][2]));
        void'(send(bank + 4, OP_LOAD, second[bank][3]));
      end
      wait_idle();
      if (reads_seen != reads_before)
        fail($sformatf("%0d of the lines used last were no longer cached after one miss in their set",
                       reads_seen - reads_before));
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 5; index++) begin
          void'(send(bank, OP_FLUSH, first[bank][index]));
          void'(send(bank + 4, OP_FLUSH, second[bank][index]));
        end
      wait_idle();

      // Ways 1 and 2 alone, in every set. Each pass of misses fills the same way in every set, so a set whose
      // order moved with another set's accesses evicts the wrong line.
      for (int bank = 0; bank < BANKS; bank++) begin
        set_way_disable(bank, 4'b1001);
        for (int set = 0; set < 64; set++)
          for (int index = 0; index < 4; index++)
            lines[bank][set][index] = line_address(bank, set, 'h640 + index);
      end
      for (int bank = 0; bank < BANKS; bank++)
        wait_sweep(bank);
      written_back.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < 64; set++)
          for (int index = 0; index < 2; index++)
            void'(send(bank + 4 * (set % 2), OP_STORE, lines[bank][set][index] + 40'(16 * set[2:0]), random_data(),
                       16'hffff));
      wait_idle();
      expect_no_writeback("while two lines filled the two enabled ways of each set");

      // Sets in rising order, then in falling order, each miss evicting the older of the two lines
      for (int pass = 0; pass < 2; pass++) begin
        written_back.delete();
        for (int bank = 0; bank < BANKS; bank++)
          for (int step = 0; step < 64; step++)
            void'(send(bank, OP_LOAD, lines[bank][pass == 0 ? step : 63 - step][2 + pass]));
        wait_idle();
        for (int bank = 0; bank < BANKS; bank++)
          count[bank] = 0;
        foreach (written_back[index]) begin
          count[written_back[index][1:0]]++;
          if (written_back[index] != lines[written_back[index][1:0]][written_back[index][7:2]][pass][39:7])
            fail($sformatf("line %h evicted in pass %0d, while the older line of its set is %h", written_back[index],
                           pass, lines[written_back[index][1:0]][written_back[index][7:2]][pass]));
        end
        for (int bank = 0; bank < BANKS; bank++)
          if (count[bank] != 64)
            fail($sformatf("bank %0d: %0d lines written back in pass %0d, expected 64", bank, count[bank], pass));
      end

      // A flush that misses and a reserved opcode leave the order as it was, so the older line goes
      for (int bank = 0; bank < BANKS; bank++) begin
        extra[bank][0] = line_address(bank, 62, 'h650);
        extra[bank][1] = line_address(bank, 62, 'h651);
        void'(send(bank, OP_FLUSH, extra[bank][0]));
        void'(send(bank, OP_RESERVED, lines[bank][62][2]));
        void'(send(bank, OP_STORE, extra[bank][1] + 40'h50, random_data(), 16'hffff));
      end
      wait_idle();
      reads_before = reads_seen;
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank, OP_LOAD, lines[bank][62][3]));
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank, OP_LOAD, lines[bank][62][2]));
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        if (reads_of(lines[bank][62][3]) != 1 || reads_of(lines[bank][62][2]) != 2)
          fail($sformatf("bank %0d: after a flush miss and a reserved opcode in set 62, the store evicted %h, not %h",
                         bank, lines[bank][62][3], lines[bank][62][2]));

      for (int bank = 0; bank < BANKS; bank++)
        set_way_disable(bank, 4'b0000);
      for (int bank = 0; bank < BANKS; bank++)
        wait_sweep(bank);
    endtask

    // Misses, evictions, replays and refills out of order
    static task test_misses();
      bit [39:0] line;
      bit [39:0] held_line;
      longint waiting [$];
      longint sent [$];

      test_victims();

      // Seven dirty lines in one set of four ways
      for (int round = 0; round < 3; round++) begin
        for (int index = 0; index < 7; index++)
          void'(send(index, OP_STORE, line_address(1, 5, 'h300 + index) + 40'(16 * ((index + round) % 8)),
                     random_data(), random_mask()));
        wait_idle();
        for (int index = 0; index < 7; index++)
          void'(send(7 - index, OP_LOAD, line_address(1, 5, 'h300 + index)));
        wait_idle();
      end

      // Two misses to one set on consecutive cycles, with dirty lines to evict
      for (int index = 0; index < 4; index++)
        void'(send(index, OP_STORE, line_address(2, 9, 'h410 + index), random_data(), 16'hffff));
      wait_idle();
      void'(send(0, OP_LOAD, line_address(2, 9, 'h400)));
      void'(send(1, OP_LOAD, line_address(2, 9, 'h401)));
      void'(send(2, OP_STORE, line_address(2, 9, 'h402) + 40'h20, random_data(), random_mask()));
      void'(send(2, OP_STORE, line_address(2, 9, 'h403) + 40'h30, random_data(), random_mask()));
      wait_idle();
      for (int index = 0; index < 4; index++) begin
        void'(send(index, OP_LOAD, line_address(2, 9, 'h400 + index)));
        void'(send(index + 4, OP_LOAD, line_address(2, 9, 'h410 + index)));
      end
      wait_idle();

      // Misses that four idle banks raise on one cycle are taken round robin, from the bank after the one whose
      // request was taken last (Specification, section Request FIFO)
      for (int last = 0; last < BANKS; last++) begin
        void'(send(0, OP_LOAD, line_address(last, 50 + last, 'h440)));
        wait_idle();
        request_banks.delete();
        for (int bank = 0; bank < BANKS; bank++)
          void'(send(bank, OP_LOAD, line_address(bank, 40 + last, 'h440)));
        wait_idle();
        if (request_banks.size() != BANKS)
          fail($sformatf("%0d memory requests for four misses", request_banks.size()));
        else
          for (int index = 0; index < BANKS; index++)
            if (request_banks[index] != (last + 1 + index) % BANKS) begin
              fail($sformatf("after a request of bank %0d, misses of all four banks leave in the bank order %p",
                             last, request_banks));
              break;
            end
      end

      // One core sends three requests in every four cycles while no bank is busy
      for (int set = 20; set < 28; set++)
        void'(send(set % CORES, OP_LOAD, line_address(0, set, 'h420)));
      for (int index = 0; index < 8; index++)
        void'(send(index, OP_LOAD, line_address(index % BANKS, 20 + index / BANKS, 'h420)));
      wait_idle();
      for (int index = 0; index < 8; index++)
        sent.push_back(send(5, OP_LOAD, line_address(index % BANKS, 20 + index / BANKS, 'h420)));
      wait_idle();
      for (int index = 1; index < 8; index++)
        if (results[sent[index]].accept_cycle != results[sent[0]].accept_cycle + index + index / 3)
          fail($sformatf("core 5: back-to-back load %0d accepted at edge %0d, the first at edge %0d", index,
                         results[sent[index]].accept_cycle, results[sent[0]].accept_cycle));

      // More loads to one bank than its queue holds
      for (int set = 20; set < 28; set++)
        void'(send(3, OP_LOAD, line_address(0, set, 'h420)));
      wait_idle();
      for (int core = 0; core < CORES; core++)
        for (int set = 20; set < 28; set++)
          void'(send(core, OP_LOAD, line_address(0, set, 'h420)));
      wait_idle();
      for (int set = 28; set < 36; set++)
        void'(send(3, OP_LOAD, line_address(0, set, 'h421)));
      wait_idle();

      // Requests to a line whose miss is outstanding
      held_line = line_address(3, 30, 'h430);
      held[held_line[39:7]] = 1'b1;
      void'(send(0, OP_LOAD, held_line));
      while (reads_of(held_line) == 0)
        wait_cycles(1);
      waiting.push_back(send(1, OP_LOAD, held_line + 40'h40));
      waiting.push_back(send(2, OP_STORE, held_line + 40'h40, random_data(), random_mask()));
      waiting.push_back(send(3, OP_LOAD, held_line));
      waiting.push_back(send(2, OP_STORE, held_line + 40'h10, random_data(), 16'hffff));
      void'(send(4, OP_LOAD, line_address(3, 31, 'h430)));
      wait_cycles(150);
      foreach (waiting[index])
        if (results.exists(waiting[index]))
          fail($sformatf("request %0d to line %h answered while the line's refill is held", waiting[index], held_line));
      held.delete(held_line[39:7]);
      wait_idle();

      // Refills delayed and interleaved between ids
      refill_delay_min = 0;
      refill_delay_max = 150;
      rf_valid_percent = 60;
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < 8; index++) begin
          line = line_address($urandom_range(BANKS - 1), $urandom_range(63), 'h500 + $urandom_range(5));
          if (index % 3 == 0)
            void'(send(core, OP_STORE, line + 40'(16 * index), random_data(), random_mask()));
          else
            void'(send(core, OP_LOAD, line));
        end
      wait_idle();
      fabric_fast();
      flush_touched();
    endtask

    // Error injection, detection, counters and log
    static task test_errors();
      bit [39:0] line;
      bit [39:0] other;
      bit [31:0] value;
      result_t result;
      int reads_before;
      int writebacks_before;
      bit [39:0] saturate [$];

      disable_ways(ERROR_BANK, 4'b1110);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 0, MASK_ERR_LOG_INFO);

      // One flipped check bit is corrected on every read until a store rewrites its half
      line = line_address(ERROR_BANK, 12, 'h51);
      load_line(0, line);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0004);
      reg_expect(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0004, MASK_INJECT);
      store_half(1, line + 40'h20, random_data(), 16'hffff);
      reg_expect(bank_reg(ERROR_BANK, REG_INJECT), 32'h0, 32'h8000_0000);
      load_line(2, line);
      load_line(3, line);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'd2);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      store_half(4, line + 40'h20, random_data(), 16'hff00);
      load_line(5, line);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'd3);

      // Two flipped check bits give err on the beat, a count and a log entry
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0181);
      store_half(1, line + 40'h50, random_data(), 16'hffff);
      poison_word(line[39:7], 11);
      reg_expect(bank_reg(ERROR_BANK, REG_INJECT), 32'h0, 32'h8000_0000);
      load_line(6, line, 4'b0100);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0001_0003);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), log_line(line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0000_3881, MASK_ERR_LOG_INFO);

      // A partial store keeps the word uncorrectable, a full one clears it
      store_half(7, line + 40'h50, random_data(), 16'h0f00, 1'b1);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0002_0003);
      load_line(0, line, 4'b0100);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0003_0003);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0000_3803, MASK_ERR_LOG_INFO);
      store_half(1, line + 40'h50, random_data(), 16'h00ff, 1'b1);
      store_half(2, line + 40'h50, random_data(), 16'hff00);
      load_line(3, line);

      // Refill beat with mem_rf_err
      line = line_address(ERROR_BANK, 13, 'h52);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      error_beats[line[39:7]] = 8'b0000_1000;
      load_line(4, line, 4'b0010);
      reg_read(bank_reg(ERROR_BANK, REG_ERR_COUNT), value);
      if (value[31:16] < 1 || value[31:16] > 2 || value[15:0] != 0)
        fail($sformatf("ERR_COUNT %h after one load of a refill beat with mem_rf_err", value));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), log_line(line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0000_2403, 32'h0001_2fff);
      store_half(5, line + 40'h30, random_data(), 16'h00ff, 1'b1);
      store_half(5, line + 40'h30, random_data(), 16'hffff);
      load_line(6, line);

      // Eviction of a dirty line with an uncorrectable word, which the read-out logs
      line = line_address(ERROR_BANK, 14, 'h53);
      other = line_address(ERROR_BANK, 14, 'h54);
      load_line(7, line);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0111);
      store_half(0, line + 40'h50, random_data(), 16'hffff);
      poison_word(line[39:7], 11);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      load_line(1, other);
      wait_idle();
      if (!writeback_err.exists(line[39:7]) || writeback_err[line[39:7]] != 8'b0010_0000)
        fail($sformatf("eviction of line %h did not set mem_wb_err on beat 5 alone", line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0001_0000);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), log_line(line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0000_3811, MASK_ERR_LOG_INFO);
      load_line(2, line, 4'b0100);

      // A flush that writes back an uncorrectable word, then a flush of a clean line
      line = line_address(ERROR_BANK, 18, 'h5a);
      other = line_address(ERROR_BANK, 19, 'h5a);
      load_line(3, line);
      load_line(4, other);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0111);
      store_half(5, line + 40'h50, random_data(), 16'hffff);
      poison_word(line[39:7], 11);
      run_request(6, OP_FLUSH, line, result);
      if (!result.err)
        fail($sformatf("flush of line %h, which holds an uncorrectable word, acknowledged without err", line));
      run_request(7, OP_FLUSH, other, result);
      if (result.err)
        fail($sformatf("flush of clean line %h after a flush with err acknowledged with err", other));
      wait_idle();

      // Tag parity flipped by the store that sets dirty, then a load
      line = line_address(ERROR_BANK, 15, 'h55);
      load_line(3, line);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 0, MASK_ERR_LOG_INFO);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0200);
      store_half(4, line + 40'h10, random_data(), 16'hffff);
      reg_expect(bank_reg(ERROR_BANK, REG_INJECT), 32'h0, 32'h8000_0000);
      tag_lost[line[39:7]] = 1'b1;
      reads_before = reads_of(line);
      writebacks_before = writebacks_seen;
      run_request(5, OP_LOAD, line, result);
      wait_idle();
      if (!result.ack || !result.err)
        fail($sformatf("load of line %h with a tag parity error: ack %0b err %0b", line, result.ack, result.err));
      if (reads_of(line) != reads_before || writebacks_seen != writebacks_before)
        fail($sformatf("line %h with a tag parity error was refilled or written back", line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0001_0000);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), log_line(line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0001_0000, 32'h0001_03ff);
      load_line(6, line);
      if (reads_of(line) != reads_before + 1)
        fail($sformatf("line %h was not refilled after its tag parity error", line));

      // Tag parity flipped, then a store
      line = line_address(ERROR_BANK, 16, 'h56);
      load_line(7, line);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0200);
      store_half(0, line, random_data(), 16'hffff);
      tag_lost[line[39:7]] = 1'b1;
      reads_before = reads_of(line);
      writebacks_before = writebacks_seen;
      store_half(1, line + 40'h30, random_data(), 16'hffff, 1'b1);
      wait_idle();
      if (reads_of(line) != reads_before || writebacks_seen != writebacks_before)
        fail($sformatf("line %h with a tag parity error was refilled or written back", line));
      load_line(2, line);

      // The sweep meets a dirty line with a tag parity error, so the line is dropped, counted and logged
      flush_touched();
      line = line_address(ERROR_BANK, 17, 'h57);
      load_line(3, line);
      reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0200);
      store_half(4, line + 40'h20, random_data(), 16'hffff);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), 0);
      reads_before = reads_of(line);
      writebacks_before = writebacks_seen;
      disable_ways(ERROR_BANK, 4'b1101);
      lose_line(line[39:7]);
      wait_idle();
      if (writebacks_seen != writebacks_before)
        fail($sformatf("the sweep wrote back line %h, which has a tag parity error", line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'h0001_0000);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_LINE), log_line(line));
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_LOG_INFO), 32'h0001_0000, 32'h0001_03ff);
      load_line(5, line);
      if (reads_of(line) != reads_before + 1)
        fail($sformatf("line %h was not read from memory after the sweep dropped it", line));

      ecc_every_bank();
      ecc_syndromes();

      // Four lines with one flipped check bit in every half, and four refilled with mem_rf_err on every beat
      saturate.delete();
      for (int index = 0; index < 4; index++) begin
        line = line_address(ERROR_BANK, 20 + index, 'h58);
        load_line(index, line);
        for (int half = 0; half < 8; half++) begin
          reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0000 | 32'((half % 2) << 8) | 32'(1 << half));
          store_half(half, line + 40'(16 * half), random_data(), 16'hffff);
        end
        saturate.push_back(line);
      end
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      for (int index = 0; index < 3; index++)
        load_line(index, saturate[0]);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'd24);
      for (int index = 0; index < 4; index++) begin
        line = line_address(ERROR_BANK, 24 + index, 'h59);
        error_beats[line[39:7]] = 8'hff;
        load_line(index, line, 4'b1111);
        saturate.push_back(line);
      end

      // Both counters saturate. Every twelve loads give 64 corrected and 64 uncorrectable words.
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);
      for (int index = 0; index < 12 * 1040; index++)
        void'(send(index % CORES, OP_LOAD, saturate[index % 12 < 8 ? index % 4 : 4 + index % 4]));
      wait_idle(80000);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'hffff_ffff);
      reg_set(bank_reg(ERROR_BANK, REG_ERR_COUNT), 32'hffff_ffff);
      reg_expect(bank_reg(ERROR_BANK, REG_ERR_COUNT), 0);

      disable_ways(ERROR_BANK, 4'b0000);
      flush_touched();
    endtask

    // Each single check bit flipped in each word position of a beat, in every bank. The loads must return the
    // stored data and count one corrected word per half, and nothing more.
    static task ecc_every_bank();
      bit [39:0] lines [BANKS][4];
      longint stores [$];
      longint last;
      bit [31:0] inject;
      bit [31:0] value;
      int slot;
      int half;

      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 4; index++) begin
          lines[bank][index] = line_address(bank, 36 + index, 'h5a);
          void'(send(bank, OP_LOAD, lines[bank][index]));
        end
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        reg_set(bank_reg(bank, REG_ERR_COUNT), 0);

      // Word positions 0 and 1 lie in even halves, 2 and 3 in odd ones, so each line takes eight of the 32 cases
      for (int position = 0; position < 4; position++)
        for (int check_bit = 0; check_bit < 8; check_bit++) begin
          slot = 8 * (position % 2) + check_bit;
          half = 2 * (slot % 4) + position / 2;
          inject = 32'h8000_0000 | 32'((position % 2) << 8) | 32'(1 << check_bit);
          for (int bank = 0; bank < BANKS; bank++)
            last = reg_post(1'b1, bank_reg(bank, REG_INJECT), inject);
          reg_wait(last, value);
          stores.delete();
          for (int bank = 0; bank < BANKS; bank++)
            stores.push_back(send(bank + 4, OP_STORE, lines[bank][slot / 4] + 40'(16 * half), random_data(), 16'hffff));
          foreach (stores[index])
            wait_result(stores[index]);
        end

      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 4; index++)
          void'(send(bank, OP_LOAD, lines[bank][index]));
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++) begin
        reg_expect(bank_reg(bank, REG_ERR_COUNT), 32'd32);
        reg_expect(bank_reg(bank, REG_INJECT), 0, 32'h8000_0000);
      end
    endtask

    // Every check-bit pattern of two or more bits, in each word position of a beat. A single-bit error in a data bit
    // cannot be made from the ports, but a pattern equal to that bit's column of the code makes the decoder invert
    // the bit. Every even pattern must read as uncorrectable, and the odd ones that read as corrected must invert
    // each of the 64 data bits exactly once, or some single-bit data error would not be corrected.
    static task ecc_syndromes();
      bit [39:0] line;
      bit [63:0] flipped [4];
      bit [63:0] change;
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [15:0] corrected;
      bit [15:0] uncorrectable;
      result_t result;

      line = line_address(ERROR_BANK, 30, 'h5b);
      load_line(0, line);
      for (int position = 0; position < 4; position++)
        flipped[position] = '0;

      // Position p is word p of beat p, in half p / 2 of the beat
      for (int pattern = 1; pattern < 256; pattern++) begin
        if ($countones(pattern) < 2)
          continue;
        for (int position = 0; position < 4; position++) begin
          reg_set(bank_reg(ERROR_BANK, REG_INJECT), 32'h8000_0000 | 32'((position % 2) << 8) | 32'(pattern));
          store_half(position, line + 40'(32 * position + 16 * (position / 2)), random_data(), 16'hffff);
        end
        probe_words[line[39:7]] = 16'h8421;
        reg_read(bank_reg(ERROR_BANK, REG_ERR_COUNT), count_before);
        run_request(4, OP_LOAD, line, result);
        reg_read(bank_reg(ERROR_BANK, REG_ERR_COUNT), count_after);
        if (result.ack)
          fail($sformatf("load of %h with check-bit pattern %h answered by an acknowledgement", line, pattern));

        corrected = 0;
        uncorrectable = 0;
        for (int position = 0; position < 4; position++) begin
          change = probe_data[320 * position +: 64] ^ golden_line(line[39:7]).data[320 * position +: 64];
          if (probe_err[position]) begin
            uncorrectable++;
          end else if ($countones(pattern) % 2 == 0 || $countones(change) != 1) begin
            fail($sformatf("check-bit pattern %h in word position %0d read without err, with %0d data bits changed",
                           pattern, position, $countones(change)));
          end else begin
            corrected++;
            if ((flipped[position] & change) != 0)
              fail($sformatf("check-bit pattern %h in word position %0d inverts data bit %0d, as another pattern did",
                             pattern, position, $clog2(change)));
            flipped[position] |= change;
          end
        end
        if (count_after - count_before != {uncorrectable, corrected})
          fail($sformatf("check-bit pattern %h: ERR_COUNT went from %h to %h, expected %0d corrected, %0d uncorrectable",
                         pattern, count_before, count_after, corrected, uncorrectable));
      end

      for (int position = 0; position < 4; position++)
        if (flipped[position] != '1)
          fail($sformatf("word position %0d: no check-bit pattern inverts data bits %h, so their errors are not corrected",
                         position, ~flipped[position]));

      // Clean check bits before anything reads the line again
      for (int position = 0; position < 4; position++)
        store_half(position, line + 40'(32 * position + 16 * (position / 2)), random_data(), 16'hffff);
      probe_words.delete(line[39:7]);
      load_line(5, line);
    endtask

    // Refill into a way that is disabled while the refill waits
    static task held_refill(int bank, int way);
      bit [39:0] line;
      longint id;

      disable_ways(bank, 4'b1100);
      line = line_address(bank, 33 + way, 'h777);
      held[line[39:7]] = 1'b1;
      id = send(1, OP_STORE, line + 40'h40, random_data(), 16'hffff);
      while (reads_of(line) == 0)
        wait_cycles(1);
      set_way_disable(bank, 4'b1100 | (4'b0001 << way));
      wait_cycles(40);
      if (results.exists(id))
        fail($sformatf("store to line %h answered while its refill is held", line));
      held.delete(line[39:7]);
      wait_result(id);
      wait_sweep(bank);
      disable_ways(bank, 4'b0000);

      for (int core = 0; core < 4; core++)
        void'(send(core, OP_LOAD, line));
      wait_idle();
      void'(send(4, OP_STORE, line + 40'h40, random_data(), 16'h0ff0));
      void'(send(5, OP_LOAD, line));
      void'(send(5, OP_FLUSH, line));
      void'(send(6, OP_LOAD, line));
      void'(send(7, OP_STORE, line + 40'h40, random_data(), 16'hff00));
      void'(send(7, OP_LOAD, line));
      wait_idle();
    endtask

    // Way disable under traffic
    static task test_way_disable();
      make_pool(3, 6);
      load_percent = 45;
      store_percent = 40;
      flush_percent = 15;
      set_gaps(20, 60);
      stream_kind = STREAM_POOL;
      wait_cycles(300);
      set_way_disable(0, 4'b0001);
      set_way_disable(1, 4'b0110);
      set_way_disable(2, 4'b1011);
      set_way_disable(3, 4'b1000);
      for (int bank = 0; bank < BANKS; bank++)
        wait_sweep(bank);
      wait_cycles(500);

      // Refused write, then more changes
      set_way_disable(2, 4'b1111);
      set_way_disable(1, 4'b1001);
      wait_sweep(1);
      wait_cycles(300);
      for (int bank = 0; bank < BANKS; bank++)
        set_way_disable(bank, 4'b0000);
      for (int bank = 0; bank < BANKS; bank++)
        wait_sweep(bank);
      wait_cycles(300);
      stream_kind = STREAM_NONE;
      set_gaps(0, 0);
      wait_idle();

      // The victim among ways 0 and 1 is not visible, so each of them is disabled once
      held_refill(1, 0);
      held_refill(3, 1);
      flush_touched();
    endtask

    // Flushes against lines waiting in the writeback buffer
    static task test_writeback();
      bit [39:0] line;
      bit [39:0] victim;
      longint flush_id;
      longint flushes [$];
      result_t result;
      bit [39:0] victims [$];
      longint misses [$];
      int owner;

      for (int bank = 0; bank < BANKS; bank++)
        disable_ways(bank, 4'b1110);

      // The flushed line was evicted and waits in the writeback buffer
      victim = line_address(0, 7, 'h100);
      store_half(0, victim + 40'h20, random_data(), 16'hffff);
      req_hold = 1'b1;
      void'(send(3, OP_LOAD, line_address(0, 7, 'h101)));
      wait_cycles(30);
      flush_id = send(5, OP_FLUSH, victim);
      wait_cycles(80);
      if (results.exists(flush_id))
        fail($sformatf("flush of line %h answered while its writeback has not been requested", victim));
      wb_ready_percent = 25;
      req_hold = 1'b0;
      wait_result(flush_id);
      if (!writeback_cycle.exists(victim[39:7]) || writeback_cycle[victim[39:7]] >= results[flush_id].first_beat_cycle)
        fail($sformatf("flush of line %h answered before its writeback ended", victim));
      wait_idle();
      fabric_fast();

      // The flush hits a dirty line
      line = line_address(1, 8, 'h102);
      store_half(1, line + 40'h70, random_data(), 16'hffff);
      req_hold = 1'b1;
      flush_id = send(6, OP_FLUSH, line);
      wait_cycles(80);
      if (results.exists(flush_id))
        fail($sformatf("flush of line %h answered while its writeback has not been requested", line));
      wb_ready_percent = 25;
      req_hold = 1'b0;
      wait_result(flush_id);
      if (!writeback_cycle.exists(line[39:7]) || writeback_cycle[line[39:7]] >= results[flush_id].first_beat_cycle)
        fail($sformatf("flush of line %h answered before its writeback ended", line));
      wait_idle();
      fabric_fast();

      // Eight evictions fill the writeback buffer, then flushes of them
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 40; set < 42; set++)
          void'(send(2 * bank + set - 40, OP_STORE, line_address(bank, set, 'h110), random_data(), random_mask()));
      wait_idle();
      req_hold = 1'b1;
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 40; set < 42; set++)
          void'(send(2 * bank + set - 40, OP_LOAD, line_address(bank, set, 'h111)));
      wait_cycles(60);
      for (int bank = 0; bank < BANKS; bank++)
        flushes.push_back(send(7 - bank, OP_FLUSH, line_address(bank, 40, 'h110)));
      wait_cycles(60);
      foreach (flushes[index])
        if (results.exists(flushes[index]))
          fail($sformatf("flush %0d answered while its writeback has not been requested", flushes[index]));
      wb_ready_percent = 30;
      req_hold = 1'b0;
      wait_idle();
      fabric_fast();

      // Each bank in turn gets the buffer's last free line, and its flush must wait for that line's burst
      for (int bank = 0; bank < BANKS; bank++) begin
        victims.delete();
        for (int index = 0; index < 8; index++) begin
          owner = index < 7 ? (bank + 1 + index % 3) % BANKS : bank;
          victims.push_back(line_address(owner, 44 + index, 'h120 + bank));
          void'(send(index, OP_STORE, victims[index] + 40'h10, random_data(), 16'hffff));
        end
        wait_idle();
        wb_hold = 1'b1;
        for (int index = 0; index < 7; index++)
          void'(send(index, OP_LOAD, victims[index] + 40'h8000));
        while (open_writebacks() < 7)
          wait_cycles(1);
        void'(send(7, OP_LOAD, victims[7] + 40'h8000));
        while (open_writebacks() < 8)
          wait_cycles(1);
        flush_id = send(7, OP_FLUSH, victims[7]);
        wait_cycles(60);
        if (results.exists(flush_id))
          fail($sformatf("flush of line %h answered while its writeback is held in the last buffer line", victims[7]));
        wb_hold = 1'b0;
        wb_ready_percent = 40;
        wait_result(flush_id);
        wait_idle();
        fabric_fast();
      end

      // With the buffer full, each bank's second miss register holds a miss whose write request waits for a line.
      // The first register then takes a miss whose dirty victim waits for the writeback engine while a flush of
      // another set passes lookup, and both victims must be written back to their own lines.
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int set = 52; set < 56; set++)
          void'(send(set - 52, OP_STORE, line_address(bank, set, 'h130) + 40'h30, random_data(), 16'hffff));
        void'(send(4, OP_LOAD, line_address(bank, 56, 'h132)));
      end
      wait_idle();
      wb_hold = 1'b1;
      misses.delete();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 52; set < 54; set++)
          misses.push_back(send(2 * bank + set - 52, OP_LOAD, line_address(bank, set, 'h131)));
      foreach (misses[index])
        wait_result(misses[index]);

      refill_delay_min = 100;
      refill_delay_max = 100;
      misses.delete();
      for (int bank = 0; bank < BANKS; bank++)
        misses.push_back(send(bank, OP_LOAD, line_address(bank, 58, 'h131)));
      for (int bank = 0; bank < BANKS; bank++)
        while (reads_of(line_address(bank, 58, 'h131)) == 0)
          wait_cycles(1);
      refill_delay_min = 2;
      refill_delay_max = 8;
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank + 4, OP_LOAD, line_address(bank, 54, 'h131)));
      foreach (misses[index])
        wait_result(misses[index]);
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank, OP_LOAD, line_address(bank, 55, 'h131)));
      wait_cycles(20);
      for (int bank = 0; bank < BANKS; bank++)
        void'(send(bank + 4, OP_FLUSH, line_address(bank, 56, 'h132)));
      wait_cycles(20);
      wb_hold = 1'b0;
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 54; set < 56; set++) begin
          line = line_address(bank, set, 'h130);
          if (!writeback_cycle.exists(line[39:7]))
            fail($sformatf("bank %0d: dirty line %h, evicted while the writeback buffer was full, was not written back",
                           bank, line));
        end

      for (int bank = 0; bank < BANKS; bank++)
        disable_ways(bank, 4'b0000);
      flush_touched();
    endtask

    // Every register of every bank
    static task test_registers();
      bit [7:0] unmapped [$];
      longint ids [$];
      bit [31:0] expected [$];
      bit [31:0] value;
      bit [31:0] masks [6];
      longint write_id;
      int unsigned first_edge;
      bit met;

      masks = '{MASK_WAY_DISABLE, MASK_STATUS, 32'hffff_ffff, 32'hffff_ffff, MASK_ERR_LOG_INFO, MASK_INJECT};

      // Values after reset
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 6; index++)
          reg_expect(bank_reg(bank, 8'(index)), 0, masks[index]);
      reg_expect(REG_MEM_STATUS, 0, MASK_MEM_STATUS);

      // Unmapped addresses read zero and ignore writes
      unmapped = '{8'h06, 8'h0f, 8'h16, 8'h27, 8'h3e, 8'h3f, 8'h41, 8'h4f, 8'h50, 8'h80, 8'hc5, 8'hff};
      foreach (unmapped[index])
        reg_set(unmapped[index], 32'hffff_ffff);
      foreach (unmapped[index])
        reg_expect(unmapped[index], 0);
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 6; index++)
          reg_expect(bank_reg(bank, 8'(index)), 0, masks[index]);
      reg_expect(REG_MEM_STATUS, 0, MASK_MEM_STATUS);

      // Way disable, refusal and STATUS
      for (int bank = 0; bank < BANKS; bank++) begin
        disable_ways(bank, 4'b0101 << bank[0]);
        set_way_disable(bank, 4'b1111);
        disable_ways(bank, 4'b0111);
        set_way_disable(bank, 4'b1111);
        disable_ways(bank, 4'b0000);
      end

      // Counters, log and injection control
      for (int bank = 0; bank < BANKS; bank++) begin
        reg_set(bank_reg(bank, REG_ERR_COUNT), 32'h1234_5678);
        reg_expect(bank_reg(bank, REG_ERR_COUNT), 0);
        reg_set(bank_reg(bank, REG_ERR_LOG_LINE), 32'hffff_ffff);
        reg_expect(bank_reg(bank, REG_ERR_LOG_LINE), 0);
        reg_set(bank_reg(bank, REG_ERR_LOG_INFO), 32'hffff_ffff);
        reg_expect(bank_reg(bank, REG_ERR_LOG_INFO), 0, MASK_ERR_LOG_INFO);
        reg_set(bank_reg(bank, REG_INJECT), 32'h0000_02a5);
        reg_expect(bank_reg(bank, REG_INJECT), 32'h0000_02a5, MASK_INJECT);
        reg_set(bank_reg(bank, REG_INJECT), 32'h8000_0112);
        reg_expect(bank_reg(bank, REG_INJECT), 32'h8000_0112, MASK_INJECT);
        reg_set(bank_reg(bank, REG_INJECT), 32'h0);
        reg_expect(bank_reg(bank, REG_INJECT), 32'h0, MASK_INJECT);
      end

      // Refill beats for ids with no read outstanding
      spurious_id = 3'd6;
      spurious_beats = 1;
      wait_idle();
      reg_expect(REG_MEM_STATUS, 32'h0000_0601, MASK_MEM_STATUS);
      spurious_id = 3'd2;
      spurious_beats = 2;
      wait_idle();
      reg_expect(REG_MEM_STATUS, 32'h0000_0203, MASK_MEM_STATUS);
      spurious_id = 3'd7;
      spurious_beats = 300;
      wait_idle();
      reg_expect(REG_MEM_STATUS, 32'h0000_07ff, MASK_MEM_STATUS);
      reg_set(REG_MEM_STATUS, 32'h0);
      reg_expect(REG_MEM_STATUS, 0, MASK_MEM_STATUS);
      load_line(0, line_address(1, 1, 'h60));

      // A clearing write against a dropped beat. The beat is offered from two cycles before the write to one
      // after, and each outcome follows from the edges at which the beat and the write arrived.
      met = 1'b0;
      for (int offset = -2; offset <= 1; offset++) begin
        spurious_id = 3'd3;
        spurious_beats = 1;
        wait_idle();
        if (offset < 0) begin
          spurious_id = 3'd5;
          spurious_beats = 1;
          wait_cycles(-offset);
        end
        write_id = reg_post(1'b1, REG_MEM_STATUS, 32'h0);
        if (offset >= 0) begin
          wait_cycles(offset);
          spurious_id = 3'd5;
          spurious_beats = 1;
        end
        reg_wait(write_id, value);
        wait_idle();
        first_edge = reg_results[write_id].start_edge;
        met |= spurious_edge == first_edge;
        if (spurious_edge + 1 >= first_edge)
          reg_expect(REG_MEM_STATUS, 32'h0000_0501, MASK_MEM_STATUS);
        else
          reg_expect(REG_MEM_STATUS, 0, MASK_MEM_STATUS);
      end
      if (!met)
        fail("no dropped beat arrived on the first edge of a write to MEM_STATUS");

      // Back-to-back accesses
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(reg_post(1'b1, bank_reg(bank, REG_INJECT), 32'h0000_0300 | 32'(bank)));
        ids.push_back(reg_post(1'b0, bank_reg(bank, REG_INJECT)));
        expected.push_back(32'h0000_0300 | 32'(bank));
        ids.push_back(reg_post(1'b0, bank_reg(bank, REG_WAY_DISABLE)));
        expected.push_back(0);
        ids.push_back(reg_post(1'b0, 8'h0e));
        expected.push_back(0);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        void'(reg_post(1'b1, bank_reg(bank, REG_INJECT), 32'h0));
        ids.push_back(reg_post(1'b0, bank_reg(bank, REG_INJECT)));
        expected.push_back(0);
      end
      foreach (ids[index]) begin
        reg_wait(ids[index], value);
        if ((value & MASK_INJECT) != expected[index])
          fail($sformatf("back-to-back register read %0d gives %h, expected %h", index, value, expected[index]));
      end

      // Register writes during traffic
      make_pool(2, 5);
      load_percent = 50;
      store_percent = 40;
      flush_percent = 10;
      set_gaps(10, 50);
      stream_kind = STREAM_POOL;
      for (int round = 0; round < 6; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          set_way_disable(bank, 4'(1 << ((bank + round) % 4)));
          reg_set(bank_reg(bank, REG_ERR_COUNT), 0);
          reg_set(bank_reg(bank, REG_INJECT), 32'h0000_0010 | 32'(round));
          reg_expect(bank_reg(bank, REG_INJECT), 32'h0000_0010 | 32'(round), MASK_INJECT);
        end
        wait_cycles(100);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        set_way_disable(bank, 4'b0000);
        reg_set(bank_reg(bank, REG_INJECT), 0);
      end
      stream_kind = STREAM_NONE;
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        wait_sweep(bank);
      flush_touched();
    endtask

    // Resets in mid-traffic, long and as short as one cycle, then short resets at many phases of a load-hit stream
    static task test_reset();
      int lengths [$];

      lengths = '{6, 1, 2, 3, 90};
      foreach (lengths[index])
        reset_in_traffic(lengths[index]);

      // Twelve phases for two cycles, six for one and three, to keep the run short
      for (int length = 1; length <= 3; length++)
        for (int phase = 0; phase < (length == 2 ? 12 : 6); phase++)
          short_reset(phase, length);
    endtask

    // A reset of the given length in cycles while refills and a writeback burst are in flight, with every input
    // valid through it
    static task reset_in_traffic(int length);
      longint reads [$];
      bit [31:0] value;
      int waited;

      make_pool(2, 6);
      disable_ways(0, 4'b0001);
      load_percent = 30;
      store_percent = 60;
      flush_percent = 10;
      set_gaps(0, 0);
      wb_ready_percent = 30;
      refill_delay_min = 10;
      refill_delay_max = 60;
      stream_kind = STREAM_POOL;

      waited = 0;
      while (!(wb_beats > 0 && wb_beats < 6 && reads_open > 0)) begin
        wait_cycles(1);
        waited++;
        if (waited > 20000) begin
          fail("no writeback burst and refill in flight together");
          finish_run();
        end
      end

      reset_beat = 1'b1;
      reset_beat_id = 3'd5;
      for (int index = 0; index < 90; index++)
        reads.push_back(reg_post(1'b0, bank_reg(0, REG_WAY_DISABLE)));
      pulse_reset(length);
      way_disable[0] = 4'b0000;
      while (!running)
        wait_cycles(1);
      stream_kind = STREAM_NONE;
      reset_beat = 1'b0;
      fabric_fast();
      wait_idle();
      if (reset_cut_reads == 0 || reset_cut_bursts == 0)
        fail($sformatf("reset of %0d cycles cut %0d reads and %0d writeback bursts, expected some of each", length,
                       reset_cut_reads, reset_cut_bursts));

      for (int core = 0; core < CORES; core++)
        if (!first_accept[core])
          fail($sformatf("core %0d: request held valid through a reset of %0d cycles not accepted at edge R+%0d",
                         core, length, READY_AFTER_RESET));
      foreach (reads[index])
        if (reg_results.exists(reads[index]) && reg_results[reads[index]].data[3:0] != 4'b0000
            && reg_results[reads[index]].edge_number >= reset_high_edge + READY_AFTER_RESET)
          fail($sformatf("WAY_DISABLE reads %h after reset", reg_results[reads[index]].data));
      reg_read(REG_MEM_STATUS, value);
      if ((value & MASK_MEM_STATUS) != 32'h0000_0501)
        fail($sformatf("MEM_STATUS %h after a refill beat with id 5 held through a reset of %0d cycles", value,
                       length));

      // Every line that was cached is read from memory again
      foreach (pool[index])
        void'(send(index % CORES, OP_LOAD, pool[index]));
      wait_idle();
      foreach (pool[index])
        if (reads_of(pool[index]) == 0)
          fail($sformatf("line %h was not read from memory after reset", pool[index]));

      // Traffic again after the reset
      fabric_slow(60, 40);
      stream_kind = STREAM_POOL;
      set_gaps(0, 40);
      wait_cycles(1500);
      stream_kind = STREAM_NONE;
      wait_idle();
      fabric_fast();
      flush_touched();
    endtask

    // rst_n low for the given number of edges. The first edge that samples it low comes after the first wait, so
    // one more wait makes sure that the reset has been seen before the caller looks at running.
    static task pulse_reset(int length);
      reset_asserted = 1'b1;
      wait_cycles(length);
      reset_asserted = 1'b0;
      wait_cycles(1);
    endtask

    // A reset during load hits, then more misses to every bank than its queue holds. A credit returned for a
    // command that the reset abandoned would let the arbiter overfill a queue.
    static task short_reset(int phase, int length);
      stream_kind = STREAM_HITS;
      set_gaps(0, 0);
      wait_cycles(300 + phase);
      pulse_reset(length);
      while (!running)
        wait_cycles(1);
      stream_kind = STREAM_NONE;
      wait_idle();

      refill_delay_min = 200;
      refill_delay_max = 200;
      for (int index = 0; index < 16; index++)
        for (int bank = 0; bank < BANKS; bank++)
          void'(send((index + bank) % CORES, OP_LOAD, line_address(bank, index, 'h300 + 16 * length + phase)));
      wait_idle(40000);
      fabric_fast();
    endtask

    // Everything mixed, with heavy backpressure
    static task test_random();
      bit [31:0] value;
      int bank;

      make_pool(2, 6);
      load_percent = 40;
      store_percent = 40;
      flush_percent = 15;
      fabric_slow(seed % 2 == 1 ? 55 : 35, 60);
      rf_err_permille = 30;
      set_gaps(0, 70);
      stream_kind = STREAM_POOL;

      for (int round = 0; round < 40; round++) begin
        wait_cycles(300);
        bank = $urandom_range(BANKS - 1);
        set_way_disable(bank, 4'($urandom_range(15)));

        // Counts under traffic depend on timing, so the read is not checked
        reg_read(bank_reg(bank, REG_ERR_COUNT), value);
        if (round % 6 == 5)
          set_gaps(0, 70);
        if (round == 20 && seed % 2 == 0) begin
          reset_asserted = 1'b1;
          wait_cycles(4);
          reset_asserted = 1'b0;
          for (int index = 0; index < BANKS; index++)
            way_disable[index] = 4'b0000;
          while (!running)
            wait_cycles(1);
        end
      end

      stream_kind = STREAM_NONE;
      for (int index = 0; index < BANKS; index++)
        set_way_disable(index, 4'b0000);
      wait_idle(40000);
      fabric_fast();
      flush_touched();
    endtask

    static task run();
      for (int bank = 0; bank < BANKS; bank++)
        way_disable[bank] = 4'b0000;
      wait_cycles(5);
      reset_asserted = 1'b0;
      while (!running)
        wait_cycles(1);

      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "issue_order": test_issue_order();
        "stores": test_stores();
        "misses": test_misses();
        "errors": test_errors();
        "way_disable": test_way_disable();
        "writeback": test_writeback();
        "registers": test_registers();
        "reset": test_reset();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_idle();
      finish_run();
    endtask

  endclass

endpackage
