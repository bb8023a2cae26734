// Coherent fabric and backing memory behind the l2c memory port

module l2c_fabric
  import l2c_ref_pkg::*;
  import l2c_test_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [32:0]  mem_req_addr,
  input  logic [2:0]   mem_req_id,
  input  logic         mem_wb_valid,
  output logic         mem_wb_ready,
  input  logic [127:0] mem_wb_data,
  input  logic         mem_wb_last,
  input  logic         mem_wb_err,
  output logic         mem_rf_valid,
  input  logic         mem_rf_ready,
  output logic [2:0]   mem_rf_id,
  output logic [127:0] mem_rf_data,
  output logic         mem_rf_last,
  output logic         mem_rf_err
);

  // Reads by id
  bit read_active [READ_IDS];
  line_t read_line [READ_IDS];
  int unsigned read_ready_cycle [READ_IDS];
  longint read_after [READ_IDS];
  bit read_started [READ_IDS];
  int read_beat [READ_IDS];
  line_image_t read_image [READ_IDS];

  // Writeback requests in order, and the burst of the oldest
  line_t wb_line [$];
  int unsigned wb_accept_cycle [$];
  bit [1023:0] wb_data;
  bit [7:0] wb_err;
  longint wb_requested;
  longint wb_completed;

  // Beat on mem_rf_
  bit present;
  bit present_read;
  int present_id;
  bit in_reset;

  initial begin
    present = 1'b0;
    present_read = 1'b0;
    present_id = 0;
    in_reset = 1'b1;
    mem_req_ready = 1'b0;
    mem_wb_ready = 1'b0;
    mem_rf_valid = 1'b0;
    mem_rf_id = '0;
    mem_rf_data = '0;
    mem_rf_last = 1'b0;
    mem_rf_err = 1'b0;
    clear_port();
  end

  function automatic void clear_port();
    present = 1'b0;
    present_read = 1'b0;
    for (int id = 0; id < READ_IDS; id++) begin
      read_active[id] = 1'b0;
      read_started[id] = 1'b0;
      read_beat[id] = 0;
    end
    wb_line.delete();
    wb_accept_cycle.delete();
    l2c_bench::wb_beats = 0;
    wb_requested = 0;
    wb_completed = 0;
    l2c_bench::reads_seen = 0;
    l2c_bench::read_count.delete();
    l2c_bench::writebacks_seen = 0;
    l2c_bench::reads_open = 0;
    l2c_bench::fabric_busy = 0;
    l2c_model::clear_writebacks();
    if (present_read)
      present = 1'b0;
    present_read = 1'b0;
  endfunction

  function automatic int reads_active();
    int count;
    count = 0;
    for (int id = 0; id < READ_IDS; id++)
      count += read_active[id];
    return count;
  endfunction

  function automatic void accept_read(int id, line_t line);
    if (id[2:1] != line[1:0])
      l2c_model::fail($sformatf("read of line %h with id %0d, which belongs to another bank", line, id));
    if (read_active[id]) begin
      l2c_model::fail($sformatf("read of line %h with id %0d, which has a read outstanding", line, id));
      return;
    end
    for (int other = 0; other < READ_IDS; other++)
      if (read_active[other] && read_line[other] == line)
        l2c_model::fail($sformatf("second read of line %h while id %0d has it outstanding", line, other));

    // A read waits for every writeback of its line that was requested before it
    read_after[id] = 0;
    foreach (wb_line[index])
      if (wb_line[index] == line)
        read_after[id] = wb_completed + index + 1;
    if (read_after[id] == 0 && !l2c_model::memory_holds_latest(line))
      l2c_model::fail($sformatf("read of line %h while the cache holds newer data and no writeback of it is pending",
                                line));

    read_active[id] = 1'b1;
    read_line[id] = line;
    read_started[id] = 1'b0;
    read_beat[id] = 0;
    read_ready_cycle[id] = l2c_model::cycle + $urandom_range(l2c_bench::refill_delay_max,
                                                             l2c_bench::refill_delay_min);
    l2c_bench::reads_seen++;
    if (l2c_bench::read_count.exists(line))
      l2c_bench::read_count[line]++;
    else
      l2c_bench::read_count[line] = 1;
  endfunction

  function automatic void start_refill(int id);
    line_t line;
    line = read_line[id];
    if (!l2c_model::memory_holds_latest(line))
      l2c_model::fail($sformatf("refill of line %h would not hold the latest data", line));
    if (l2c_bench::error_beats.exists(line)) begin
      for (int k = 0; k < 8; k++)
        if (l2c_bench::error_beats[line][k])
          l2c_model::mark_memory_error(line, k);
      l2c_bench::error_beats.delete(line);
    end
    if (l2c_bench::rf_err_permille > 0 && $urandom_range(999) < l2c_bench::rf_err_permille)
      l2c_model::mark_memory_error(line, $urandom_range(7));
    read_image[id] = l2c_model::memory_line(line);
    read_started[id] = 1'b1;
  endfunction

  // Transfers
  // The port's reset reaches the block's port registers two edges after rst_n, so the fabric's end discards
  // transfers up to edge L+2 as well, also after a reset of one or two cycles.
  always @(posedge clk) begin
    in_reset = !rst_n || int'(l2c_model::cycle) <= l2c_bench::reset_low_edge + 2;
    if (in_reset) begin
      if (l2c_bench::wb_beats > 0)
        l2c_bench::reset_cut_bursts++;
      l2c_bench::reset_cut_reads += reads_active();
      clear_port();
    end else begin
      if (mem_rf_valid && mem_rf_ready) begin
        if (present_read) begin
          read_beat[present_id]++;
          if (read_beat[present_id] == 8)
            read_active[present_id] = 1'b0;
        end else if (l2c_bench::spurious_beats > 0) begin
          l2c_bench::spurious_beats--;
          l2c_bench::spurious_edge = l2c_model::cycle;
        end
        present = 1'b0;
        present_read = 1'b0;
      end

      if (mem_req_valid && mem_req_ready) begin
        l2c_bench::request_banks.push_back(int'(mem_req_addr[1:0]));
        if (mem_req_write) begin
          if (mem_req_id != '0)
            l2c_model::fail($sformatf("writeback request for line %h with id %0d", mem_req_addr, mem_req_id));
          wb_line.push_back(mem_req_addr);
          l2c_model::open_writeback(mem_req_addr);
          wb_accept_cycle.push_back(l2c_model::cycle);
          wb_requested++;
        end else begin
          accept_read(mem_req_id, mem_req_addr);
        end
      end

      if (mem_wb_valid && mem_wb_ready) begin
        if (wb_line.size() == 0 || wb_accept_cycle[0] >= l2c_model::cycle) begin
          l2c_model::fail("writeback beat with no write request accepted before it");
        end else begin
          wb_data[128*l2c_bench::wb_beats +: 128] = mem_wb_data;
          wb_err[l2c_bench::wb_beats] = mem_wb_err;
          if (mem_wb_last != (l2c_bench::wb_beats == 7))
            l2c_model::fail($sformatf("writeback of line %h: mem_wb_last %0b on beat %0d", wb_line[0], mem_wb_last,
                                      l2c_bench::wb_beats));
          l2c_bench::wb_beats++;
          if (l2c_bench::wb_beats == 8) begin
            l2c_model::commit_writeback(wb_line[0], wb_data, wb_err);
            l2c_bench::writeback_err[wb_line[0]] = wb_err;
            l2c_bench::written_back.push_back(wb_line[0]);
            void'(wb_line.pop_front());
            void'(wb_accept_cycle.pop_front());
            l2c_bench::wb_beats = 0;
            wb_completed++;
            l2c_bench::writebacks_seen++;
          end
        end
      end
    end
    l2c_bench::reads_open = reads_active();
    l2c_bench::fabric_busy = l2c_bench::reads_open + wb_line.size() + present + l2c_bench::spurious_beats;
  end

  // Ready and refill beats
  always @(negedge clk) begin
    int candidates [$];
    int id;

    candidates.delete();
    mem_req_ready = !l2c_bench::req_hold && $urandom_range(99) < l2c_bench::req_ready_percent;
    mem_wb_ready = !l2c_bench::wb_hold && $urandom_range(99) < l2c_bench::wb_ready_percent;

    if (!present) begin
      if (in_reset) begin
        if (l2c_bench::reset_beat) begin
          present = 1'b1;
          l2c_bench::spurious_beats = 1;
          l2c_bench::spurious_id = l2c_bench::reset_beat_id;
        end
      end else if (l2c_bench::spurious_beats > 0) begin
        present = 1'b1;
      end else if ($urandom_range(99) < l2c_bench::rf_valid_percent) begin
        for (int index = 0; index < READ_IDS; index++)
          if (read_active[index] && (read_started[index] || (l2c_model::cycle >= read_ready_cycle[index]
              && wb_completed >= read_after[index] && !l2c_bench::held.exists(read_line[index]))))
            candidates.push_back(index);
        if (candidates.size() > 0) begin
          id = candidates[$urandom_range(candidates.size() - 1)];
          if (!read_started[id])
            start_refill(id);
          present = 1'b1;
          present_read = 1'b1;
          present_id = id;
        end
      end
    end

    mem_rf_valid = present;
    if (present && present_read) begin
      mem_rf_id = present_id[2:0];
      mem_rf_data = read_image[present_id].data[128*read_beat[present_id] +: 128];
      mem_rf_err = read_image[present_id].poison[2*read_beat[present_id]];
      mem_rf_last = read_beat[present_id] == 7;
    end else if (present) begin
      mem_rf_id = l2c_bench::spurious_id;
      mem_rf_data = {4{32'hdead_beef}};
      mem_rf_err = 1'b0;
      mem_rf_last = 1'b0;
    end
  end

endmodule
