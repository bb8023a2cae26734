// Directed and random unit tests of l2c_bank with a model of the top and the memory fabric
module tb_bank;

    parameter int DEPTH = 4;
    parameter int RANDOM_COMMANDS = 3000;

    localparam logic [1:0] OP_LOAD = 2'd0;
    localparam logic [1:0] OP_STORE = 2'd1;
    localparam logic [1:0] OP_FLUSH = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    logic         clk;
    logic         rst_n;
    logic [3:0]   scan_out;
    logic         init_done;
    logic         cmd_valid;
    logic [1:0]   cmd_op;
    logic [2:0]   cmd_core;
    logic [5:0]   cmd_tag;
    logic [30:0]  cmd_line;
    logic [1:0]   cmd_beat;
    logic         cmd_half;
    logic [127:0] cmd_data;
    logic [15:0]  cmd_mask;
    logic         cmd_credit;
    logic         fill_valid;
    logic [2:0]   fill_dest;
    logic [5:0]   fill_tag;
    logic [1:0]   fill_beat;
    logic         fill_ack;
    logic         fill_err;
    logic [255:0] fill_data;
    logic         wb_valid;
    logic         wb_ready;
    logic [1:0]   wb_err;
    logic         mreq_valid;
    logic         mreq_ready;
    logic         mreq_write;
    logic [30:0]  mreq_line;
    logic         mreq_miss;
    logic         wb_pending;
    logic [1:0]   rf_avail;
    logic         rf_req;
    logic         rf_req_miss;
    logic         rf_valid;
    logic [2:0]   rf_beat;
    logic [127:0] rf_data;
    logic         rf_err;
    logic         csr_req;
    logic         csr_write;
    logic [2:0]   csr_addr;
    logic [31:0]  csr_wdata;
    logic         csr_ack;
    logic [31:0]  csr_rdata;

    l2c_bank #(
        .REQ_QUEUE_DEPTH (DEPTH)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out),
        .init_done   (init_done),
        .cmd_valid   (cmd_valid),
        .cmd_op      (cmd_op),
        .cmd_core    (cmd_core),
        .cmd_tag     (cmd_tag),
        .cmd_line    (cmd_line),
        .cmd_beat    (cmd_beat),
        .cmd_half    (cmd_half),
        .cmd_data    (cmd_data),
        .cmd_mask    (cmd_mask),
        .cmd_credit  (cmd_credit),
        .fill_valid  (fill_valid),
        .fill_dest   (fill_dest),
        .fill_tag    (fill_tag),
        .fill_beat   (fill_beat),
        .fill_ack    (fill_ack),
        .fill_err    (fill_err),
        .fill_data   (fill_data),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_err      (wb_err),
        .mreq_valid  (mreq_valid),
        .mreq_ready  (mreq_ready),
        .mreq_write  (mreq_write),
        .mreq_line   (mreq_line),
        .mreq_miss   (mreq_miss),
        .wb_pending  (wb_pending),
        .rf_avail    (rf_avail),
        .rf_req      (rf_req),
        .rf_req_miss (rf_req_miss),
        .rf_valid    (rf_valid),
        .rf_beat     (rf_beat),
        .rf_data     (rf_data),
        .rf_err      (rf_err),
        .csr_req     (csr_req),
        .csr_write   (csr_write),
        .csr_addr    (csr_addr),
        .csr_wdata   (csr_wdata),
        .csr_ack     (csr_ack),
        .csr_rdata   (csr_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = !clk;
    end

    int cycle;
    int failures;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL @%0d %s", cycle, message);
        end
    endtask

    // Fabric behaviour, changed by the tests
    int ready_percent = 100;
    int memory_latency = 20;
    int refill_delay = 2;

    // Memory contents and the architectural view of every line
    logic [1023:0] memory [logic [30:0]];
    logic [7:0]    memory_poison [logic [30:0]];
    logic [1023:0] expected [logic [30:0]];

    function automatic logic [1023:0] initial_line(input logic [30:0] line);
        logic [1023:0] value;
        for (int word = 0; word < 32; word++) begin
            value[32*word +: 32] = {line[23:0], 8'(word)} ^ 32'h5a5a0000;
        end
        return value;
    endfunction

    function automatic logic [1023:0] memory_line(input logic [30:0] line);
        if (!memory.exists(line)) begin
            memory[line] = initial_line(line);
            memory_poison[line] = 8'd0;
        end
        return memory[line];
    endfunction

    function automatic logic [1023:0] expected_line(input logic [30:0] line);
        if (!expected.exists(line)) begin
            expected[line] = initial_line(line);
        end
        return expected[line];
    endfunction

    // Memory requests
    typedef struct packed {
        logic [30:0] line;
        logic        miss;
        int          due;
    } read_t;

    read_t         reads [$];
    logic [30:0]   writeback_lines [$];
    int            writeback_rows;
    logic [1023:0] writeback_data;
    logic [7:0]    writeback_poison;
    int            writeback_half;
    int            pending_lines;
    int            pending_release [$];
    int            write_requests;
    int            read_requests;
    logic [1023:0] refill_buffer [2];
    logic [7:0]    refill_poison [2];
    int            refill_count;
    int            refill_beat_index;
    int            refill_wait;
    logic          refill_miss;
    logic          refill_running;
    logic          last_request_write;
    logic [30:0]   last_write_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            mreq_ready <= 1'b0;
            wb_ready <= 1'b0;
            wb_pending <= 1'b0;
            rf_avail <= 2'd0;
            rf_valid <= 1'b0;
            reads.delete();
            writeback_lines.delete();
            writeback_rows = 0;
            writeback_half = 0;
            pending_lines = 0;
            pending_release.delete();
            refill_running = 1'b0;
            refill_wait = 0;
        end else begin
            mreq_ready <= ($urandom_range(99, 0) < ready_percent);

            // Requests
            if (mreq_valid && mreq_ready) begin
                if (mreq_write) begin
                    writeback_lines.push_back(mreq_line);
                    pending_lines++;
                    write_requests++;
                    last_request_write = 1'b1;
                    last_write_line = mreq_line;
                end else begin
                    read_t request;
                    request.line = mreq_line;
                    request.miss = mreq_miss;
                    request.due = cycle + memory_latency + $urandom_range(memory_latency, 0);
                    reads.push_back(request);
                    read_requests++;
                    foreach (writeback_lines[index]) begin
                        if (writeback_lines[index] == mreq_line && index > 0) begin
                            fail("read request overtakes a writeback of its line");
                        end
                    end
                end
            end

            // Writeback rows: half 0 in one cycle, half 1 with wb_ready in a later one
            if (wb_valid && wb_ready) begin
                writeback_data[256*writeback_rows +: 256] = fill_data;
                writeback_poison[2*writeback_rows +: 2] = wb_err;
                writeback_rows++;
                wb_ready <= 1'b0;
                writeback_half = 0;
                if (writeback_lines.size() == 0) begin
                    fail("writeback row without a write request");
                end else if (writeback_rows == 4) begin
                    memory[writeback_lines[0]] = writeback_data;
                    memory_poison[writeback_lines[0]] = writeback_poison;
                    void'(writeback_lines.pop_front());
                    writeback_rows = 0;
                    pending_release.push_back(cycle + $urandom_range(6, 1));
                end
            end else if (wb_valid && !wb_ready) begin
                if (writeback_half == 1) begin
                    wb_ready <= 1'b1;
                end else if ($urandom_range(3, 0) != 0) begin
                    writeback_half = 1;
                end
            end
            if (fill_valid && wb_valid) begin
                fail("fill_valid and wb_valid together");
            end

            // wb_pending rises with the accepted write and falls after the last beat is sent
            if (pending_release.size() > 0 && pending_release[0] <= cycle) begin
                void'(pending_release.pop_front());
                pending_lines--;
            end
            wb_pending <= (pending_lines > 0) || (mreq_valid && mreq_ready && mreq_write);

            // Refill data becomes available once no older writeback of the line is open
            if (reads.size() > 0 && reads[0].due <= cycle) begin
                logic blocked;
                blocked = 1'b0;
                foreach (writeback_lines[index]) begin
                    if (writeback_lines[index] == reads[0].line) begin
                        blocked = 1'b1;
                    end
                end
                if (!blocked) begin
                    refill_buffer[reads[0].miss] = memory_line(reads[0].line);
                    refill_poison[reads[0].miss] = memory_poison[reads[0].line];
                    rf_avail[reads[0].miss] <= 1'b1;
                    void'(reads.pop_front());
                end
            end

            // Refill lines on request
            rf_valid <= 1'b0;
            if (refill_running) begin
                rf_valid <= 1'b1;
                rf_beat <= 3'(refill_beat_index);
                rf_data <= refill_buffer[refill_miss][128*refill_beat_index +: 128];
                rf_err <= refill_poison[refill_miss][refill_beat_index];
                if (refill_beat_index == 0) begin
                    rf_avail[refill_miss] <= 1'b0;
                end
                refill_beat_index++;
                if (refill_beat_index == 8) begin
                    refill_running = 1'b0;
                    refill_count++;
                end
            end else if (rf_req && !rf_valid) begin
                if (!rf_avail[rf_req_miss]) begin
                    fail("rf_req for a miss whose refill is not available");
                end
                if (refill_wait >= refill_delay) begin
                    refill_running = 1'b1;
                    refill_miss = rf_req_miss;
                    refill_beat_index = 0;
                    refill_wait = 0;
                end else begin
                    refill_wait++;
                end
            end
        end
    end

    // Commands and credits
    typedef struct packed {
        logic [1:0]    op;
        logic [30:0]   line;
        logic [1:0]    beat;
        logic          half;
        logic [127:0]  data;
        logic [15:0]   mask;
        logic          check_data;
        logic          want_err;
        logic [3:0]    err_beats;
        logic [1023:0] snapshot;
        int            sent;
        int            beats;
        int            last_beat_cycle;
    } command_t;

    command_t     outstanding [int];
    command_t     to_send [$];
    int           credits;
    int           next_id;
    int           responses;
    int           first_beat_cycle;
    int           first_beat_cycles [$];
    int           last_sent_cycle;

    function automatic void enqueue(input logic [1:0] op, input logic [30:0] line, input logic [1:0] beat,
                                    input logic half, input logic [127:0] data, input logic [15:0] mask);
        command_t command;
        command.op = op;
        command.line = line;
        command.beat = beat;
        command.half = half;
        command.data = data;
        command.mask = mask;
        command.check_data = 1'b1;
        command.want_err = op == OP_RESERVED;
        command.err_beats = 4'd0;
        command.beats = 0;
        to_send.push_back(command);
    endfunction

    always @(posedge clk) begin
        if (!rst_n || !init_done) begin
            cmd_valid <= 1'b0;
            credits = DEPTH;
        end else begin
            if (cmd_credit) begin
                credits++;
            end
            cmd_valid <= 1'b0;
            if (to_send.size() > 0 && credits > 0 && !outstanding.exists(next_id % 512)) begin
                command_t command;
                logic [1023:0] line_value;
                command = to_send.pop_front();
                line_value = expected_line(command.line);
                if (command.op == OP_STORE) begin
                    for (int byte_index = 0; byte_index < 16; byte_index++) begin
                        if (command.mask[byte_index]) begin
                            line_value[256*command.beat + 128*command.half + 8*byte_index +: 8] = command.data[8*byte_index +: 8];
                        end
                    end
                    expected[command.line] = line_value;
                end
                command.snapshot = line_value;
                command.sent = cycle;
                outstanding[next_id % 512] = command;
                credits--;
                cmd_valid <= 1'b1;
                cmd_op <= command.op;
                cmd_core <= 3'((next_id % 512) / 64);
                cmd_tag <= 6'(next_id % 64);
                cmd_line <= command.line;
                cmd_beat <= command.beat;
                cmd_half <= command.half;
                cmd_data <= command.data;
                cmd_mask <= command.mask;
                next_id++;
                last_sent_cycle = cycle;
            end
            if (credits < 0 || credits > DEPTH) begin
                fail($sformatf("credit count %0d out of range", credits));
            end
        end
    end

    // Responses
    always @(posedge clk) begin
        if (rst_n && fill_valid) begin
            int id;
            id = {fill_dest, fill_tag};
            if (!outstanding.exists(id)) begin
                fail($sformatf("response for id %0d that is not outstanding", id));
            end else begin
                command_t command;
                command = outstanding[id];
                if (command.beats == 0) begin
                    first_beat_cycle = cycle;
                    first_beat_cycles.push_back(cycle);
                end
                if (command.op == OP_LOAD && !fill_ack) begin
                    if (fill_beat != 2'(command.beats)) begin
                        fail($sformatf("id %0d beat %0d, expected %0d", id, fill_beat, command.beats));
                    end
                    if (command.beats > 0 && command.last_beat_cycle != cycle - 1) begin
                        fail($sformatf("id %0d beats not on consecutive cycles", id));
                    end
                    if (command.check_data && fill_data !== command.snapshot[256*fill_beat +: 256]) begin
                        fail($sformatf("id %0d line %h beat %0d data\n  got  %h\n  want %h", id, command.line, fill_beat,
                                       fill_data, command.snapshot[256*fill_beat +: 256]));
                    end
                    if (command.check_data && fill_err !== command.err_beats[fill_beat]) begin
                        fail($sformatf("id %0d beat %0d err %b", id, fill_beat, fill_err));
                    end
                    command.beats++;
                    command.last_beat_cycle = cycle;
                    outstanding[id] = command;
                    if (command.beats == 4) begin
                        outstanding.delete(id);
                        responses++;
                    end
                end else begin
                    if (!fill_ack || fill_beat != 2'd0 || fill_data != 256'd0) begin
                        fail($sformatf("id %0d op %0d bad acknowledgement beat", id, command.op));
                    end
                    if (command.op == OP_LOAD && !fill_err) begin
                        fail($sformatf("id %0d load acknowledged without err", id));
                    end
                    if (command.check_data && fill_err !== command.want_err) begin
                        fail($sformatf("id %0d op %0d ack err %b", id, command.op, fill_err));
                    end
                    if (command.op == OP_FLUSH && (pending_lines != 0 || writeback_lines.size() != 0)) begin
                        fail($sformatf("id %0d flush acknowledged with a writeback still open", id));
                    end
                    outstanding.delete(id);
                    responses++;
                end
            end
        end
    end

    // Register port
    task automatic register_access(input logic write, input logic [2:0] address, input logic [31:0] value,
                                   output logic [31:0] read_value);
        @(posedge clk);
        csr_req <= 1'b1;
        csr_write <= write;
        csr_addr <= address;
        csr_wdata <= value;
        do begin
            @(posedge clk);
        end while (!csr_ack);
        read_value = csr_rdata;
        csr_req <= 1'b0;
    endtask

    task automatic register_write(input logic [2:0] address, input logic [31:0] value);
        logic [31:0] unused;
        register_access(1'b1, address, value, unused);
    endtask

    task automatic register_read(input logic [2:0] address, output logic [31:0] value);
        register_access(1'b0, address, 32'd0, value);
    endtask

    task automatic drain(input int limit);
        int start;
        start = cycle;
        while ((to_send.size() > 0 || outstanding.size() > 0) && cycle - start < limit) begin
            @(posedge clk);
        end
        if (to_send.size() > 0 || outstanding.size() > 0) begin
            fail($sformatf("%0d commands unanswered after %0d cycles", to_send.size() + outstanding.size(), limit));
            foreach (outstanding[id]) begin
                $display("  outstanding id %0d op %0d line %h sent @%0d", id, outstanding[id].op, outstanding[id].line, outstanding[id].sent);
            end
        end
        repeat (4) @(posedge clk);
    endtask

    function automatic logic [30:0] line_of(input int tag_value, input int set);
        return {25'(tag_value), 6'(set)};
    endfunction

    // Tag clear timing
    int reset_high_edge;
    int clear_first_edge;
    int clear_last_edge;
    int clear_writes;
    int init_done_edge;
    logic rst_n_sampled;

    always @(posedge clk) begin
        rst_n_sampled <= rst_n;
        if (rst_n && !rst_n_sampled) begin
            reset_high_edge = cycle;
            clear_writes = 0;
        end
        if (dut.tag_write == 4'hf && dut.tag_enable == 4'hf && dut.tag_write_data == 28'd0 && !init_done && rst_n) begin
            if (dut.tag_address == 6'd0) begin
                clear_first_edge = cycle;
            end
            if (dut.tag_address == 6'd63) begin
                clear_last_edge = cycle;
            end
            clear_writes++;
        end
        if (init_done && init_done_edge == 0) begin
            init_done_edge = cycle - 1;
        end
    end

    task automatic reset_bank();
        rst_n <= 1'b0;
        // Beats from before the reset can still show for two edges.
        repeat (3) @(posedge clk);
        outstanding.delete();
        to_send.delete();
        repeat (2) @(posedge clk);
        init_done_edge = 0;
        rst_n <= 1'b1;
        while (!init_done) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
        expected.delete();
        memory.delete();
        memory_poison.delete();
    endtask

    logic [31:0] value;
    logic [31:0] csr_value;
    int          start_cycle;
    int          writes_before;

    initial begin
        failures = 0;
        cycle = 0;
        next_id = 0;
        responses = 0;
        write_requests = 0;
        read_requests = 0;
        refill_count = 0;
        csr_req = 1'b0;
        csr_write = 1'b0;
        csr_addr = 3'd0;
        csr_wdata = 32'd0;
        cmd_valid = 1'b0;
        rst_n = 1'b0;
        rf_valid = 1'b0;
        rf_avail = 2'd0;

        // Tag clear: set 0 at X+2, set 63 at X+65, init_done from X+65
        reset_bank();
        $display("tag clear: rst_n high at edge %0d, set 0 written at %0d, set 63 at %0d, %0d writes, init_done set at %0d",
                 reset_high_edge, clear_first_edge, clear_last_edge, clear_writes, init_done_edge);
        if (clear_first_edge != reset_high_edge + 2 || clear_last_edge != reset_high_edge + 65 || clear_writes != 64
            || init_done_edge != reset_high_edge + 65) begin
            fail("tag clear timing");
        end

        // Load miss, refill and replay
        enqueue(OP_LOAD, line_of(1, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);
        if (read_requests != 1 || refill_count != 1) begin
            fail($sformatf("load miss: %0d reads, %0d refills", read_requests, refill_count));
        end

        // Load hit latency: command sampled at edge N, first beat sampled at edge N+4
        repeat (5) @(posedge clk);
        enqueue(OP_LOAD, line_of(1, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(100);
        $display("load hit: command sampled at edge %0d, first beat sampled at edge %0d", last_sent_cycle + 1, first_beat_cycle);
        if (first_beat_cycle != last_sent_cycle + 1 + 4) begin
            fail("load hit latency");
        end

        // Store then load, both halves of one beat back to back
        enqueue(OP_STORE, line_of(1, 5), 2'd2, 1'b0, {16{8'ha1}}, 16'h00f0);
        enqueue(OP_STORE, line_of(1, 5), 2'd2, 1'b1, {16{8'hb2}}, 16'hff01);
        enqueue(OP_LOAD, line_of(1, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(200);

        // Store miss
        enqueue(OP_STORE, line_of(2, 5), 2'd3, 1'b1, {4{32'hcafe0001}}, 16'hffff);
        enqueue(OP_LOAD, line_of(2, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);

        // Dirty eviction: fill set 5 and miss once more
        writes_before = write_requests;
        for (int tag_value = 3; tag_value < 8; tag_value++) begin
            enqueue(OP_STORE, line_of(tag_value, 5), 2'd1, 1'b0, {4{32'(tag_value)}}, 16'h0f0f);
        end
        for (int tag_value = 1; tag_value < 8; tag_value++) begin
            enqueue(OP_LOAD, line_of(tag_value, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        end
        drain(3000);
        $display("dirty eviction: %0d writebacks", write_requests - writes_before);
        if (write_requests == writes_before) begin
            fail("no writeback of a dirty victim");
        end

        // Flush of a dirty line, then a load that refills it from memory
        enqueue(OP_STORE, line_of(9, 7), 2'd0, 1'b0, {16{8'h77}}, 16'hffff);
        enqueue(OP_FLUSH, line_of(9, 7), 2'd0, 1'b0, 128'd0, 16'd0);
        enqueue(OP_LOAD, line_of(9, 7), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(1000);
        if (memory_line(line_of(9, 7)) !== expected_line(line_of(9, 7))) begin
            fail("flushed line not in memory");
        end

        // Flush of a clean line and of a missing line, reserved opcode
        enqueue(OP_FLUSH, line_of(9, 7), 2'd0, 1'b0, 128'd0, 16'd0);
        enqueue(OP_FLUSH, line_of(10, 7), 2'd0, 1'b0, 128'd0, 16'd0);
        enqueue(OP_RESERVED, line_of(10, 7), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);

        // Queue depth: more back-to-back hits than the queue holds, one line every four cycles
        enqueue(OP_LOAD, line_of(1, 40), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);
        first_beat_cycles.delete();
        for (int index = 0; index < 12; index++) begin
            enqueue(OP_LOAD, line_of(1, 40), 2'd0, 1'b0, 128'd0, 16'd0);
        end
        drain(200);
        $display("12 hits: first beats from edge %0d to %0d", first_beat_cycles[0], first_beat_cycles[11]);
        if (first_beat_cycles[11] - first_beat_cycles[0] != 44) begin
            fail("back-to-back hits not one line every four cycles");
        end

        // Single-bit injection on a store, read back corrected and counted
        register_write(3'd2, 32'd0);
        register_write(3'd5, 32'h8000_0004);
        enqueue(OP_STORE, line_of(1, 5), 2'd1, 1'b1, {16{8'h3c}}, 16'h0003);
        drain(200);
        register_read(3'd5, value);
        if (value[31]) begin
            fail("injection still armed after a store");
        end
        enqueue(OP_LOAD, line_of(1, 5), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(200);
        register_read(3'd2, value);
        $display("single-bit injection: ERR_COUNT %h", value);
        if (value != 32'h0000_0001) begin
            fail("corrected count after single-bit injection");
        end

        // Double-bit injection on word 1 of half 0, partial store over it, full overwrite of word 0
        register_write(3'd5, 32'h8000_0105);
        enqueue(OP_STORE, line_of(1, 5), 2'd2, 1'b0, {16{8'h11}}, 16'h0001);
        drain(200);
        begin
            command_t command;
            enqueue(OP_LOAD, line_of(1, 5), 2'd0, 1'b0, 128'd0, 16'd0);
            command = to_send.pop_back();
            command.check_data = 1'b0;
            to_send.push_back(command);
        end
        drain(200);
        register_read(3'd2, value);
        $display("double-bit injection: ERR_COUNT %h", value);
        if (value[31:16] != 16'd1) begin
            fail("uncorrectable count after double-bit injection");
        end
        register_read(3'd4, value);
        $display("ERR_LOG_INFO %h", value);
        if (value[16] || value[13:12] != 2'd1 || value[11:10] != 2'd2) begin
            fail("error log after double-bit injection");
        end
        enqueue(OP_STORE, line_of(1, 5), 2'd2, 1'b0, {16{8'h22}}, 16'h0f00);
        to_send[to_send.size()-1].want_err = 1'b1;
        enqueue(OP_STORE, line_of(1, 5), 2'd2, 1'b0, {16{8'h33}}, 16'hff00);
        drain(200);

        // Tag parity injection on the store that sets the dirty bit, then a load
        register_write(3'd3, 32'd0);
        enqueue(OP_LOAD, line_of(20, 9), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);
        register_write(3'd5, 32'h8000_0200);
        enqueue(OP_STORE, line_of(20, 9), 2'd0, 1'b0, {16{8'h55}}, 16'hffff);
        drain(200);
        enqueue(OP_LOAD, line_of(20, 9), 2'd0, 1'b0, 128'd0, 16'd0);
        to_send[to_send.size()-1].want_err = 1'b1;
        to_send[to_send.size()-1].check_data = 1'b0;
        drain(200);
        register_read(3'd4, value);
        $display("tag parity: ERR_LOG_INFO %h", value);
        if (!value[16]) begin
            fail("tag parity error not logged");
        end
        // The dirty data is lost, so the line reads from memory again.
        expected[line_of(20, 9)] = memory_line(line_of(20, 9));
        enqueue(OP_LOAD, line_of(20, 9), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);

        // Poisoned word written back by a flush, refilled with rf_err and loaded
        register_write(3'd2, 32'd0);
        enqueue(OP_LOAD, line_of(40, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);
        register_write(3'd5, 32'h8000_0105);
        enqueue(OP_STORE, line_of(40, 3), 2'd0, 1'b1, {16{8'h44}}, 16'h0001);
        enqueue(OP_FLUSH, line_of(40, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        to_send[to_send.size()-1].want_err = 1'b1;
        drain(1000);
        $display("poisoned writeback: memory marks %b", memory_poison[line_of(40, 3)]);
        if (memory_poison[line_of(40, 3)] != 8'b0000_0010) begin
            fail("wb_err of the poisoned row");
        end
        enqueue(OP_LOAD, line_of(40, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        to_send[to_send.size()-1].err_beats = 4'b0001;
        drain(500);
        register_read(3'd2, value);
        $display("poisoned refill: ERR_COUNT %h", value);
        if (value[31:16] != 16'd3) begin
            fail("uncorrectable count of writeback and poisoned refill");
        end

        // Flush that finds a tag parity error
        enqueue(OP_LOAD, line_of(41, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);
        register_write(3'd5, 32'h8000_0200);
        enqueue(OP_STORE, line_of(41, 3), 2'd1, 1'b0, {16{8'h66}}, 16'h00ff);
        enqueue(OP_FLUSH, line_of(41, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        to_send[to_send.size()-1].want_err = 1'b1;
        drain(500);
        expected[line_of(41, 3)] = memory_line(line_of(41, 3));
        enqueue(OP_LOAD, line_of(41, 3), 2'd0, 1'b0, 128'd0, 16'd0);
        drain(500);

        // Way disable: refused write, then a sweep of way 1
        register_write(3'd0, 32'h0000_000f);
        register_read(3'd1, value);
        if (!value[0]) begin
            fail("refused write not flagged");
        end
        register_write(3'd1, 32'h1);
        for (int tag_value = 30; tag_value < 34; tag_value++) begin
            enqueue(OP_STORE, line_of(tag_value, 12), 2'd0, 1'b1, {4{32'(tag_value)}}, 16'hffff);
        end
        drain(2000);
        for (int tag_value = 60; tag_value < 64; tag_value++) begin
            enqueue(OP_LOAD, line_of(tag_value, 50), 2'd0, 1'b0, 128'd0, 16'd0);
        end
        drain(2000);
        register_write(3'd5, 32'h8000_0200);
        enqueue(OP_STORE, line_of(61, 50), 2'd0, 1'b0, {16{8'h99}}, 16'hffff);
        drain(200);
        expected[line_of(61, 50)] = memory_line(line_of(61, 50));
        register_write(3'd2, 32'd0);
        writes_before = write_requests;
        register_write(3'd0, 32'h0000_0002);
        start_cycle = cycle;
        do begin
            register_read(3'd1, value);
        end while (value[7:4] != 4'b0010 && cycle - start_cycle < 5000);
        $display("sweep of way 1: %0d cycles, %0d writebacks, STATUS %h", cycle - start_cycle, write_requests - writes_before, value);
        if (value[7:4] != 4'b0010 || write_requests == writes_before) begin
            fail("sweep of way 1");
        end
        register_read(3'd2, value);
        register_read(3'd4, csr_value);
        $display("sweep over a bad tag: ERR_COUNT %h ERR_LOG_INFO %h", value, csr_value);
        if (value[31:16] != 16'd1 || csr_value != 32'h0001_0100) begin
            fail("sweep of a way with bad tag parity");
        end
        for (int tag_value = 30; tag_value < 36; tag_value++) begin
            enqueue(OP_LOAD, line_of(tag_value, 12), 2'd0, 1'b0, 128'd0, 16'd0);
        end
        for (int tag_value = 60; tag_value < 64; tag_value++) begin
            enqueue(OP_LOAD, line_of(tag_value, 50), 2'd0, 1'b0, 128'd0, 16'd0);
        end
        drain(3000);
        register_write(3'd0, 32'h0000_0000);

        // Random traffic over a few sets
        register_write(3'd2, 32'd0);
        ready_percent = 70;
        for (int index = 0; index < RANDOM_COMMANDS; index++) begin
            logic [1:0] op;
            int pick;
            pick = $urandom_range(99, 0);
            op = pick < 55 ? OP_LOAD : (pick < 93 ? OP_STORE : OP_FLUSH);
            enqueue(op, line_of($urandom_range(7, 0), $urandom_range(2, 0) * 21), 2'($urandom), 1'($urandom),
                    {$urandom, $urandom, $urandom, $urandom}, 16'($urandom));
            if (index % 500 == 250) begin
                register_write(3'd0, 32'(1 << $urandom_range(3, 0)));
            end
            if (index % 500 == 400) begin
                register_write(3'd0, 32'd0);
            end
            if (to_send.size() > 40) begin
                while (to_send.size() > 10) begin
                    @(posedge clk);
                end
            end
        end
        drain(20000);
        register_read(3'd2, value);
        if (value != 32'd0) begin
            fail($sformatf("error counts %h after clean random traffic", value));
        end
        $display("random traffic: %0d responses, %0d writebacks, %0d reads", responses, write_requests, read_requests);

        // Reset in mid-traffic, then traffic from the first cycle after the tag clear
        for (int index = 0; index < 200; index++) begin
            enqueue(2'($urandom_range(1, 0)), line_of($urandom_range(7, 0), $urandom_range(3, 0)), 2'($urandom), 1'($urandom),
                    {$urandom, $urandom, $urandom, $urandom}, 16'($urandom));
        end
        repeat (150) @(posedge clk);
        $display("reset with %0d commands queued and %0d outstanding, %0d writebacks open", to_send.size(), outstanding.size(),
                 writeback_lines.size());
        reset_bank();
        if (clear_writes != 64 || init_done_edge != reset_high_edge + 65) begin
            fail("tag clear after a reset in mid-traffic");
        end
        for (int index = 0; index < 300; index++) begin
            enqueue(2'($urandom_range(2, 0)), line_of($urandom_range(7, 0), $urandom_range(3, 0)), 2'($urandom), 1'($urandom),
                    {$urandom, $urandom, $urandom, $urandom}, 16'($urandom));
        end
        drain(40000);

        if (failures == 0) begin
            $display("PASS tb_bank (depth %0d)", DEPTH);
        end else begin
            $display("FAIL tb_bank: %0d failures", failures);
        end
        $finish;
    end

    always @(posedge clk) begin
        if ($test$plusargs("trace")) begin
            $display("@%0d issue %0d cmd_valid %b credit %b head %b res %b lookup %b select %b fill %b", cycle, dut.u_pipeline.issue,
                     cmd_valid, cmd_credit, dut.head_valid, dut.u_pipeline.reserved, dut.u_pipeline.lookup_valid, dut.u_pipeline.select_valid, fill_valid);
        end
    end

    initial begin
        #4000000;
        $display("FAIL tb_bank: timeout");
        $finish;
    end

endmodule
