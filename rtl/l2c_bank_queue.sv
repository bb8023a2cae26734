// Command queue of the bank
//
// Commands stay in the slot they were written to, and an age matrix keeps
// their order, so any slot can leave. Each cycle the queue offers one command
// on a select chosen on the edge before: the head (the oldest), or, while the
// pipeline held the head on that edge, the oldest command that it did not hold
// and that has no older queued command to its set, if there is one. The
// registered select keeps the choice off the SRAM address path.
module l2c_bank_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 189,
    parameter int SET_LSB = 147
) (
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,
    input  logic                  head_held,
    output logic                  head_valid,
    output logic [7:0]            head_key,
    output logic                  command_valid,
    output logic [WIDTH-1:0]      command_data,
    output logic [DEPTH-1:0][7:0] entry_key,
    input  logic [DEPTH-1:0]      entry_held
);

    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [DEPTH-1:0]            valid;
    // older[i][j]: slot i was written before slot j
    logic [DEPTH-1:0][DEPTH-1:0] older;
    logic [DEPTH-1:0]            head;
    logic [DEPTH-1:0]            offered;

    logic [DEPTH-1:0]            removed;
    logic [DEPTH-1:0]            push_slot;
    logic [DEPTH-1:0]            valid_next;
    logic [DEPTH-1:0]            head_next;
    logic [DEPTH-1:0]            older_same_set;
    logic [DEPTH-1:0]            eligible;
    logic [DEPTH-1:0]            choice;

    function automatic logic [DEPTH-1:0] first_free(input logic [DEPTH-1:0] taken);
        first_free = '0;
        for (int index = DEPTH - 1; index >= 0; index--) begin
            if (!taken[index]) begin
                first_free = '0;
                first_free[index] = 1'b1;
            end
        end
    endfunction

    // Slot keys
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            entry_key[index] = {entry[index][WIDTH-1 -: 2], entry[index][SET_LSB +: 6]};
        end
    end

    // Offered command and head
    assign head_valid = |head;
    assign command_valid = |offered;

    always_comb begin
        command_data = '0;
        head_key = '0;
        for (int index = 0; index < DEPTH; index++) begin
            command_data = command_data | ({WIDTH{offered[index]}} & entry[index]);
            head_key = head_key | ({8{head[index]}} & entry_key[index]);
        end
    end

    // Next state of the slots
    // A push always finds a free slot, because the credit of a command that
    // leaves returns to the crossbar after the edge at which it leaves.
    assign removed = pop ? offered : '0;
    assign push_slot = push ? first_free(valid) : '0;
    assign valid_next = (valid & ~removed) | push_slot;

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            head_next[index] = valid_next[index] && !push_slot[index];
            for (int other = 0; other < DEPTH; other++) begin
                if (other != index && valid[other] && !removed[other] && older[other][index]) begin
                    head_next[index] = 1'b0;
                end
            end
        end
        if (!(|(valid & ~removed))) begin
            head_next = push_slot;
        end
    end

    // Next offered command
    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            older_same_set[index] = 1'b0;
            for (int other = 0; other < DEPTH; other++) begin
                if (other != index && valid[other] && older[other][index]
                        && entry[other][SET_LSB +: 6] == entry[index][SET_LSB +: 6]) begin
                    older_same_set[index] = 1'b1;
                end
            end
        end
        eligible = valid & ~removed & ~head_next & ~older_same_set & ~entry_held;
        for (int index = 0; index < DEPTH; index++) begin
            choice[index] = eligible[index];
            for (int other = 0; other < DEPTH; other++) begin
                if (other != index && eligible[other] && older[other][index]) begin
                    choice[index] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid <= '0;
            head <= '0;
            offered <= '0;
        end else begin
            valid <= valid_next;
            head <= head_next;
            offered <= head_held && (|choice) ? choice : head_next;
        end
    end

    // Age order and entries
    always_ff @(posedge clk) begin
        for (int index = 0; index < DEPTH; index++) begin
            if (push_slot[index]) begin
                entry[index] <= push_data;
                for (int other = 0; other < DEPTH; other++) begin
                    older[index][other] <= 1'b0;
                    older[other][index] <= other != index;
                end
            end
        end
    end

endmodule
