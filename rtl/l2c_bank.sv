// One L2 bank: 4 ways of 64 sets of 128-byte lines with SEC-DED data and tag parity
//
// Commands from the crossbar enter the queue and issue to the SRAMs one
// operation per cycle. A load hit's first beat reaches the fill register
// three edges after the command register. Misses, evictions and refills go
// through two miss registers and the top's memory-port buffers, and the
// register block holds way disable, error counters and injection.
module l2c_bank #(
    parameter int REQ_QUEUE_DEPTH = l2c_pkg::REQ_QUEUE_DEPTH
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    output logic         init_done,

    input  logic         cmd_valid,
    input  logic [1:0]   cmd_op,
    input  logic [2:0]   cmd_core,
    input  logic [5:0]   cmd_tag,
    input  logic [30:0]  cmd_line,
    input  logic [1:0]   cmd_beat,
    input  logic         cmd_half,
    input  logic [127:0] cmd_data,
    input  logic [15:0]  cmd_mask,
    output logic         cmd_credit,

    output logic         fill_valid,
    output logic [2:0]   fill_dest,
    output logic [5:0]   fill_tag,
    output logic [1:0]   fill_beat,
    output logic         fill_ack,
    output logic         fill_err,
    output logic [255:0] fill_data,
    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [1:0]   wb_err,

    output logic         mreq_valid,
    input  logic         mreq_ready,
    output logic         mreq_write,
    output logic [30:0]  mreq_line,
    output logic         mreq_miss,
    input  logic         wb_pending,

    input  logic [1:0]   rf_avail,
    output logic         rf_req,
    output logic         rf_req_miss,
    input  logic         rf_valid,
    input  logic [2:0]   rf_beat,
    input  logic [127:0] rf_data,
    input  logic         rf_err,

    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [2:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata
);

    localparam int COMMAND_WIDTH = 189;

    // Reset stages
    logic                     reset_stage_n;
    logic                     reset_out_n;
    logic                     reset_n;

    // Command queue
    logic                     head_valid;
    logic [7:0]               head_key;
    logic                     head_held;
    logic                     queue_valid;
    logic [COMMAND_WIDTH-1:0] queue_command;
    logic                     queue_pop;
    logic [REQ_QUEUE_DEPTH-1:0][7:0] entry_key;
    logic [REQ_QUEUE_DEPTH-1:0]      entry_held;

    // SRAM ports
    logic [7:0]               data_enable;
    logic [7:0]               data_write;
    logic [7:0]               row_address;
    logic [127:0]             data_write_data;
    logic [1023:0]            data_read_data;
    logic [3:0]               ecc_enable;
    logic [3:0]               ecc_write;
    logic [31:0]              ecc_write_data;
    logic [127:0]             ecc_read_data;
    logic [3:0]               tag_enable;
    logic [3:0]               tag_write;
    logic [5:0]               tag_address;
    logic [27:0]              tag_write_data;
    logic [111:0]             tag_read_data;

    // Miss registers
    logic                     alloc;
    logic                     alloc_index;
    logic                     alloc_store;
    logic [2:0]               alloc_core;
    logic [5:0]               alloc_tag;
    logic [30:0]              alloc_line;
    logic [1:0]               alloc_beat;
    logic                     alloc_half;
    logic [127:0]             alloc_data;
    logic [15:0]              alloc_mask;
    logic [1:0]               alloc_way;
    logic                     alloc_dirty;
    logic [24:0]              alloc_victim_tag;
    logic                     release_miss;
    logic                     release_index;
    logic [1:0]               miss_valid;
    logic [11:0]              miss_set;
    logic [3:0]               miss_way;
    logic                     replay_valid;
    logic                     replay_index;
    logic                     replay_store;
    logic [2:0]               replay_core;
    logic [5:0]               replay_tag;
    logic [30:0]              replay_line;
    logic [1:0]               replay_beat;
    logic                     replay_half;
    logic [127:0]             replay_data;
    logic [15:0]              replay_mask;
    logic                     replay_issue;

    // Writeback engine and refill
    logic                     flush_writeback;
    logic [30:0]              flush_writeback_line;
    logic [1:0]               flush_writeback_way;
    logic                     flush_writeback_done;
    logic                     sweep_writeback;
    logic [30:0]              sweep_writeback_line;
    logic [1:0]               sweep_writeback_way;
    logic                     sweep_writeback_done;
    logic                     row_request;
    logic [30:0]              row_line;
    logic [1:0]               row_way;
    logic [1:0]               row_index;
    logic                     row_flush;
    logic                     row_issue;
    logic                     rows_active;
    logic                     mreq_write_busy;
    logic                     write_accepted_q;
    logic                     wb_pending_q;
    logic                     writeback_open;
    logic                     hold_writes;
    logic                     pipeline_idle;
    logic                     refill_block;
    logic                     refill_write;
    logic [2:0]               refill_beat;
    logic [127:0]             refill_data;
    logic                     refill_error;
    logic [1:0]               refill_way;
    logic [5:0]               refill_set;
    logic [24:0]              refill_tag;

    // Register block
    logic [3:0]               way_disable;
    logic [3:0]               way_swept;
    logic                     sweep_active;
    logic                     sweep_finish;
    logic [1:0]               sweep_finish_way;
    logic                     inject_armed;
    logic [7:0]               inject_mask;
    logic                     inject_word;
    logic                     inject_tag;
    logic                     inject_applied;
    logic [3:0]               event_corrected;
    logic [3:0]               event_uncorrectable;
    logic                     event_log;
    logic [30:0]              event_line;
    logic [16:0]              event_info;

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // The output flops take reset one stage ahead of the logic behind them,
    // and stay in it until that logic has been cleared, so that a one-cycle
    // reset cannot reload them from it.
    always_ff @(posedge clk) begin
        reset_stage_n <= rst_n;
        reset_n <= reset_stage_n;
    end

    assign reset_out_n = reset_stage_n & reset_n;

    // wb_pending is registered because it arrives late from the spine. The
    // write accepted on the previous edge covers the cycle in which the
    // registered copy still shows the old value, so a flush can never be
    // acknowledged ahead of a writeback buffered before it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_accepted_q <= 1'b0;
            wb_pending_q <= 1'b0;
        end else begin
            write_accepted_q <= mreq_valid && mreq_ready && mreq_write;
            wb_pending_q <= wb_pending;
        end
    end

    assign writeback_open = wb_pending_q || write_accepted_q;

    l2c_bank_queue #(
        .DEPTH   (REQ_QUEUE_DEPTH),
        .WIDTH   (COMMAND_WIDTH),
        .SET_LSB (147)
    ) u_queue (
        .clk           (clk),
        .reset_n       (reset_n),
        .push          (cmd_valid),
        .push_data     ({cmd_op, cmd_core, cmd_tag, cmd_line, cmd_beat, cmd_half, cmd_mask, cmd_data}),
        .pop           (queue_pop),
        .head_held     (head_held),
        .head_valid    (head_valid),
        .head_key      (head_key),
        .command_valid (queue_valid),
        .command_data  (queue_command),
        .entry_key     (entry_key),
        .entry_held    (entry_held)
    );

    l2c_bank_pipeline #(
        .QUEUE_DEPTH (REQ_QUEUE_DEPTH)
    ) u_pipeline (
        .clk                  (clk),
        .reset_n              (reset_n),
        .reset_out_n          (reset_out_n),
        .init_done            (init_done),
        .head_valid           (head_valid),
        .head_key             (head_key),
        .head_held            (head_held),
        .queue_valid          (queue_valid),
        .queue_op             (queue_command[188:187]),
        .queue_core           (queue_command[186:184]),
        .queue_tag            (queue_command[183:178]),
        .queue_line           (queue_command[177:147]),
        .queue_beat           (queue_command[146:145]),
        .queue_half           (queue_command[144]),
        .queue_mask           (queue_command[143:128]),
        .queue_data           (queue_command[127:0]),
        .queue_pop            (queue_pop),
        .entry_key            (entry_key),
        .entry_held           (entry_held),
        .cmd_credit           (cmd_credit),
        .data_enable          (data_enable),
        .data_write           (data_write),
        .row_address          (row_address),
        .data_write_data      (data_write_data),
        .data_read_data       (data_read_data),
        .ecc_enable           (ecc_enable),
        .ecc_write            (ecc_write),
        .ecc_write_data       (ecc_write_data),
        .ecc_read_data        (ecc_read_data),
        .tag_enable           (tag_enable),
        .tag_write            (tag_write),
        .tag_address          (tag_address),
        .tag_write_data       (tag_write_data),
        .tag_read_data        (tag_read_data),
        .fill_valid           (fill_valid),
        .fill_dest            (fill_dest),
        .fill_tag             (fill_tag),
        .fill_beat            (fill_beat),
        .fill_ack             (fill_ack),
        .fill_err             (fill_err),
        .fill_data            (fill_data),
        .wb_valid             (wb_valid),
        .wb_err               (wb_err),
        .wb_ready             (wb_ready),
        .wb_pending           (writeback_open),
        .alloc                (alloc),
        .alloc_index          (alloc_index),
        .alloc_store          (alloc_store),
        .alloc_core           (alloc_core),
        .alloc_tag            (alloc_tag),
        .alloc_line           (alloc_line),
        .alloc_beat           (alloc_beat),
        .alloc_half           (alloc_half),
        .alloc_data           (alloc_data),
        .alloc_mask           (alloc_mask),
        .alloc_way            (alloc_way),
        .alloc_dirty          (alloc_dirty),
        .alloc_victim_tag     (alloc_victim_tag),
        .release_miss         (release_miss),
        .release_index        (release_index),
        .miss_valid           (miss_valid),
        .miss_set             (miss_set),
        .miss_way             (miss_way),
        .replay_valid         (replay_valid),
        .replay_index         (replay_index),
        .replay_store         (replay_store),
        .replay_core          (replay_core),
        .replay_tag           (replay_tag),
        .replay_line          (replay_line),
        .replay_beat          (replay_beat),
        .replay_half          (replay_half),
        .replay_data          (replay_data),
        .replay_mask          (replay_mask),
        .replay_issue         (replay_issue),
        .flush_writeback      (flush_writeback),
        .flush_writeback_line (flush_writeback_line),
        .flush_writeback_way  (flush_writeback_way),
        .flush_writeback_done (flush_writeback_done),
        .sweep_writeback      (sweep_writeback),
        .sweep_writeback_line (sweep_writeback_line),
        .sweep_writeback_way  (sweep_writeback_way),
        .sweep_writeback_done (sweep_writeback_done),
        .row_request          (row_request),
        .row_line             (row_line),
        .row_way              (row_way),
        .row_index            (row_index),
        .row_flush            (row_flush),
        .row_issue            (row_issue),
        .rows_active          (rows_active),
        .mreq_write_busy      (mreq_write_busy),
        .hold_writes          (hold_writes),
        .pipeline_idle        (pipeline_idle),
        .refill_block         (refill_block),
        .refill_write         (refill_write),
        .refill_beat          (refill_beat),
        .refill_data          (refill_data),
        .refill_error         (refill_error),
        .refill_way           (refill_way),
        .refill_set           (refill_set),
        .refill_tag           (refill_tag),
        .way_disable          (way_disable),
        .way_swept            (way_swept),
        .sweep_active         (sweep_active),
        .sweep_finish         (sweep_finish),
        .sweep_finish_way     (sweep_finish_way),
        .inject_armed         (inject_armed),
        .inject_mask          (inject_mask),
        .inject_word          (inject_word),
        .inject_tag           (inject_tag),
        .inject_applied       (inject_applied),
        .event_corrected      (event_corrected),
        .event_uncorrectable  (event_uncorrectable),
        .event_log            (event_log),
        .event_line           (event_line),
        .event_info           (event_info)
    );

    l2c_bank_miss u_miss (
        .clk                  (clk),
        .reset_n              (reset_n),
        .reset_out_n          (reset_out_n),
        .alloc                (alloc),
        .alloc_index          (alloc_index),
        .alloc_store          (alloc_store),
        .alloc_core           (alloc_core),
        .alloc_tag            (alloc_tag),
        .alloc_line           (alloc_line),
        .alloc_beat           (alloc_beat),
        .alloc_half           (alloc_half),
        .alloc_data           (alloc_data),
        .alloc_mask           (alloc_mask),
        .alloc_way            (alloc_way),
        .alloc_dirty          (alloc_dirty),
        .alloc_victim_tag     (alloc_victim_tag),
        .release_miss         (release_miss),
        .release_index        (release_index),
        .miss_valid           (miss_valid),
        .miss_set             (miss_set),
        .miss_way             (miss_way),
        .replay_valid         (replay_valid),
        .replay_index         (replay_index),
        .replay_store         (replay_store),
        .replay_core          (replay_core),
        .replay_tag           (replay_tag),
        .replay_line          (replay_line),
        .replay_beat          (replay_beat),
        .replay_half          (replay_half),
        .replay_data          (replay_data),
        .replay_mask          (replay_mask),
        .replay_issue         (replay_issue),
        .flush_writeback      (flush_writeback),
        .flush_writeback_line (flush_writeback_line),
        .flush_writeback_way  (flush_writeback_way),
        .flush_writeback_done (flush_writeback_done),
        .sweep_writeback      (sweep_writeback),
        .sweep_writeback_line (sweep_writeback_line),
        .sweep_writeback_way  (sweep_writeback_way),
        .sweep_writeback_done (sweep_writeback_done),
        .row_request          (row_request),
        .row_line             (row_line),
        .row_way              (row_way),
        .row_index            (row_index),
        .row_flush            (row_flush),
        .row_issue            (row_issue),
        .rows_active          (rows_active),
        .wb_valid             (wb_valid),
        .wb_ready             (wb_ready),
        .mreq_valid           (mreq_valid),
        .mreq_ready           (mreq_ready),
        .mreq_write           (mreq_write),
        .mreq_line            (mreq_line),
        .mreq_miss            (mreq_miss),
        .mreq_write_busy      (mreq_write_busy),
        .hold_writes          (hold_writes),
        .rf_avail             (rf_avail),
        .rf_req               (rf_req),
        .rf_req_miss          (rf_req_miss),
        .rf_valid             (rf_valid),
        .rf_beat              (rf_beat),
        .rf_data              (rf_data),
        .rf_err               (rf_err),
        .pipeline_idle        (pipeline_idle),
        .refill_block         (refill_block),
        .refill_write         (refill_write),
        .refill_beat          (refill_beat),
        .refill_data          (refill_data),
        .refill_error         (refill_error),
        .refill_way           (refill_way),
        .refill_set           (refill_set),
        .refill_tag           (refill_tag)
    );

    l2c_bank_registers u_registers (
        .clk                 (clk),
        .reset_n             (reset_n),
        .reset_out_n         (reset_out_n),
        .init_done           (init_done),
        .csr_req             (csr_req),
        .csr_write           (csr_write),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_ack             (csr_ack),
        .csr_rdata           (csr_rdata),
        .way_disable         (way_disable),
        .way_swept           (way_swept),
        .sweep_active        (sweep_active),
        .sweep_finish        (sweep_finish),
        .sweep_finish_way    (sweep_finish_way),
        .inject_armed        (inject_armed),
        .inject_mask         (inject_mask),
        .inject_word         (inject_word),
        .inject_tag          (inject_tag),
        .inject_applied      (inject_applied),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_log           (event_log),
        .event_line          (event_line),
        .event_info          (event_info)
    );

    // SRAMs, way w: data 2w and 2w+1, check bits w, tag w
    for (genvar index = 0; index < 8; index++) begin : g_data
        l2c_sram_data u_sram (
            .clk        (clk),
            .enable     (data_enable[index]),
            .write      (data_write[index]),
            .address    (row_address),
            .write_data (data_write_data),
            .read_data  (data_read_data[128*index +: 128])
        );
    end

    for (genvar way = 0; way < 4; way++) begin : g_way
        l2c_sram_ecc u_ecc (
            .clk        (clk),
            .enable     (ecc_enable[way]),
            .write      (ecc_write[way]),
            .address    (row_address),
            .write_data (ecc_write_data),
            .read_data  (ecc_read_data[32*way +: 32])
        );

        l2c_sram_tag u_tag (
            .clk        (clk),
            .enable     (tag_enable[way]),
            .write      (tag_write[way]),
            .address    (tag_address),
            .write_data (tag_write_data),
            .read_data  (tag_read_data[28*way +: 28])
        );
    end

endmodule
