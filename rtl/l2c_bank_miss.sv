// Miss registers, writeback engine, memory requests and refill control
//
// Each of the two miss registers keeps a command that missed until its line
// has been refilled and the command replayed. A dirty victim is first handed
// to the writeback engine, which sends the write request and then reads the
// four rows out through the pipeline. The miss's read request follows the
// write request, and its refill is written only once the pipeline has drained.
module l2c_bank_miss (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         reset_out_n,

    // Allocation and release from the correct stage
    input  logic         alloc,
    input  logic         alloc_index,
    input  logic         alloc_store,
    input  logic [2:0]   alloc_core,
    input  logic [5:0]   alloc_tag,
    input  logic [30:0]  alloc_line,
    input  logic [1:0]   alloc_beat,
    input  logic         alloc_half,
    input  logic [127:0] alloc_data,
    input  logic [15:0]  alloc_mask,
    input  logic [1:0]   alloc_way,
    input  logic         alloc_dirty,
    input  logic [24:0]  alloc_victim_tag,
    input  logic         release_miss,
    input  logic         release_index,

    output logic [1:0]   miss_valid,
    output logic [11:0]  miss_set,
    output logic [3:0]   miss_way,

    // Replay
    output logic         replay_valid,
    output logic         replay_index,
    output logic         replay_store,
    output logic [2:0]   replay_core,
    output logic [5:0]   replay_tag,
    output logic [30:0]  replay_line,
    output logic [1:0]   replay_beat,
    output logic         replay_half,
    output logic [127:0] replay_data,
    output logic [15:0]  replay_mask,
    input  logic         replay_issue,

    // Writebacks of a flush and of the sweep
    input  logic         flush_writeback,
    input  logic [30:0]  flush_writeback_line,
    input  logic [1:0]   flush_writeback_way,
    output logic         flush_writeback_done,
    input  logic         sweep_writeback,
    input  logic [30:0]  sweep_writeback_line,
    input  logic [1:0]   sweep_writeback_way,
    output logic         sweep_writeback_done,

    // Writeback rows
    output logic         row_request,
    output logic [30:0]  row_line,
    output logic [1:0]   row_way,
    output logic [1:0]   row_index,
    output logic         row_flush,
    input  logic         row_issue,
    output logic         rows_active,
    input  logic         wb_valid,
    input  logic         wb_ready,

    // Memory requests
    output logic         mreq_valid,
    input  logic         mreq_ready,
    output logic         mreq_write,
    output logic [30:0]  mreq_line,
    output logic         mreq_miss,
    output logic         mreq_write_busy,
    input  logic         hold_writes,

    // Refill
    input  logic [1:0]   rf_avail,
    output logic         rf_req,
    output logic         rf_req_miss,
    input  logic         rf_valid,
    input  logic [2:0]   rf_beat,
    input  logic [127:0] rf_data,
    input  logic         rf_err,
    input  logic         pipeline_idle,
    output logic         refill_block,
    output logic         refill_write,
    output logic [2:0]   refill_beat,
    output logic [127:0] refill_data,
    output logic         refill_error,
    output logic [1:0]   refill_way,
    output logic [5:0]   refill_set,
    output logic [24:0]  refill_tag
);

    localparam logic [1:0] VICTIM_NONE = 2'd0;
    localparam logic [1:0] VICTIM_QUEUED = 2'd1;
    localparam logic [1:0] VICTIM_REQUEST = 2'd2;
    localparam logic [1:0] VICTIM_ROWS = 2'd3;

    localparam logic [1:0] READ_IDLE = 2'd0;
    localparam logic [1:0] READ_LOADED = 2'd1;
    localparam logic [1:0] READ_SENT = 2'd2;

    localparam logic [1:0] ENGINE_IDLE = 2'd0;
    localparam logic [1:0] ENGINE_REQUEST = 2'd1;
    localparam logic [1:0] ENGINE_ACCEPT = 2'd2;
    localparam logic [1:0] ENGINE_ROWS = 2'd3;

    localparam logic [1:0] OWNER_FLUSH = 2'd2;
    localparam logic [1:0] OWNER_SWEEP = 2'd3;

    localparam logic [1:0] REFILL_IDLE = 2'd0;
    localparam logic [1:0] REFILL_DRAIN = 2'd1;
    localparam logic [1:0] REFILL_REQUEST = 2'd2;
    localparam logic [1:0] REFILL_WRITE = 2'd3;

    // Miss registers
    logic [1:0] entry_valid;
    logic [1:0] entry_store;
    logic [1:0][2:0]   entry_core;
    logic [1:0][5:0]   entry_tag;
    logic [1:0][30:0]  entry_line;
    logic [1:0][1:0]   entry_beat;
    logic [1:0] entry_half;
    logic [1:0][127:0] entry_data;
    logic [1:0][15:0]  entry_mask;
    logic [1:0][1:0]   entry_way;
    logic [1:0][24:0]  entry_victim_tag;
    logic [1:0][1:0]   entry_victim;
    logic [1:0][1:0]   entry_read;
    logic [1:0] entry_refilled;
    logic [1:0] entry_replaying;

    // Writeback engine
    logic [1:0]   engine_state;
    logic [1:0]   engine_owner;
    logic [30:0]  engine_line;
    logic [1:0]   engine_way;
    logic [1:0]   engine_row;
    logic         engine_row_issued;
    logic         flush_pending;
    logic [30:0]  flush_pending_line;
    logic [1:0]   flush_pending_way;
    logic         sweep_pending;
    logic [30:0]  sweep_pending_line;
    logic [1:0]   sweep_pending_way;
    logic         row_taken;
    logic         engine_done;
    logic         write_accepted;
    logic         read_accepted;
    logic         load_write;
    logic         load_read;
    logic         read_index;
    logic [1:0]   read_ready;
    logic [1:0]   engine_take;
    logic [1:0]   replay_ready;
    logic         replay_chosen;

    // Refill
    logic [1:0]   refill_state;
    logic         refill_index;
    logic [1:0]   refill_ready;
    logic         refill_last;

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            miss_valid[index] = entry_valid[index];
            miss_set[6*index +: 6] = entry_line[index][5:0];
            miss_way[2*index +: 2] = entry_way[index];
        end
    end

    // Replay choice, registered to keep it off the issue path. The replaying
    // flag masks the cycle after an issue, before the choice has caught up.
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            replay_ready[index] = entry_valid[index] && entry_refilled[index] && !entry_replaying[index];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            replay_chosen <= 1'b0;
            replay_index <= 1'b0;
        end else begin
            replay_chosen <= replay_ready[0] || replay_ready[1];
            replay_index <= !replay_ready[0];
        end
    end

    assign replay_valid = replay_chosen && !entry_replaying[replay_index];
    assign replay_store = entry_store[replay_index];
    assign replay_core = entry_core[replay_index];
    assign replay_tag = entry_tag[replay_index];
    assign replay_line = entry_line[replay_index];
    assign replay_beat = entry_beat[replay_index];
    assign replay_half = entry_half[replay_index];
    assign replay_data = entry_data[replay_index];
    assign replay_mask = entry_mask[replay_index];

    // Memory request channel
    assign write_accepted = mreq_valid && mreq_ready && mreq_write;
    assign read_accepted = mreq_valid && mreq_ready && !mreq_write;
    assign mreq_write_busy = mreq_valid && mreq_write;

    always_comb begin
        for (int index = 0; index < 2; index++) begin
            read_ready[index] = entry_valid[index]
                             && entry_read[index] == READ_IDLE
                             && (entry_victim[index] == VICTIM_NONE || entry_victim[index] == VICTIM_ROWS);
        end
    end

    assign load_write = !mreq_valid && engine_state == ENGINE_REQUEST && !hold_writes;
    assign load_read = !mreq_valid && !load_write && (read_ready[0] || read_ready[1]);
    assign read_index = !read_ready[0];

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            mreq_valid <= 1'b0;
        end else if (mreq_valid) begin
            mreq_valid <= !mreq_ready;
        end else begin
            mreq_valid <= load_write || load_read;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            mreq_write <= 1'b0;
            mreq_miss <= 1'b0;
        end else if (load_write) begin
            mreq_write <= 1'b1;
            mreq_miss <= 1'b0;
        end else if (load_read) begin
            mreq_write <= 1'b0;
            mreq_miss <= read_index;
        end
    end

    always_ff @(posedge clk) begin
        if (load_write) begin
            mreq_line <= engine_line;
        end else if (load_read) begin
            mreq_line <= entry_line[read_index];
        end
    end

    // Writeback engine
    assign engine_take[0] = engine_state == ENGINE_IDLE && entry_victim[0] == VICTIM_QUEUED;
    assign engine_take[1] = engine_state == ENGINE_IDLE && entry_victim[0] != VICTIM_QUEUED && entry_victim[1] == VICTIM_QUEUED;
    assign row_taken = wb_valid && wb_ready;
    assign engine_done = engine_state == ENGINE_ROWS && engine_row == 2'd3 && row_taken;
    assign rows_active = engine_state == ENGINE_ROWS;
    assign row_request = rows_active && !engine_row_issued;
    assign row_line = engine_line;
    assign row_way = engine_way;
    assign row_index = engine_row;
    assign row_flush = engine_owner == OWNER_FLUSH;
    assign flush_writeback_done = engine_done && engine_owner == OWNER_FLUSH;
    assign sweep_writeback_done = engine_done && engine_owner == OWNER_SWEEP;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            engine_state <= ENGINE_IDLE;
            engine_owner <= 2'd0;
            engine_row <= 2'd0;
            engine_row_issued <= 1'b0;
            flush_pending <= 1'b0;
            sweep_pending <= 1'b0;
        end else begin
            if (flush_writeback) begin
                flush_pending <= 1'b1;
            end
            if (sweep_writeback) begin
                sweep_pending <= 1'b1;
            end

            case (engine_state)
                ENGINE_IDLE: begin
                    engine_row <= 2'd0;
                    engine_row_issued <= 1'b0;
                    if (engine_take[0]) begin
                        engine_state <= ENGINE_REQUEST;
                        engine_owner <= 2'd0;
                    end else if (engine_take[1]) begin
                        engine_state <= ENGINE_REQUEST;
                        engine_owner <= 2'd1;
                    end else if (flush_pending) begin
                        engine_state <= ENGINE_REQUEST;
                        engine_owner <= OWNER_FLUSH;
                        flush_pending <= 1'b0;
                    end else if (sweep_pending) begin
                        engine_state <= ENGINE_REQUEST;
                        engine_owner <= OWNER_SWEEP;
                        sweep_pending <= 1'b0;
                    end
                end
                ENGINE_REQUEST: begin
                    if (load_write) begin
                        engine_state <= ENGINE_ACCEPT;
                    end
                end
                ENGINE_ACCEPT: begin
                    if (write_accepted) begin
                        engine_state <= ENGINE_ROWS;
                    end
                end
                default: begin
                    if (row_issue) begin
                        engine_row_issued <= 1'b1;
                    end
                    if (row_taken) begin
                        engine_row <= engine_row + 2'd1;
                        engine_row_issued <= 1'b0;
                        if (engine_row == 2'd3) begin
                            engine_state <= ENGINE_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (engine_state == ENGINE_IDLE) begin
            if (entry_victim[0] == VICTIM_QUEUED) begin
                engine_line <= {entry_victim_tag[0], entry_line[0][5:0]};
                engine_way <= entry_way[0];
            end else if (entry_victim[1] == VICTIM_QUEUED) begin
                engine_line <= {entry_victim_tag[1], entry_line[1][5:0]};
                engine_way <= entry_way[1];
            end else if (flush_pending) begin
                engine_line <= flush_pending_line;
                engine_way <= flush_pending_way;
            end else begin
                engine_line <= sweep_pending_line;
                engine_way <= sweep_pending_way;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (flush_writeback) begin
            flush_pending_line <= flush_writeback_line;
            flush_pending_way <= flush_writeback_way;
        end
        if (sweep_writeback) begin
            sweep_pending_line <= sweep_writeback_line;
            sweep_pending_way <= sweep_writeback_way;
        end
    end

    // Miss register state
    always_ff @(posedge clk) begin
        for (int index = 0; index < 2; index++) begin
            if (!reset_n) begin
                entry_valid[index] <= 1'b0;
                entry_victim[index] <= VICTIM_NONE;
                entry_read[index] <= READ_IDLE;
                entry_refilled[index] <= 1'b0;
                entry_replaying[index] <= 1'b0;
            end else if (alloc && alloc_index == 1'(index)) begin
                entry_valid[index] <= 1'b1;
                entry_victim[index] <= alloc_dirty ? VICTIM_QUEUED : VICTIM_NONE;
                entry_read[index] <= READ_IDLE;
                entry_refilled[index] <= 1'b0;
                entry_replaying[index] <= 1'b0;
            end else if (release_miss && release_index == 1'(index)) begin
                entry_valid[index] <= 1'b0;
                entry_refilled[index] <= 1'b0;
                entry_replaying[index] <= 1'b0;
            end else begin
                if (engine_take[index]) begin
                    entry_victim[index] <= VICTIM_REQUEST;
                end else if (entry_victim[index] == VICTIM_REQUEST && write_accepted) begin
                    entry_victim[index] <= VICTIM_ROWS;
                end else if (entry_victim[index] == VICTIM_ROWS && engine_done) begin
                    entry_victim[index] <= VICTIM_NONE;
                end

                if (load_read && read_index == 1'(index)) begin
                    entry_read[index] <= READ_LOADED;
                end else if (read_accepted && mreq_miss == 1'(index)) begin
                    entry_read[index] <= READ_SENT;
                end

                if (refill_state == REFILL_WRITE && refill_last && refill_index == 1'(index)) begin
                    entry_refilled[index] <= 1'b1;
                end

                if (replay_issue && replay_index == 1'(index)) begin
                    entry_replaying[index] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 2; index++) begin
            if (alloc && alloc_index == 1'(index)) begin
                entry_store[index] <= alloc_store;
                entry_core[index] <= alloc_core;
                entry_tag[index] <= alloc_tag;
                entry_line[index] <= alloc_line;
                entry_beat[index] <= alloc_beat;
                entry_half[index] <= alloc_half;
                entry_data[index] <= alloc_data;
                entry_mask[index] <= alloc_mask;
                entry_way[index] <= alloc_way;
                entry_victim_tag[index] <= alloc_victim_tag;
            end
        end
    end

    // Refill
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            refill_ready[index] = entry_valid[index]
                               && entry_read[index] == READ_SENT
                               && entry_victim[index] == VICTIM_NONE
                               && !entry_refilled[index]
                               && rf_avail[index];
        end
    end

    assign refill_block = refill_state != REFILL_IDLE;
    assign refill_last = refill_write && refill_beat == 3'd7;
    assign refill_way = entry_way[refill_index];
    assign refill_set = entry_line[refill_index][5:0];
    assign refill_tag = entry_line[refill_index][30:6];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refill_state <= REFILL_IDLE;
            refill_index <= 1'b0;
            refill_write <= 1'b0;
        end else begin
            refill_write <= rf_valid && (refill_state == REFILL_REQUEST || refill_state == REFILL_WRITE);
            case (refill_state)
                REFILL_IDLE: begin
                    if ((refill_ready[0] || refill_ready[1]) && !rows_active) begin
                        refill_state <= REFILL_DRAIN;
                        refill_index <= !refill_ready[0];
                    end
                end
                REFILL_DRAIN: begin
                    if (pipeline_idle) begin
                        refill_state <= REFILL_REQUEST;
                    end
                end
                REFILL_REQUEST: begin
                    if (rf_valid) begin
                        refill_state <= REFILL_WRITE;
                    end
                end
                default: begin
                    if (refill_last) begin
                        refill_state <= REFILL_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rf_valid) begin
            refill_beat <= rf_beat;
            refill_data <= rf_data;
            refill_error <= rf_err;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            rf_req <= 1'b0;
        end else if (refill_state == REFILL_DRAIN && pipeline_idle) begin
            rf_req <= 1'b1;
        end else if (rf_valid) begin
            rf_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            rf_req_miss <= 1'b0;
        end else if (refill_state == REFILL_DRAIN) begin
            rf_req_miss <= refill_index;
        end
    end

endmodule
