// Four-state reset check of l2c_bank for Icarus: no unknown control output once out of reset
module tb_bank_reset;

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
    logic         csr_req;
    logic         csr_ack;
    logic [31:0]  csr_rdata;

    l2c_bank dut (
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
        .mreq_ready  (1'b1),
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
        .rf_err      (1'b0),
        .csr_req     (csr_req),
        .csr_write   (1'b0),
        .csr_addr    (3'd2),
        .csr_wdata   (32'd0),
        .csr_ack     (csr_ack),
        .csr_rdata   (csr_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = !clk;
    end

    integer cycle;
    integer failures;
    integer fills;
    integer out_of_reset;
    integer read_due;
    integer refill_index;
    integer pending_count;
    logic   read_miss;

    wire [23:0] control = {init_done, cmd_credit, fill_valid, fill_dest, fill_tag, fill_beat, fill_ack, fill_err,
                           wb_valid, wb_err, mreq_valid, mreq_write, mreq_miss, rf_req, rf_req_miss, csr_ack};

    // Once the output stage has seen reset, every control output must be known.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            out_of_reset <= 0;
        end else begin
            out_of_reset <= out_of_reset + 1;
        end
        if ((out_of_reset > 1 || cycle > 3) && (^control === 1'bx || ^scan_out === 1'bx)) begin
            failures = failures + 1;
            if (failures < 5) begin
                $display("FAIL @%0d unknown control output %b", cycle, control);
            end
        end
        if (fill_valid) begin
            fills = fills + 1;
        end
    end

    // A minimal fabric: reads return after ten cycles, rows are taken at once.
    always @(posedge clk) begin
        if (!rst_n) begin
            rf_avail <= 2'd0;
            rf_valid <= 1'b0;
            wb_ready <= 1'b0;
            wb_pending <= 1'b0;
            read_due = -1;
            refill_index = -1;
            pending_count = 0;
        end else begin
            if (mreq_valid && !mreq_write) begin
                read_due = cycle + 10;
                read_miss = mreq_miss;
            end
            if (mreq_valid && mreq_write) begin
                pending_count = 20;
            end
            wb_pending <= pending_count > 0;
            if (pending_count > 0) begin
                pending_count = pending_count - 1;
            end
            if (read_due == cycle) begin
                rf_avail[read_miss] <= 1'b1;
            end
            wb_ready <= wb_valid && !wb_ready;
            rf_valid <= 1'b0;
            if (refill_index >= 0) begin
                rf_valid <= 1'b1;
                rf_beat <= refill_index[2:0];
                rf_data <= {4{cycle[31:0]}};
                rf_avail <= 2'd0;
                refill_index = refill_index == 7 ? -1 : refill_index + 1;
            end else if (rf_req && !rf_valid) begin
                refill_index = 0;
            end
        end
    end

    task automatic send(input logic [1:0] op, input logic [30:0] line);
        @(posedge clk);
        cmd_valid <= 1'b1;
        cmd_op <= op;
        cmd_core <= 3'd1;
        cmd_tag <= 6'd5;
        cmd_line <= line;
        cmd_beat <= 2'd1;
        cmd_half <= 1'b1;
        cmd_data <= {4{32'h0bad_cafe}};
        cmd_mask <= 16'h00ff;
        @(posedge clk);
        cmd_valid <= 1'b0;
    endtask

    task automatic wait_init();
        while (!init_done) begin
            @(posedge clk);
        end
    endtask

    initial begin
        cycle = 0;
        failures = 0;
        fills = 0;
        out_of_reset = 0;
        rst_n = 1'b0;
        cmd_valid = 1'b0;
        csr_req = 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait_init();

        // Miss, store hit, load hit and flush of a dirty line
        send(2'd0, 31'h0000_0140);
        repeat (60) @(posedge clk);
        send(2'd1, 31'h0000_0140);
        send(2'd0, 31'h0000_0140);
        send(2'd2, 31'h0000_0140);
        csr_req <= 1'b1;
        @(posedge clk);
        while (!csr_ack) begin
            @(posedge clk);
        end
        csr_req <= 1'b0;
        repeat (80) @(posedge clk);
        if (fills != 10) begin
            failures = failures + 1;
            $display("FAIL %0d fill beats, expected 10", fills);
        end

        // Reset while a refill is being written
        send(2'd0, 31'h0000_0280);
        while (!rf_valid) begin
            @(posedge clk);
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        fills = 0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        wait_init();
        repeat (20) @(posedge clk);
        if (fills != 0) begin
            failures = failures + 1;
            $display("FAIL response after reset");
        end

        // First access right after the tag clear
        send(2'd0, 31'h0000_0280);
        repeat (60) @(posedge clk);
        if (fills != 4) begin
            failures = failures + 1;
            $display("FAIL %0d fill beats after reset, expected 4", fills);
        end

        if (failures == 0) begin
            $display("PASS tb_bank_reset");
        end else begin
            $display("FAIL tb_bank_reset: %0d failures", failures);
        end
        $finish;
    end

endmodule
