// Issue, any_lookup, select and correct stages of the bank
//
// Issue picks one SRAM operation per cycle by fixed priority, and the SRAMs
// are read or written on the next edge (any_lookup). The select stage compares
// the tags and registers the raw beat of the hit way, and the correct stage
// decodes it into the fill register, builds store merges and tag updates,
// and allocates miss registers. A any_lookup reserves the slot three edges later
// for its own write, and a load also the three slots of its beats 1 to 3.
module l2c_bank_pipeline #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic          clk,
    input  logic          reset_n,
    input  logic          reset_out_n,
    output logic          init_done,

    // Command queue
    input  logic          head_valid,
    input  logic [7:0]    head_key,
    output logic          head_held,
    input  logic          queue_valid,
    input  logic [1:0]    queue_op,
    input  logic [2:0]    queue_core,
    input  logic [5:0]    queue_tag,
    input  logic [30:0]   queue_line,
    input  logic [1:0]    queue_beat,
    input  logic          queue_half,
    input  logic [127:0]  queue_data,
    input  logic [15:0]   queue_mask,
    output logic          queue_pop,
    input  logic [QUEUE_DEPTH-1:0][7:0] entry_key,
    output logic [QUEUE_DEPTH-1:0]      entry_held,
    output logic          cmd_credit,

    // SRAMs
    output logic [7:0]    data_enable,
    output logic [7:0]    data_write,
    output logic [7:0]    row_address,
    output logic [127:0]  data_write_data,
    input  logic [1023:0] data_read_data,
    output logic [3:0]    ecc_enable,
    output logic [3:0]    ecc_write,
    output logic [31:0]   ecc_write_data,
    input  logic [127:0]  ecc_read_data,
    output logic [3:0]    tag_enable,
    output logic [3:0]    tag_write,
    output logic [5:0]    tag_address,
    output logic [27:0]   tag_write_data,
    input  logic [111:0]  tag_read_data,

    // Fill register
    output logic          fill_valid,
    output logic [2:0]    fill_dest,
    output logic [5:0]    fill_tag,
    output logic [1:0]    fill_beat,
    output logic          fill_ack,
    output logic          fill_err,
    output logic [255:0]  fill_data,
    output logic          wb_valid,
    output logic [1:0]    wb_err,
    input  logic          wb_ready,
    input  logic          wb_pending,

    // Miss registers
    output logic          alloc,
    output logic          alloc_index,
    output logic          alloc_store,
    output logic [2:0]    alloc_core,
    output logic [5:0]    alloc_tag,
    output logic [30:0]   alloc_line,
    output logic [1:0]    alloc_beat,
    output logic          alloc_half,
    output logic [127:0]  alloc_data,
    output logic [15:0]   alloc_mask,
    output logic [1:0]    alloc_way,
    output logic          alloc_dirty,
    output logic [24:0]   alloc_victim_tag,
    output logic          release_miss,
    output logic          release_index,
    input  logic [1:0]    miss_valid,
    input  logic [11:0]   miss_set,
    input  logic [3:0]    miss_way,
    input  logic          replay_valid,
    input  logic          replay_index,
    input  logic          replay_store,
    input  logic [2:0]    replay_core,
    input  logic [5:0]    replay_tag,
    input  logic [30:0]   replay_line,
    input  logic [1:0]    replay_beat,
    input  logic          replay_half,
    input  logic [127:0]  replay_data,
    input  logic [15:0]   replay_mask,
    output logic          replay_issue,

    // Writeback engine
    output logic          flush_writeback,
    output logic [30:0]   flush_writeback_line,
    output logic [1:0]    flush_writeback_way,
    input  logic          flush_writeback_done,
    output logic          sweep_writeback,
    output logic [30:0]   sweep_writeback_line,
    output logic [1:0]    sweep_writeback_way,
    input  logic          sweep_writeback_done,
    input  logic          row_request,
    input  logic [30:0]   row_line,
    input  logic [1:0]    row_way,
    input  logic [1:0]    row_index,
    input  logic          row_flush,
    output logic          row_issue,
    input  logic          rows_active,
    input  logic          mreq_write_busy,
    output logic          hold_writes,

    // Refill
    output logic          pipeline_idle,
    input  logic          refill_block,
    input  logic          refill_write,
    input  logic [2:0]    refill_beat,
    input  logic [127:0]  refill_data,
    input  logic          refill_error,
    input  logic [1:0]    refill_way,
    input  logic [5:0]    refill_set,
    input  logic [24:0]   refill_tag,

    // Register block
    input  logic [3:0]    way_disable,
    input  logic [3:0]    way_swept,
    output logic          sweep_active,
    output logic          sweep_finish,
    output logic [1:0]    sweep_finish_way,
    input  logic          inject_armed,
    input  logic [7:0]    inject_mask,
    input  logic          inject_word,
    input  logic          inject_tag,
    output logic          inject_applied,
    output logic [3:0]    event_corrected,
    output logic [3:0]    event_uncorrectable,
    output logic          event_log,
    output logic [30:0]   event_line,
    output logic [16:0]   event_info
);

    localparam logic [1:0] OP_LOAD = 2'd0;
    localparam logic [1:0] OP_STORE = 2'd1;
    localparam logic [1:0] OP_FLUSH = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    // Operations that travel down the pipeline
    localparam logic [2:0] KIND_LOOKUP = 3'd0;
    localparam logic [2:0] KIND_BEAT = 3'd1;
    localparam logic [2:0] KIND_ROW = 3'd2;
    localparam logic [2:0] KIND_SWEEP = 3'd3;
    localparam logic [2:0] KIND_ACK = 3'd4;

    // Issue choices
    localparam logic [3:0] ISSUE_NONE = 4'd0;
    localparam logic [3:0] ISSUE_CLEAR = 4'd1;
    localparam logic [3:0] ISSUE_REFILL = 4'd2;
    localparam logic [3:0] ISSUE_WRITE = 4'd3;
    localparam logic [3:0] ISSUE_BEAT = 4'd4;
    localparam logic [3:0] ISSUE_ROW = 4'd5;
    localparam logic [3:0] ISSUE_REPLAY = 4'd6;
    localparam logic [3:0] ISSUE_ACK = 4'd7;
    localparam logic [3:0] ISSUE_SWEEP = 4'd8;
    localparam logic [3:0] ISSUE_QUEUE = 4'd9;

    localparam logic [1:0] FLUSH_IDLE = 2'd0;
    localparam logic [1:0] FLUSH_LOOKUP = 2'd1;
    localparam logic [1:0] FLUSH_WAIT = 2'd2;
    localparam logic [1:0] FLUSH_DONE = 2'd3;

    localparam logic [1:0] SWEEP_ISSUE = 2'd0;
    localparam logic [1:0] SWEEP_BUSY = 2'd1;
    localparam logic [1:0] SWEEP_WRITEBACK = 2'd2;

    localparam logic [7:0] POISON = 8'h03;

    // Tag clear
    logic         clearing;
    logic [5:0]   clear_set;

    // Issue
    logic [3:0]   issue;
    logic [2:0]   reserved;
    logic         slot_open;
    logic         load_slots_open;
    logic         issue_lookup;
    logic         issue_load;
    logic         issue_pipe;
    logic         replay_wants;
    logic         ack_wants;
    logic         sweep_wants;
    logic         head_may_miss;
    logic         queue_may_miss;
    logic         queue_wants;
    logic         miss_room;
    logic [1:0]   free_misses;
    logic [1:0]   pending_misses;
    logic         replay_hazard;
    logic         sweep_hazard;
    logic         head_hazard;
    logic         queue_hazard;
    logic [5:0]   replay_set;
    logic [5:0]   head_set;
    logic [5:0]   queue_set;

    // Load in progress
    logic         beat_active;
    logic [1:0]   beat_next;
    logic         beat_alive;
    logic [1:0]   beat_way;
    logic [2:0]   beat_core;
    logic [5:0]   beat_tag;
    logic [30:0]  beat_line;
    logic         beat_issue;

    // Lookup stage
    logic         lookup_valid;
    logic [2:0]   lookup_kind;
    logic [1:0]   lookup_op;
    logic         lookup_replay;
    logic         lookup_miss_index;
    logic [2:0]   lookup_core;
    logic [5:0]   lookup_tag;
    logic [30:0]  lookup_line;
    logic [1:0]   lookup_beat;
    logic         lookup_half;
    logic [1:0]   lookup_way;
    logic         lookup_flush_row;
    logic [127:0] lookup_data;
    logic [15:0]  lookup_mask;
    logic         lookup_guard;
    logic         lookup_may_miss;
    logic         lookup_reads_data;

    // Select stage
    logic [3:0]   hit_now;
    logic [3:0]   chosen_way;
    logic [255:0] chosen_data;
    logic [31:0]  chosen_check;
    logic         select_valid;
    logic [2:0]   select_kind;
    logic [1:0]   select_op;
    logic         select_replay;
    logic         select_miss_index;
    logic [2:0]   select_core;
    logic [5:0]   select_tag;
    logic [30:0]  select_line;
    logic [1:0]   select_beat;
    logic         select_half;
    logic [1:0]   select_way;
    logic         select_flush_row;
    logic         select_alive;
    logic [127:0] select_data;
    logic [15:0]  select_mask;
    logic [3:0]   select_hit;
    logic [3:0][27:0]  select_row;
    logic [255:0] select_raw_data;
    logic [31:0]  select_raw_check;
    logic         select_guard;
    logic         select_may_miss;

    // Correct stage
    logic [255:0] corrected;
    logic [3:0]   single;
    logic [3:0]   uncorrectable;
    logic [3:0][7:0]   syndrome;
    logic [3:0]   row_valid;
    logic [3:0]   row_dirty;
    logic [3:0]   row_bad;
    logic [3:0][24:0]  row_tag;
    logic         any_hit;
    logic [1:0]   hit_way;
    logic         parity_error;
    logic [1:0]   victim_way;
    logic         victim_valid;
    logic         victim_dirty;
    logic         any_lookup;
    logic         load_lookup;
    logic         store_lookup;
    logic         flush_lookup;
    logic         reserved_lookup;
    logic         miss_found;
    logic         load_hit;
    logic         store_hit;
    logic         beat_out;
    logic         sweep_op;
    logic [27:0]  sweep_row;
    logic         sweep_bad;
    logic         sweep_valid;
    logic         sweep_dirty;
    logic [127:0] merge_old;
    logic [127:0] merge_data;
    logic [1:0]   merge_poison;
    logic [3:0]   relevant;
    logic [3:0]   counted_single;
    logic [3:0]   counted_uncorrectable;
    logic [3:0]   tag_errors;
    logic         fill_next;
    logic         fill_ack_next;
    logic         fill_err_next;

    // Write slot
    logic         write_valid;
    logic         write_data_valid;
    logic [1:0]   write_way;
    logic         write_half;
    logic [5:0]   write_set;
    logic [1:0]   write_beat;
    logic [127:0] write_data;
    logic [1:0]   write_poison;
    logic [15:0]  write_other;
    logic [3:0]   write_tag_mask;
    logic [26:0]  write_tag_value;
    logic         write_next;
    logic [3:0]   write_tag_mask_next;

    // Write path
    logic [15:0]  codes;
    logic [15:0]  codes_marked;
    logic [1:0]   poison_words;
    logic         data_inject;
    logic         tag_inject;
    logic [15:0]  refill_low_codes;
    logic [26:0]  tag_value;

    // Flush and sweep
    logic [1:0]   flush_phase;
    logic [2:0]   flush_core;
    logic [5:0]   flush_tag;
    logic [5:0]   flush_set;
    logic         flush_error;
    logic         flush_active;
    logic [1:0]   sweep_phase;
    logic [1:0]   sweep_way;
    logic [5:0]   sweep_set;
    logic         sweep_abort;
    logic         sweep_stop;
    logic         sweep_lock;
    logic         sweep_advance;
    logic [3:0]   sweep_candidates;
    logic [3:0]   way_held;

    function automatic logic [1:0] first_one(input logic [2:0] bits);
        if (bits[0]) begin
            first_one = 2'd0;
        end else if (bits[1]) begin
            first_one = 2'd1;
        end else if (bits[2]) begin
            first_one = 2'd2;
        end else begin
            first_one = 2'd3;
        end
    endfunction

    // Tag clear after reset
    assign clearing = reset_n && !init_done;

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            init_done <= 1'b0;
        end else if (clearing && clear_set == 6'd63) begin
            init_done <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_set <= 6'd0;
        end else if (clearing) begin
            clear_set <= clear_set + 6'd1;
        end
    end

    // Issue conditions
    assign slot_open = init_done && !refill_block && !rows_active && !reserved[0];
    assign load_slots_open = !reserved[1] && !reserved[2];

    assign replay_set = replay_line[5:0];
    assign head_set = head_key[5:0];
    assign queue_set = queue_line[5:0];

    // Set interlock: an older any_lookup between its any_lookup and its write, a
    // miss outstanding, the flush in progress or the set being swept.
    assign replay_hazard = (lookup_valid && lookup_guard && lookup_line[5:0] == replay_set)
                        || (select_valid && select_guard && select_line[5:0] == replay_set)
                        || (flush_active && flush_set == replay_set)
                        || (sweep_lock && sweep_set == replay_set)
                        || (miss_valid[!replay_index] && miss_set[6*(!replay_index) +: 6] == replay_set);
    assign sweep_hazard = (lookup_valid && lookup_guard && lookup_line[5:0] == sweep_set)
                       || (select_valid && select_guard && select_line[5:0] == sweep_set)
                       || (flush_active && flush_set == sweep_set)
                       || (miss_valid[0] && miss_set[5:0] == sweep_set)
                       || (miss_valid[1] && miss_set[11:6] == sweep_set);
    // A reserved opcode changes nothing but still waits like any command, so
    // its answer keeps its place behind older requests to the same line.
    assign head_hazard = (lookup_valid && lookup_guard && lookup_line[5:0] == head_set)
                      || (select_valid && select_guard && select_line[5:0] == head_set)
                      || (sweep_lock && sweep_set == head_set)
                      || (miss_valid[0] && miss_set[5:0] == head_set)
                      || (miss_valid[1] && miss_set[11:6] == head_set);
    assign queue_hazard = (lookup_valid && lookup_guard && lookup_line[5:0] == queue_set)
                       || (select_valid && select_guard && select_line[5:0] == queue_set)
                       || (sweep_lock && sweep_set == queue_set)
                       || (miss_valid[0] && miss_set[5:0] == queue_set)
                       || (miss_valid[1] && miss_set[11:6] == queue_set);

    // A load or store issues only while a miss register is sure to be free for it.
    assign free_misses = {1'b0, !miss_valid[0]} + {1'b0, !miss_valid[1]};
    assign pending_misses = {1'b0, lookup_valid && lookup_may_miss} + {1'b0, select_valid && select_may_miss};
    assign miss_room = free_misses > pending_misses;
    assign head_may_miss = head_key[7:6] == OP_LOAD || head_key[7:6] == OP_STORE;
    assign queue_may_miss = queue_op == OP_LOAD || queue_op == OP_STORE;

    // Entries the queue may offer on the next edge
    always_comb begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            entry_held[index] = (lookup_valid && lookup_guard && lookup_line[5:0] == entry_key[index][5:0])
                             || (select_valid && select_guard && select_line[5:0] == entry_key[index][5:0])
                             || (sweep_lock && sweep_set == entry_key[index][5:0])
                             || (miss_valid[0] && miss_set[5:0] == entry_key[index][5:0])
                             || (miss_valid[1] && miss_set[11:6] == entry_key[index][5:0])
                             || (!miss_room && (entry_key[index][7:6] == OP_LOAD || entry_key[index][7:6] == OP_STORE));
        end
    end

    assign replay_wants = replay_valid && !replay_hazard;
    assign ack_wants = flush_phase == FLUSH_WAIT && !wb_pending && !mreq_write_busy;
    assign sweep_wants = sweep_active && sweep_phase == SWEEP_ISSUE && !sweep_stop && !sweep_hazard;
    assign queue_wants = queue_valid && !flush_active && !queue_hazard && (!queue_may_miss || miss_room);

    // The queue offers another command on the next edge while its head is held.
    assign head_held = head_valid && (flush_active || head_hazard || (head_may_miss && !miss_room));

    assign beat_issue = beat_active && (beat_next == 2'd1 || beat_alive);

    // Issue priority
    always_comb begin
        issue = ISSUE_NONE;
        if (clearing) begin
            issue = ISSUE_CLEAR;
        end else if (!init_done) begin
            issue = ISSUE_NONE;
        end else if (refill_write) begin
            issue = ISSUE_REFILL;
        end else if (write_valid) begin
            issue = ISSUE_WRITE;
        end else if (beat_issue) begin
            issue = ISSUE_BEAT;
        end else if (reserved[0] || refill_block) begin
            issue = ISSUE_NONE;
        end else if (row_request) begin
            issue = ISSUE_ROW;
        end else if (!slot_open) begin
            issue = ISSUE_NONE;
        end else if (replay_wants) begin
            if (replay_store || load_slots_open) begin
                issue = ISSUE_REPLAY;
            end
        end else if (ack_wants) begin
            issue = ISSUE_ACK;
        end else if (sweep_wants) begin
            issue = ISSUE_SWEEP;
        end else if (queue_wants) begin
            if (queue_op != OP_LOAD || load_slots_open) begin
                issue = ISSUE_QUEUE;
            end
        end
    end

    assign queue_pop = issue == ISSUE_QUEUE;
    assign replay_issue = issue == ISSUE_REPLAY;
    assign row_issue = issue == ISSUE_ROW;
    assign issue_lookup = (issue == ISSUE_REPLAY) || (issue == ISSUE_QUEUE && queue_op != OP_RESERVED);
    assign issue_load = (issue == ISSUE_REPLAY && !replay_store) || (issue == ISSUE_QUEUE && queue_op == OP_LOAD);
    assign issue_pipe = issue == ISSUE_BEAT
                     || issue == ISSUE_ROW
                     || issue == ISSUE_REPLAY
                     || issue == ISSUE_ACK
                     || issue == ISSUE_SWEEP
                     || issue == ISSUE_QUEUE;

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            cmd_credit <= 1'b0;
        end else begin
            cmd_credit <= issue == ISSUE_QUEUE;
        end
    end

    // Slot reservations
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reserved <= 3'd0;
        end else begin
            reserved[0] <= reserved[1] || issue_load;
            reserved[1] <= reserved[2] || issue_load;
            reserved[2] <= issue_lookup || issue == ISSUE_SWEEP;
        end
    end

    assign pipeline_idle = reserved == 3'd0 && !lookup_valid && !select_valid;

    // Beats 1 to 3 of a load
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_active <= 1'b0;
            beat_next <= 2'd1;
            beat_alive <= 1'b0;
        end else if (issue_load) begin
            beat_active <= 1'b1;
            beat_next <= 2'd1;
            beat_alive <= 1'b0;
        end else begin
            if (beat_active) begin
                beat_next <= beat_next + 2'd1;
                if (beat_next == 2'd3) begin
                    beat_active <= 1'b0;
                end
            end
            if (lookup_valid && lookup_kind == KIND_LOOKUP && lookup_op == OP_LOAD) begin
                beat_alive <= |hit_now;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue == ISSUE_REPLAY) begin
            beat_core <= replay_core;
            beat_tag <= replay_tag;
            beat_line <= replay_line;
        end else if (issue == ISSUE_QUEUE) begin
            beat_core <= queue_core;
            beat_tag <= queue_tag;
            beat_line <= queue_line;
        end
        if (lookup_valid && lookup_kind == KIND_LOOKUP && lookup_op == OP_LOAD) begin
            beat_way <= first_one(hit_now[2:0]);
        end
    end

    // SRAM enables and addresses
    always_comb begin
        data_enable = 8'd0;
        data_write = 8'd0;
        ecc_enable = 4'd0;
        ecc_write = 4'd0;
        tag_enable = 4'd0;
        tag_write = 4'd0;
        row_address = {queue_set, queue_op == OP_STORE ? queue_beat : 2'd0};
        tag_address = queue_set;
        case (issue)
            ISSUE_CLEAR: begin
                tag_enable = 4'hf;
                tag_write = 4'hf;
                tag_address = clear_set;
            end
            ISSUE_REFILL: begin
                data_enable[{refill_way, refill_beat[0]}] = 1'b1;
                data_write[{refill_way, refill_beat[0]}] = 1'b1;
                ecc_enable[refill_way] = refill_beat[0];
                ecc_write[refill_way] = refill_beat[0];
                tag_enable[refill_way] = refill_beat == 3'd7;
                tag_write[refill_way] = refill_beat == 3'd7;
                row_address = {refill_set, refill_beat[2:1]};
                tag_address = refill_set;
            end
            ISSUE_WRITE: begin
                data_enable[{write_way, write_half}] = write_data_valid;
                data_write[{write_way, write_half}] = write_data_valid;
                ecc_enable[write_way] = write_data_valid;
                ecc_write[write_way] = write_data_valid;
                tag_enable = write_tag_mask;
                tag_write = write_tag_mask;
                row_address = {write_set, write_beat};
                tag_address = write_set;
            end
            ISSUE_BEAT: begin
                for (int way = 0; way < 4; way++) begin
                    if (beat_next == 2'd1 || beat_way == 2'(way)) begin
                        data_enable[2*way] = 1'b1;
                        data_enable[2*way+1] = 1'b1;
                        ecc_enable[way] = 1'b1;
                    end
                end
                row_address = {beat_line[5:0], beat_next};
            end
            ISSUE_ROW: begin
                data_enable[{row_way, 1'b0}] = 1'b1;
                data_enable[{row_way, 1'b1}] = 1'b1;
                ecc_enable[row_way] = 1'b1;
                row_address = {row_line[5:0], row_index};
            end
            ISSUE_REPLAY: begin
                tag_enable = 4'hf;
                ecc_enable = 4'hf;
                for (int way = 0; way < 4; way++) begin
                    data_enable[2*way] = !replay_store || !replay_half;
                    data_enable[2*way+1] = !replay_store || replay_half;
                end
                row_address = {replay_set, replay_store ? replay_beat : 2'd0};
                tag_address = replay_set;
            end
            ISSUE_SWEEP: begin
                tag_enable[sweep_way] = 1'b1;
                tag_address = sweep_set;
            end
            ISSUE_QUEUE: begin
                tag_enable = {4{queue_op != OP_RESERVED}};
                ecc_enable = {4{queue_op == OP_LOAD || queue_op == OP_STORE}};
                for (int way = 0; way < 4; way++) begin
                    data_enable[2*way] = queue_op == OP_LOAD || (queue_op == OP_STORE && !queue_half);
                    data_enable[2*way+1] = queue_op == OP_LOAD || (queue_op == OP_STORE && queue_half);
                end
            end
            default: begin
            end
        endcase
    end

    // Write data, check bits and injection
    assign data_write_data = refill_write ? refill_data : write_data;
    assign poison_words = refill_write ? {2{refill_error}} : write_poison;
    // Refill and write slot are decoded here without the issue priority to keep
    // this path short; after the tag clear nothing outranks them.
    assign data_inject = inject_armed
                      && !inject_tag
                      && init_done
                      && (refill_write || (write_valid && write_data_valid));
    assign tag_inject = inject_armed
                     && inject_tag
                     && init_done
                     && (refill_write ? refill_beat == 3'd7 : (write_valid && write_tag_mask != 4'd0));
    assign inject_applied = data_inject || tag_inject;

    l2c_ecc_encode u_encode_low (
        .data  (data_write_data[63:0]),
        .check (codes[7:0])
    );

    l2c_ecc_encode u_encode_high (
        .data  (data_write_data[127:64]),
        .check (codes[15:8])
    );

    // The injection mask is gated into each word's check byte by its own
    // select, because a variable part-select here was mutated into a select
    // with a negative base, which simulators read differently.
    assign codes_marked[7:0] = codes[7:0]
                             ^ (poison_words[0] ? POISON : 8'h00)
                             ^ ((data_inject && !inject_word) ? inject_mask : 8'h00);
    assign codes_marked[15:8] = codes[15:8]
                              ^ (poison_words[1] ? POISON : 8'h00)
                              ^ ((data_inject && inject_word) ? inject_mask : 8'h00);

    always_comb begin
        if (refill_write) begin
            ecc_write_data = {codes_marked, refill_low_codes};
        end else if (write_half) begin
            ecc_write_data = {codes_marked, write_other};
        end else begin
            ecc_write_data = {write_other, codes_marked};
        end
    end

    // Half 0 of a refill beat is held here until half 1 arrives.
    always_ff @(posedge clk) begin
        if (refill_write && !refill_beat[0]) begin
            refill_low_codes <= codes_marked;
        end
    end

    assign tag_value = refill_write ? {1'b0, 1'b1, refill_tag} : write_tag_value;
    assign tag_write_data = clearing ? 28'd0 : {(^tag_value) ^ tag_inject, tag_value};

    // Lookup stage register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= issue_pipe;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_pipe) begin
            lookup_replay <= issue == ISSUE_REPLAY;
            lookup_miss_index <= replay_index;
            lookup_flush_row <= row_flush;
            case (issue)
                ISSUE_BEAT: begin
                    lookup_kind <= KIND_BEAT;
                    lookup_core <= beat_core;
                    lookup_tag <= beat_tag;
                    lookup_line <= beat_line;
                    lookup_beat <= beat_next;
                end
                ISSUE_ROW: begin
                    lookup_kind <= KIND_ROW;
                    lookup_line <= row_line;
                    lookup_beat <= row_index;
                    lookup_way <= row_way;
                end
                ISSUE_REPLAY: begin
                    lookup_kind <= KIND_LOOKUP;
                    lookup_op <= replay_store ? OP_STORE : OP_LOAD;
                    lookup_core <= replay_core;
                    lookup_tag <= replay_tag;
                    lookup_line <= replay_line;
                    lookup_beat <= replay_store ? replay_beat : 2'd0;
                    lookup_half <= replay_half;
                end
                ISSUE_ACK: begin
                    lookup_kind <= KIND_ACK;
                    lookup_core <= flush_core;
                    lookup_tag <= flush_tag;
                end
                ISSUE_SWEEP: begin
                    lookup_kind <= KIND_SWEEP;
                    lookup_line <= {25'd0, sweep_set};
                    lookup_way <= sweep_way;
                end
                default: begin
                    lookup_kind <= KIND_LOOKUP;
                    lookup_op <= queue_op;
                    lookup_core <= queue_core;
                    lookup_tag <= queue_tag;
                    lookup_line <= queue_line;
                    lookup_beat <= queue_op == OP_STORE ? queue_beat : 2'd0;
                    lookup_half <= queue_half;
                end
            endcase
        end
    end

    // Store data, loaded only for stores
    always_ff @(posedge clk) begin
        if (issue == ISSUE_REPLAY && replay_store) begin
            lookup_data <= replay_data;
            lookup_mask <= replay_mask;
        end else if (issue == ISSUE_QUEUE && queue_op == OP_STORE) begin
            lookup_data <= queue_data;
            lookup_mask <= queue_mask;
        end
    end

    assign lookup_guard = (lookup_kind == KIND_LOOKUP && lookup_op != OP_RESERVED) || lookup_kind == KIND_SWEEP;
    assign lookup_reads_data = lookup_kind == KIND_LOOKUP && (lookup_op == OP_LOAD || lookup_op == OP_STORE);
    assign lookup_may_miss = lookup_reads_data && !lookup_replay;

    // Tag compare
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            hit_now[way] = lookup_kind == KIND_LOOKUP
                        && lookup_op != OP_RESERVED
                        && tag_read_data[28*way+25]
                        && !(^tag_read_data[28*way +: 28])
                        && !(way_disable[way] && way_swept[way])
                        && tag_read_data[28*way +: 25] == lookup_line[30:6];
        end
    end

    // Way select
    always_comb begin
        case (lookup_kind)
            KIND_LOOKUP: chosen_way = hit_now;
            KIND_BEAT: chosen_way = 4'b0001 << beat_way;
            default: chosen_way = 4'b0001 << lookup_way;
        endcase
    end

    always_comb begin
        chosen_data = 256'd0;
        chosen_check = 32'd0;
        for (int way = 0; way < 4; way++) begin
            chosen_data = chosen_data | ({256{chosen_way[way]}} & data_read_data[256*way +: 256]);
            chosen_check = chosen_check | ({32{chosen_way[way]}} & ecc_read_data[32*way +: 32]);
        end
    end

    // Select stage register
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            select_kind <= lookup_kind;
            select_op <= lookup_op;
            select_replay <= lookup_replay;
            select_miss_index <= lookup_miss_index;
            select_core <= lookup_core;
            select_tag <= lookup_tag;
            select_line <= lookup_line;
            select_beat <= lookup_beat;
            select_half <= lookup_half;
            select_flush_row <= lookup_flush_row;
            select_alive <= beat_alive;
            select_hit <= hit_now;
            case (lookup_kind)
                KIND_LOOKUP: select_way <= first_one(hit_now[2:0]);
                KIND_BEAT: select_way <= beat_way;
                default: select_way <= lookup_way;
            endcase
        end
        if (lookup_valid && (lookup_kind == KIND_LOOKUP || lookup_kind == KIND_SWEEP)) begin
            for (int way = 0; way < 4; way++) begin
                select_row[way] <= tag_read_data[28*way +: 28];
            end
        end
        if (lookup_valid && lookup_kind == KIND_LOOKUP && lookup_op == OP_STORE) begin
            select_data <= lookup_data;
            select_mask <= lookup_mask;
        end
        if (lookup_valid && (lookup_reads_data || lookup_kind == KIND_BEAT || lookup_kind == KIND_ROW)) begin
            select_raw_data <= chosen_data;
            select_raw_check <= chosen_check;
        end
    end

    assign select_guard = (select_kind == KIND_LOOKUP && select_op != OP_RESERVED) || select_kind == KIND_SWEEP;
    assign select_may_miss = select_kind == KIND_LOOKUP && !select_replay && (select_op == OP_LOAD || select_op == OP_STORE);

    // Correction of the four words
    for (genvar word = 0; word < 4; word++) begin : g_decode
        l2c_ecc_decode u_decode (
            .data          (select_raw_data[64*word +: 64]),
            .check         (select_raw_check[8*word +: 8]),
            .corrected     (corrected[64*word +: 64]),
            .single        (single[word]),
            .uncorrectable (uncorrectable[word]),
            .syndrome      (syndrome[word])
        );
    end

    // Tag rows of the any_lookup
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            row_valid[way] = select_row[way][25];
            row_dirty[way] = select_row[way][26] && select_row[way][25];
            row_tag[way] = select_row[way][24:0];
            row_bad[way] = (^select_row[way]) && !(way_disable[way] && way_swept[way]);
        end
    end

    assign any_hit = |select_hit;
    assign hit_way = select_way;
    assign parity_error = !any_hit && (|row_bad);

    assign any_lookup = select_valid && select_kind == KIND_LOOKUP;
    assign load_lookup = any_lookup && select_op == OP_LOAD;
    assign store_lookup = any_lookup && select_op == OP_STORE;
    assign flush_lookup = any_lookup && select_op == OP_FLUSH;
    assign reserved_lookup = any_lookup && select_op == OP_RESERVED;
    assign load_hit = load_lookup && any_hit;
    assign store_hit = store_lookup && any_hit;
    assign miss_found = (load_lookup || store_lookup) && !any_hit && !parity_error;
    assign beat_out = select_valid && select_kind == KIND_BEAT && select_alive;

    // Victim choice
    l2c_bank_plru u_plru (
        .clk            (clk),
        .reset_n        (reset_n),
        .choose_set     (select_line[5:0]),
        .choose_enabled (~way_disable),
        .choose_invalid (~row_valid),
        .victim_way     (victim_way),
        .update         ((load_hit || store_hit || miss_found)),
        .update_set     (select_line[5:0]),
        .update_way     (any_hit ? hit_way : victim_way)
    );

    assign victim_valid = row_valid[victim_way];
    assign victim_dirty = row_dirty[victim_way];

    // Sweep row
    assign sweep_op = select_valid && select_kind == KIND_SWEEP;
    assign sweep_row = select_row[select_way];
    assign sweep_bad = ^sweep_row;
    assign sweep_valid = sweep_row[25];
    assign sweep_dirty = sweep_row[25] && sweep_row[26];

    // Store merge
    assign merge_old = select_half ? corrected[255:128] : corrected[127:0];

    always_comb begin
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
            merge_data[8*byte_index +: 8] = select_mask[byte_index] ? select_data[8*byte_index +: 8] : merge_old[8*byte_index +: 8];
        end
        for (int word = 0; word < 2; word++) begin
            merge_poison[word] = uncorrectable[2*select_half+word] && !(&select_mask[8*word +: 8]);
        end
    end

    // Fill register
    assign fill_next = load_hit
                    || ((load_lookup || store_lookup) && parity_error)
                    || store_hit
                    || reserved_lookup
                    || beat_out
                    || (select_valid && select_kind == KIND_ACK);
    assign fill_ack_next = !(load_hit || beat_out);

    always_comb begin
        if (load_hit || beat_out) begin
            fill_err_next = |uncorrectable;
        end else if (store_hit) begin
            fill_err_next = |merge_poison;
        end else if (select_kind == KIND_ACK) begin
            fill_err_next = flush_error;
        end else begin
            fill_err_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            fill_valid <= 1'b0;
            fill_dest <= 3'd0;
            fill_tag <= 6'd0;
            fill_beat <= 2'd0;
            fill_ack <= 1'b0;
            fill_err <= 1'b0;
        end else begin
            fill_valid <= fill_next;
            if (fill_next) begin
                fill_dest <= select_core;
                fill_tag <= select_tag;
                fill_beat <= beat_out ? select_beat : 2'd0;
                fill_ack <= fill_ack_next;
                fill_err <= fill_err_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            wb_valid <= 1'b0;
            wb_err <= 2'd0;
        end else if (select_valid && select_kind == KIND_ROW) begin
            wb_valid <= 1'b1;
            wb_err <= {uncorrectable[3] || uncorrectable[2], uncorrectable[1] || uncorrectable[0]};
        end else if (wb_ready) begin
            wb_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_hit || beat_out || (select_valid && select_kind == KIND_ROW)) begin
            fill_data <= corrected;
        end else if (fill_next) begin
            fill_data <= 256'd0;
        end
    end

    // Write slot: store data, dirty bit and invalidations
    always_comb begin
        write_tag_mask_next = 4'd0;
        if (store_hit) begin
            write_tag_mask_next[hit_way] = !row_dirty[hit_way];
        end else if ((load_lookup || store_lookup || flush_lookup) && parity_error) begin
            write_tag_mask_next = row_bad;
        end else if (flush_lookup && any_hit) begin
            write_tag_mask_next[hit_way] = 1'b1;
        end else if (miss_found) begin
            write_tag_mask_next[victim_way] = victim_valid;
        end else if (sweep_op) begin
            write_tag_mask_next[select_way] = sweep_valid || sweep_bad;
        end
    end

    assign write_next = store_hit || write_tag_mask_next != 4'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write_next;
        end
    end

    always_ff @(posedge clk) begin
        if (write_next) begin
            write_data_valid <= store_hit;
            write_way <= hit_way;
            write_half <= select_half;
            write_set <= select_line[5:0];
            write_beat <= select_beat;
            write_tag_mask <= write_tag_mask_next;
            write_tag_value <= store_hit ? {1'b1, 1'b1, row_tag[hit_way]} : 27'd0;
        end
        if (store_hit) begin
            write_data <= merge_data;
            write_poison <= merge_poison;
            write_other <= select_half ? select_raw_check[15:0] : select_raw_check[31:16];
        end
    end

    // Miss allocation and release
    assign alloc = miss_found;
    assign alloc_index = select_replay ? select_miss_index : miss_valid[0];
    assign alloc_store = select_op == OP_STORE;
    assign alloc_core = select_core;
    assign alloc_tag = select_tag;
    assign alloc_line = select_line;
    assign alloc_beat = select_beat;
    assign alloc_half = select_half;
    assign alloc_data = select_data;
    assign alloc_mask = select_mask;
    assign alloc_way = victim_way;
    assign alloc_dirty = victim_dirty;
    assign alloc_victim_tag = row_tag[victim_way];
    assign release_miss = any_lookup && select_replay && (any_hit || parity_error);
    assign release_index = select_miss_index;

    // Error counting and log
    always_comb begin
        relevant = 4'd0;
        if (load_hit || beat_out || (select_valid && select_kind == KIND_ROW)) begin
            relevant = 4'hf;
        end else if (store_hit) begin
            relevant = select_half ? 4'b1100 : 4'b0011;
        end
        tag_errors = 4'd0;
        if ((load_lookup || store_lookup || flush_lookup) && parity_error) begin
            tag_errors = row_bad;
        end else if (sweep_op && sweep_bad) begin
            tag_errors[select_way] = 1'b1;
        end
    end

    assign counted_single = single & relevant;
    assign counted_uncorrectable = uncorrectable & relevant;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_corrected <= 4'd0;
            event_uncorrectable <= 4'd0;
            event_log <= 1'b0;
        end else begin
            event_corrected <= counted_single;
            event_uncorrectable <= counted_uncorrectable | tag_errors;
            event_log <= counted_uncorrectable != 4'd0 || tag_errors != 4'd0;
        end
    end

    // Loaded on every operation so that the late error flags steer only the
    // word select, while event_log says whether the entry is taken.
    always_ff @(posedge clk) begin
        if (tag_errors != 4'd0) begin
            event_line <= {row_tag[first_one(tag_errors[2:0])], select_line[5:0]};
            event_info <= {1'b1, 6'd0, first_one(tag_errors[2:0]), 8'd0};
        end else if (select_valid) begin
            event_line <= select_line;
            event_info <= {1'b0, 2'd0, first_one(counted_uncorrectable[2:0]), select_beat, select_way, syndrome[first_one(counted_uncorrectable[2:0])]};
        end
    end

    // Flush
    assign flush_active = flush_phase != FLUSH_IDLE;
    assign hold_writes = flush_phase == FLUSH_WAIT || flush_phase == FLUSH_DONE;
    assign flush_writeback = flush_lookup && any_hit && row_dirty[hit_way];
    assign flush_writeback_line = select_line;
    assign flush_writeback_way = hit_way;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            flush_phase <= FLUSH_IDLE;
            flush_error <= 1'b0;
        end else begin
            case (flush_phase)
                FLUSH_IDLE: begin
                    if (issue == ISSUE_QUEUE && queue_op == OP_FLUSH) begin
                        flush_phase <= FLUSH_LOOKUP;
                        flush_error <= 1'b0;
                    end
                end
                FLUSH_LOOKUP: begin
                    if (flush_lookup) begin
                        flush_error <= parity_error;
                        if (!flush_writeback) begin
                            flush_phase <= FLUSH_WAIT;
                        end
                    end else if (select_valid && select_kind == KIND_ROW && select_flush_row && (|uncorrectable)) begin
                        flush_error <= 1'b1;
                    end
                    if (flush_writeback_done) begin
                        flush_phase <= FLUSH_WAIT;
                    end
                end
                FLUSH_WAIT: begin
                    if (issue == ISSUE_ACK) begin
                        flush_phase <= FLUSH_DONE;
                    end
                end
                default: begin
                    if (select_valid && select_kind == KIND_ACK) begin
                        flush_phase <= FLUSH_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (issue == ISSUE_QUEUE && queue_op == OP_FLUSH) begin
            flush_core <= queue_core;
            flush_tag <= queue_tag;
            flush_set <= queue_set;
        end
    end

    // Way-disable sweep
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            way_held[way] = (miss_valid[0] && miss_way[1:0] == 2'(way))
                         || (miss_valid[1] && miss_way[3:2] == 2'(way));
        end
    end

    assign sweep_candidates = way_disable & ~way_swept & ~way_held;
    assign sweep_stop = sweep_abort || !way_disable[sweep_way];
    assign sweep_lock = sweep_active && sweep_phase != SWEEP_ISSUE;
    assign sweep_writeback = sweep_op && sweep_dirty && !sweep_bad;
    assign sweep_writeback_line = {row_tag[select_way], select_line[5:0]};
    assign sweep_writeback_way = select_way;
    assign sweep_advance = (sweep_active && sweep_phase == SWEEP_ISSUE && sweep_stop)
                        || (sweep_op && !sweep_writeback)
                        || sweep_writeback_done;
    assign sweep_finish = sweep_advance && !sweep_stop && sweep_set == 6'd63;
    assign sweep_finish_way = sweep_way;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sweep_active <= 1'b0;
            sweep_phase <= SWEEP_ISSUE;
            sweep_way <= 2'd0;
            sweep_set <= 6'd0;
            sweep_abort <= 1'b0;
        end else if (!sweep_active) begin
            sweep_phase <= SWEEP_ISSUE;
            sweep_set <= 6'd0;
            sweep_abort <= 1'b0;
            if (sweep_candidates != 4'd0) begin
                sweep_active <= 1'b1;
                sweep_way <= first_one(sweep_candidates[2:0]);
            end
        end else begin
            if (!way_disable[sweep_way]) begin
                sweep_abort <= 1'b1;
            end
            if (sweep_advance) begin
                sweep_phase <= SWEEP_ISSUE;
                sweep_set <= sweep_set + 6'd1;
                if (sweep_stop || sweep_set == 6'd63) begin
                    sweep_active <= 1'b0;
                end
            end else if (issue == ISSUE_SWEEP) begin
                sweep_phase <= SWEEP_BUSY;
            end else if (sweep_op) begin
                sweep_phase <= SWEEP_WRITEBACK;
            end
        end
    end

endmodule
