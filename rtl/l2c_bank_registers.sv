// Register block of the bank: way disable, status, error counters and log, injection
module l2c_bank_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        reset_out_n,
    input  logic        init_done,

    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [2:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    output logic [3:0]  way_disable,
    output logic [3:0]  way_swept,
    input  logic        sweep_active,
    input  logic        sweep_finish,
    input  logic [1:0]  sweep_finish_way,

    output logic        inject_armed,
    output logic [7:0]  inject_mask,
    output logic        inject_word,
    output logic        inject_tag,
    input  logic        inject_applied,

    input  logic [3:0]  event_corrected,
    input  logic [3:0]  event_uncorrectable,
    input  logic        event_log,
    input  logic [30:0] event_line,
    input  logic [16:0] event_info
);

    localparam logic [2:0] WAY_DISABLE = 3'd0;
    localparam logic [2:0] STATUS = 3'd1;
    localparam logic [2:0] ERR_COUNT = 3'd2;
    localparam logic [2:0] ERR_LOG_LINE = 3'd3;
    localparam logic [2:0] ERR_LOG_INFO = 3'd4;
    localparam logic [2:0] INJECT = 3'd5;

    logic        access;
    logic        write_access;
    logic        refused;
    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic        log_valid;
    logic [30:0] log_line;
    logic [16:0] log_info;
    logic [31:0] read_value;
    logic [3:0]  finish_mask;
    logic [3:0]  disable_next;
    logic [16:0] corrected_sum;
    logic [16:0] uncorrectable_sum;

    // A new access starts in the cycle after the previous acknowledgement.
    assign access = csr_req && !csr_ack && init_done;
    assign write_access = access && csr_write;

    always_ff @(posedge clk) begin
        if (!reset_out_n) begin
            csr_ack <= 1'b0;
        end else begin
            csr_ack <= access;
        end
    end

    // Read data
    always_comb begin
        case (csr_addr)
            WAY_DISABLE: read_value = {28'd0, way_disable};
            STATUS: read_value = {24'd0, way_disable & way_swept, 2'd0, sweep_active, refused};
            ERR_COUNT: read_value = {uncorrectable_count, corrected_count};
            ERR_LOG_LINE: read_value = {log_valid, log_line};
            ERR_LOG_INFO: read_value = {15'd0, log_info};
            INJECT: read_value = {inject_armed, 21'd0, inject_tag, inject_word, inject_mask};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (access) begin
            csr_rdata <= read_value;
        end
    end

    // Way disable and sweep status
    always_comb begin
        disable_next = way_disable;
        if (write_access && csr_addr == WAY_DISABLE && csr_wdata[3:0] != 4'hf) begin
            disable_next = csr_wdata[3:0];
        end
    end

    always_comb begin
        finish_mask = 4'd0;
        finish_mask[sweep_finish_way] = sweep_finish;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            way_disable <= 4'd0;
            way_swept <= 4'd0;
            refused <= 1'b0;
        end else begin
            way_disable <= disable_next;
            way_swept <= (way_swept | finish_mask) & way_disable & disable_next;
            if (write_access && csr_addr == WAY_DISABLE && csr_wdata[3:0] == 4'hf) begin
                refused <= 1'b1;
            end else if (write_access && csr_addr == STATUS && csr_wdata[0]) begin
                refused <= 1'b0;
            end
        end
    end

    // Error counters, saturating. Each event bit is one word, or one way for a tag error.
    assign corrected_sum = {1'b0, corrected_count}
                         + 17'(event_corrected[0])
                         + 17'(event_corrected[1])
                         + 17'(event_corrected[2])
                         + 17'(event_corrected[3]);
    assign uncorrectable_sum = {1'b0, uncorrectable_count}
                             + 17'(event_uncorrectable[0])
                             + 17'(event_uncorrectable[1])
                             + 17'(event_uncorrectable[2])
                             + 17'(event_uncorrectable[3]);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            corrected_count <= 16'd0;
            uncorrectable_count <= 16'd0;
        end else if (write_access && csr_addr == ERR_COUNT) begin
            corrected_count <= 16'd0;
            uncorrectable_count <= 16'd0;
        end else begin
            corrected_count <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
            uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
        end
    end

    // Error log
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            log_valid <= 1'b0;
            log_line <= 31'd0;
            log_info <= 17'd0;
        end else if (write_access && csr_addr == ERR_LOG_LINE) begin
            log_valid <= 1'b0;
            log_line <= 31'd0;
            log_info <= 17'd0;
        end else if (event_log) begin
            log_valid <= 1'b1;
            log_line <= event_line;
            log_info <= event_info;
        end
    end

    // Injection control
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            inject_armed <= 1'b0;
            inject_mask <= 8'd0;
            inject_word <= 1'b0;
            inject_tag <= 1'b0;
        end else if (write_access && csr_addr == INJECT) begin
            inject_armed <= csr_wdata[31];
            inject_mask <= csr_wdata[7:0];
            inject_word <= csr_wdata[8];
            inject_tag <= csr_wdata[9];
        end else if (inject_applied) begin
            inject_armed <= 1'b0;
        end
    end

endmodule
